module buffer_tb #(
  parameter int WORD_INTERVAL = 1
);

  localparam int PERIOD = 952;
  localparam int ROUNDS = 9;
  localparam int JUNK_SERIAL = 1023;
  localparam int WAIT_LIMIT = 20000;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst = 1'b1;
  int   cycle = 0;

  always #(PERIOD / 2) clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DEVICE UNDER TEST
  logic          rx_valid [0:3];
  logic [31:0]   rx_sym [0:3];
  logic [1:0]    rx_sc [0:3];
  logic          rx_start [0:3];
  logic [15:0]   wr_en;
  logic [31:0]   wr_addr;
  logic [511:0]  wr_data;
  logic [15:0]   ready;
  logic [15:0]   ready_half;
  logic [15:0]   take = '0;
  logic [15:0]   unlock = '0;
  logic [3:0]    drop;
  logic [15:0]   sram_ce;
  logic [15:0]   sram_we;
  logic [127:0]  sram_addr;
  logic [511:0]  sram_wdata;
  logic [2047:0] sram_rdata;
  logic          stream_start = 1'b0;
  logic [3:0]    stream_sc = '0;
  logic          stream_half = 1'b0;
  logic          word_valid;
  logic [127:0]  word_data;
  logic          stream_done;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    buf_writer u_writer (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (1'b0),
      .rx_valid   (rx_valid[lane]),
      .rx_sym     (rx_sym[lane]),
      .rx_sc      (rx_sc[lane]),
      .rx_start   (rx_start[lane]),
      .wr_en      (wr_en[4*lane +: 4]),
      .wr_addr    (wr_addr[8*lane +: 8]),
      .wr_data    (wr_data[128*lane +: 128]),
      .ready      (ready[4*lane +: 4]),
      .ready_half (ready_half[4*lane +: 4]),
      .take       (take[4*lane +: 4]),
      .unlock     (unlock[4*lane +: 4]),
      .drop       (drop[lane])
    );
  end

  buf_read_mux #(
    .WORD_INTERVAL (WORD_INTERVAL)
  ) u_read_mux (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .wr_en        (wr_en),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .sram_ce      (sram_ce),
    .sram_we      (sram_we),
    .sram_addr    (sram_addr),
    .sram_wdata   (sram_wdata),
    .sram_rdata   (sram_rdata),
    .stream_start (stream_start),
    .stream_sc    (stream_sc),
    .stream_half  (stream_half),
    .word_valid   (word_valid),
    .word_data    (word_data),
    .stream_done  (stream_done)
  );

  for (genvar sram = 0; sram < 16; sram++) begin : g_sram
    buf_sram u_sram (
      .clk   (clk),
      .ce    (sram_ce[sram]),
      .we    (sram_we[sram]),
      .addr  (sram_addr[8*sram +: 8]),
      .wdata (sram_wdata[128*(sram/4) +: 128]),
      .rdata (sram_rdata[128*sram +: 128])
    );
  end

  // SYMBOLS
  function automatic logic [31:0] make_symbol(int sc, int serial, int position);
    logic [8:0] check;
    check = 9'(sc * 37 + serial * 11 + position * 3);
    return {4'(sc), 10'(serial), 9'(position), check};
  endfunction

  // Short blocks by subcarrier and serial
  function automatic int block_length(int sc, int serial);
    if (sc == 2 && serial == 2) return 300;
    if (sc == 7 && serial == 3) return 511;
    if (sc == 12 && serial == 4) return 1;
    if (sc == 9 && serial == 3) return 4;
    if (sc == 0 && serial == 5) return 128;
    return 512;
  endfunction

  // LANE TRAFFIC
  int errors = 0;

  for (genvar lane = 0; lane < 4; lane++) begin : g_traffic
    initial begin
      int position [0:3];
      int serial [0:3];
      int junk [0:3];
      int frame_length;
      int frame;

      for (int index = 0; index < 4; index++) begin
        position[index] = 0;
        serial[index] = 1;
        junk[index] = $urandom_range(3, 20);
      end
      frame = 0;
      rx_valid[lane] = 1'b0;
      rx_sym[lane] = '0;
      rx_sc[lane] = '0;
      rx_start[lane] = 1'b0;
      wait (!rst);
      repeat ($urandom_range(1, 190)) @(negedge clk);

      forever begin
        // A frame of 8 or 9 cycles keeps block starts at least 4302 cycles apart
        frame_length = (frame % 12 < 5) ? 9 : 8;
        frame++;
        for (int offset = 0; offset < frame_length; offset++) begin
          @(negedge clk);
          rx_valid[lane] = 1'b0;
          rx_sym[lane] = $urandom;
          rx_sc[lane] = 2'($urandom);
          rx_start[lane] = 1'($urandom);
          if (offset % 2 == 0 && offset < 8 && $urandom_range(0, 99) != 0) begin
            automatic int index = offset / 2;
            automatic int sc = 4 * lane + index;
            rx_valid[lane] = 1'b1;
            rx_sc[lane] = 2'(index);
            if (junk[index] > 0) begin
              rx_sym[lane] = make_symbol(sc, JUNK_SERIAL, $urandom_range(0, 511));
              rx_start[lane] = 1'b0;
              junk[index]--;
            end else begin
              rx_sym[lane] = make_symbol(sc, serial[index], position[index]);
              rx_start[lane] = (position[index] == 0);
              position[index]++;
              if (position[index] == block_length(sc, serial[index])) begin
                if (position[index] == 512 && $urandom_range(0, 2) == 0) begin
                  junk[index] = $urandom_range(1, 3);
                end
                position[index] = 0;
                serial[index]++;
              end
            end
          end
        end
      end
    end
  end

  // WRITER MODEL
  bit model_open [0:15];
  int model_count [0:15];
  bit model_half [0:15];
  bit model_locked [0:15];
  bit model_lock_half [0:15];
  bit model_ready [0:15];
  bit model_ready_half [0:15];
  int model_ready_serial [0:15];
  int model_serial [0:15];
  int model_short_drops = 0;
  int model_locked_drops = 0;
  int model_drops [0:3];
  int dut_drops [0:3];

  always @(posedge clk) begin
    if (rst) begin
      for (int sc = 0; sc < 16; sc++) begin
        model_open[sc] = 1'b0;
        model_count[sc] = 0;
        model_half[sc] = 1'b0;
        model_locked[sc] = 1'b0;
        model_lock_half[sc] = 1'b0;
        model_ready[sc] = 1'b0;
        model_ready_half[sc] = 1'b0;
        model_ready_serial[sc] = 0;
        model_serial[sc] = 0;
      end
      for (int lane = 0; lane < 4; lane++) begin
        model_drops[lane] = 0;
        dut_drops[lane] = 0;
      end
    end else begin
      bit completed [0:15];
      bit previous_ready_half [0:15];
      for (int sc = 0; sc < 16; sc++) begin
        completed[sc] = 1'b0;
        previous_ready_half[sc] = model_ready_half[sc];
      end

      for (int lane = 0; lane < 4; lane++) begin
        dut_drops[lane] += drop[lane];
        if (rx_valid[lane]) begin
          automatic int sc = 4 * lane + int'(rx_sc[lane]);
          if (rx_start[lane]) begin
            if (model_open[sc]) begin
              model_drops[lane]++;
              model_short_drops++;
              model_count[sc] = 1;
              model_serial[sc] = int'(rx_sym[lane][27:18]);
            end else if (model_locked[sc] && model_lock_half[sc] == model_half[sc]) begin
              model_drops[lane]++;
              model_locked_drops++;
            end else begin
              model_open[sc] = 1'b1;
              model_count[sc] = 1;
              model_serial[sc] = int'(rx_sym[lane][27:18]);
            end
          end else if (model_open[sc]) begin
            model_count[sc]++;
            if (model_count[sc] == 512) begin
              completed[sc] = 1'b1;
              model_open[sc] = 1'b0;
              model_ready[sc] = 1'b1;
              model_ready_half[sc] = model_half[sc];
              model_ready_serial[sc] = model_serial[sc];
              model_half[sc] = ~model_half[sc];
            end
          end
        end
      end

      for (int sc = 0; sc < 16; sc++) begin
        if (take[sc]) begin
          model_locked[sc] = 1'b1;
          model_lock_half[sc] = previous_ready_half[sc];
          model_ready[sc] = completed[sc];
        end else if (unlock[sc]) begin
          model_locked[sc] = 1'b0;
        end
      end
    end
  end

  always @(negedge clk) begin
    if (!rst) begin
      for (int sc = 0; sc < 16; sc++) begin
        if (ready[sc] != model_ready[sc] || (ready[sc] && ready_half[sc] != model_ready_half[sc])) begin
          $display("ERROR: cycle %0d subcarrier %0d ready %b half %b, model %b half %b", cycle, sc,
                   ready[sc], ready_half[sc], model_ready[sc], model_ready_half[sc]);
          errors++;
        end
      end
    end
  end

  // STREAM MONITOR
  bit stream_active = 1'b0;
  int stream_sc_active;
  int stream_serial;
  int stream_cycle;
  int stream_words;
  bit stream_seen [0:127];
  int issue_remaining;
  int issue_wait;
  int issue_first;
  int issue_last;
  int collisions;
  int first_word_cycle;
  int streams = 0;
  int streams_with_collision = 0;
  int latency_first_minimum = 1000;
  int latency_first_maximum = 0;
  int latency_done_clean = -1;
  int latency_done_minimum = 1000;
  int latency_done_maximum = 0;
  int collisions_maximum = 0;
  bit stream_writer_open;

  always @(posedge clk) begin
    if (stream_start) begin
      if (stream_active) begin
        $display("ERROR: stream started while another is active");
        errors++;
      end
      stream_active = 1'b1;
      stream_sc_active = int'(stream_sc);
      stream_cycle = 0;
      stream_words = 0;
      for (int address = 0; address < 128; address++) begin
        stream_seen[address] = 1'b0;
      end
      issue_remaining = 128;
      issue_wait = 0;
      issue_first = -1;
      issue_last = -1;
      collisions = 0;
      first_word_cycle = -1;
      stream_writer_open = model_open[stream_sc];
    end else if (stream_active) begin
      stream_cycle++;
      if (stream_cycle >= 2 && issue_remaining > 0) begin
        if (issue_wait > 0) begin
          issue_wait--;
        end else if (wr_en[stream_sc_active]) begin
          collisions++;
        end else begin
          if (issue_remaining == 128) begin
            issue_first = stream_cycle;
          end
          issue_remaining--;
          issue_wait = WORD_INTERVAL - 1;
          if (issue_remaining == 0) begin
            issue_last = stream_cycle;
          end
        end
      end
    end

    if (word_valid && !rst) begin
      if (!stream_active) begin
        $display("ERROR: word outside a stream");
        errors++;
      end else begin
        if (stream_words == 0) begin
          first_word_cycle = stream_cycle;
        end
        stream_words++;
        for (int slot = 0; slot < 4; slot++) begin
          automatic logic [31:0] symbol = word_data[32*slot +: 32];
          automatic int position = int'(symbol[17:9]);
          automatic int address = position >> 2;
          if (symbol != make_symbol(stream_sc_active, stream_serial, position) || position % 4 != slot) begin
            $display("ERROR: subcarrier %0d serial %0d slot %0d holds %h", stream_sc_active, stream_serial,
                     slot, symbol);
            errors++;
          end else if (slot == 0) begin
            if (stream_seen[address]) begin
              $display("ERROR: subcarrier %0d word %0d delivered twice", stream_sc_active, address);
              errors++;
            end
            stream_seen[address] = 1'b1;
          end
        end
      end
    end

    if (stream_done && !rst) begin
      if (!stream_active || !word_valid || stream_words != 128) begin
        $display("ERROR: stream_done with %0d words", stream_words);
        errors++;
      end else begin
        if (first_word_cycle != issue_first + 4) begin
          $display("ERROR: first word after %0d cycles, expected %0d", first_word_cycle, issue_first + 4);
          errors++;
        end
        if (stream_cycle != issue_last + 4) begin
          $display("ERROR: stream_done after %0d cycles, expected %0d", stream_cycle, issue_last + 4);
          errors++;
        end
        // With slower pacing a write can fall between two reads
        if (collisions == 0 && stream_writer_open && WORD_INTERVAL == 1) begin
          $display("ERROR: subcarrier %0d streamed without a write collision", stream_sc_active);
          errors++;
        end
        streams++;
        streams_with_collision += (collisions != 0);
        latency_first_minimum = (first_word_cycle < latency_first_minimum) ? first_word_cycle : latency_first_minimum;
        latency_first_maximum = (first_word_cycle > latency_first_maximum) ? first_word_cycle : latency_first_maximum;
        latency_done_minimum = (stream_cycle < latency_done_minimum) ? stream_cycle : latency_done_minimum;
        latency_done_maximum = (stream_cycle > latency_done_maximum) ? stream_cycle : latency_done_maximum;
        collisions_maximum = (collisions > collisions_maximum) ? collisions : collisions_maximum;
        if (collisions == 0) begin
          latency_done_clean = stream_cycle;
        end
      end
      stream_active = 1'b0;
    end
  end

  // BLOCK SEQUENCE
  int unlock_cycle [0:15];

  always @(negedge clk) begin
    unlock = '0;
    for (int sc = 0; sc < 16; sc++) begin
      if (unlock_cycle[sc] == cycle) begin
        unlock[sc] = 1'b1;
      end
    end
  end

  initial begin
    for (int sc = 0; sc < 16; sc++) begin
      unlock_cycle[sc] = -1;
    end
    repeat (10) @(negedge clk);
    rst = 1'b0;

    for (int round = 0; round < ROUNDS; round++) begin
      for (int sc = 0; sc < 16; sc++) begin
        automatic int waited = 0;
        automatic int hold = 1;

        // Leave one ready block to be replaced
        if (sc == 3 && round == 1) begin
          continue;
        end
        // Keep these halves locked past the next block
        if ((sc == 5 && round == 2) || (sc == 14 && round == 4)) begin
          hold = 6000;
        end

        while (!ready[sc] || unlock_cycle[sc] >= cycle) begin
          @(negedge clk);
          waited++;
          if (waited > WAIT_LIMIT) begin
            $display("ERROR: subcarrier %0d never ready", sc);
            $fatal(1);
          end
        end
        take[sc] = 1'b1;
        stream_start = 1'b1;
        stream_sc = 4'(sc);
        stream_half = ready_half[sc];
        stream_serial = model_ready_serial[sc];
        @(negedge clk);
        take[sc] = 1'b0;
        stream_start = 1'b0;
        while (stream_active) begin
          @(negedge clk);
        end
        unlock_cycle[sc] = cycle + hold;
      end
    end

    repeat (20) @(negedge clk);
    for (int lane = 0; lane < 4; lane++) begin
      if (dut_drops[lane] != model_drops[lane]) begin
        $display("ERROR: lane %0d dropped %0d blocks, model %0d", lane, dut_drops[lane], model_drops[lane]);
        errors++;
      end
    end
    if (model_short_drops != 5 || model_locked_drops < 2) begin
      $display("ERROR: %0d short and %0d locked drops seen", model_short_drops, model_locked_drops);
      errors++;
    end

    $display("streams %0d, with write collisions %0d, most collisions in one stream %0d", streams,
             streams_with_collision, collisions_maximum);
    $display("drops: %0d short blocks, %0d on a locked half", model_short_drops, model_locked_drops);
    $display("first word_valid %0d to %0d cycles after stream_start", latency_first_minimum, latency_first_maximum);
    $display("stream_done %0d cycles after stream_start without collision, %0d to %0d in all", latency_done_clean,
             latency_done_minimum, latency_done_maximum);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1);
    end
  end

endmodule
