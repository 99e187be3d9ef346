// Block pass control: block sets, pass start, subcarrier order, deadlines, skips and loop steps.
module block_sequencer #(
  parameter int LANE_DRAIN = 8
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        run,
  input  logic [15:0] ready,
  input  logic [15:0] ready_half,
  input  logic [15:0] opened,
  input  logic [15:0] completed,
  output logic [15:0] take,
  output logic [15:0] unlock,
  output logic        stream_start,
  output logic [3:0]  stream_sc,
  output logic        stream_half,
  input  logic        stream_done,
  output logic        lane_clear,
  output logic        accum_start,
  input  logic        accum_done,
  output logic        init_start,
  input  logic        init_done,
  output logic        upd_start,
  output logic [3:0]  upd_sc,
  output logic        upd_first,
  input  logic        x2_valid,
  input  logic        upd_done,
  output logic        coef_req,
  output logic [3:0]  coef_req_sc,
  output logic        coef_req_port,
  input  logic        coef_done,
  output logic        pass_start,
  output logic        pass_end,
  output logic        skip,
  output logic        engine_ready,
  output logic        pass_active
);

  localparam logic [12:0] FIRST_DEADLINE = 13'd256;
  localparam logic [12:0] DEADLINE_STEP = 13'd264;
  localparam logic [3:0] DRAIN_LAST = 4'(LANE_DRAIN - 1);
  localparam logic [12:0] SET_GAP = 13'd4096;
  localparam logic [12:0] SET_WINDOW = 13'd256;

  typedef enum logic [2:0] {
    IDLE,
    INIT,
    TURN,
    STREAM,
    DRAIN,
    ACCUM,
    UPDATE,
    FINISH
  } state_t;

  state_t      state;
  logic [3:0]  sc;
  logic [15:0] sc_select;       // one-hot copy of sc
  logic [15:0] sc_select_next;
  logic        ready_stay;      // ready of sc_select
  logic        ready_shift;     // ready of the subcarrier after sc_select
  logic        ready_current;   // ready of the current subcarrier, one cycle late
  logic [12:0] pass_cycle;
  logic [12:0] deadline;
  logic [12:0] cycle_next;
  logic [12:0] deadline_next;
  logic        first_update;
  logic        run_previous;
  logic        init_pending;
  logic [3:0]  drain_count;
  logic        accum_seen;
  logic        x2_seen;
  logic        done_seen;

  // Coefficient requests
  logic       coef_busy;
  logic       coef_busy_port;
  logic [3:0] coef_busy_sc;
  logic       lane_valid;
  logic [3:0] lane_sc;
  logic       port_pending;
  logic [3:0] port_sc;

  // Block sets
  logic [15:0] opened_seen;     // block starts, registered again on this side of the strip
  logic [15:0] completed_seen;
  logic [12:0] set_age;         // cycles since the current set opened, saturating at SET_GAP
  logic        set_parity;
  logic [15:0] open_parity;
  logic [15:0] open_live;
  logic [15:0] ready_parity;
  logic [15:0] ready_live;
  logic        serving;         // the pass in progress still has its set
  logic        served_parity;
  logic        took;            // take in the previous cycle
  logic        eligible_current; // ready block of the current subcarrier is of the served set

  // SET EVENTS
  logic        set_open;
  logic        parity_next;
  logic        window_end;
  logic        pass_finish;
  logic        current_waiting;
  logic        previous_waiting;
  logic        block_waiting;
  logic        chosen_parity;
  logic        serve_parity;
  logic        serve_kept;
  logic        serving_next;
  logic [1:0]  discard;         // blocks of either parity discarded in this cycle
  logic [15:0] open_live_next;
  logic [15:0] open_parity_next;
  logic [15:0] ready_live_next;
  logic [15:0] ready_parity_next;
  logic [15:0] takeable;
  logic        first_takeable;
  logic        eligible_stay;
  logic        eligible_shift;

  // CURRENT SUBCARRIER DECISIONS
  logic block_ready;
  logic lane_needed;
  logic [3:0] lane_target;
  logic lane_missing;
  logic lane_ok;
  logic turn_take;
  logic turn_skip;
  logic pass_begin;
  logic sc_advance;
  logic deadline_passed;        // pass_cycle >= deadline, registered
  logic update_finished;
  logic coef_free;
  logic issue_lane;
  logic issue_port;

  // The writers sit at both ends of the strip, so the turn decision uses the ready bit of
  // the current subcarrier as registered one cycle earlier. Only a take clears ready, so the
  // copy can lag only a new block, by one cycle. The set check is registered from the state
  // that this cycle's events leave.
  assign block_ready = ready_current && eligible_current;
  assign cycle_next = (pass_cycle != 13'h1fff) ? pass_cycle + 13'd1 : pass_cycle;
  assign deadline_next = deadline + DEADLINE_STEP;

  // Lanes' correction wanted: the current subcarrier, or the next one once x'' is out
  assign lane_needed = (state == TURN) || ((state == UPDATE) && (x2_seen || x2_valid) && (sc != 4'd15));
  assign lane_target = (state == TURN) ? sc : sc + 4'd1;
  assign lane_missing = lane_needed && !(lane_valid && (lane_sc == lane_target));
  assign issue_lane = lane_missing && !coef_busy;
  assign issue_port = !lane_missing && port_pending && !coef_busy;
  assign coef_free = !coef_busy && !port_pending;

  assign lane_ok = lane_valid && (lane_sc == sc) && !(coef_busy && !coef_busy_port);
  assign turn_take = (state == TURN) && block_ready && lane_ok;
  assign turn_skip = (state == TURN) && !block_ready && deadline_passed;
  assign update_finished = (x2_seen || x2_valid) && (done_seen || upd_done);
  assign pass_begin = (state == IDLE) && !init_pending && engine_ready && run && run_previous && block_waiting;
  assign sc_advance = (turn_skip || ((state == UPDATE) && update_finished)) && (sc != 4'd15);
  assign sc_select_next = pass_begin ? 16'd1 : (sc_advance ? {sc_select[14:0], 1'b0} : sc_select);

  assign take = sc_select & {16{turn_take}};

  // The ready bits come from both ends of the strip, so each choice of the next select gets
  // its own reduction ahead of the late advance decision.
  assign ready_stay = |(ready & sc_select);
  assign ready_shift = |(ready & {sc_select[14:0], 1'b0});

  assign pass_active = (state != IDLE) && (state != INIT);
  assign stream_sc = sc;
  assign upd_sc = sc;
  assign pass_finish = (state == FINISH) && coef_free;

  // SETS AND LIVE BLOCKS
  // A live block is of a set that can still start a pass, or of the set that the pass in
  // progress serves. Two sets are told apart by a parity bit, so every block of the set two
  // before a new one is discarded when it opens.
  //
  // No flag marks a served set, because no block start can join a set after its pass has
  // ended. The pass starts on a completed block of its set, at least 511 cycles after the set
  // opened (4,088 within the lane rules), and lasts 16 turns of about 236 cycles, since a skip
  // waits for its later deadline. The two add up to more than SET_GAP while a turn takes over
  // 224 cycles, and the assertion below checks it.
  assign set_open = (opened_seen != '0) && (set_age == SET_GAP);
  assign parity_next = set_parity ^ set_open;
  assign window_end = set_age == SET_WINDOW;

  // The older of two eligible sets goes first. The previous set can start no pass in the
  // cycle in which its window ends, so a pass start never meets a discard of its own set.
  assign current_waiting = (ready_live & ~(ready_parity ^ {16{set_parity}})) != '0;
  assign previous_waiting = (ready_live & (ready_parity ^ {16{set_parity}})) != '0;
  assign block_waiting = current_waiting || (previous_waiting && !window_end);
  assign chosen_parity = (previous_waiting && !window_end) ? !set_parity : set_parity;
  assign serve_parity = pass_begin ? chosen_parity : served_parity;
  assign serve_kept = serving && !(set_open && (served_parity == parity_next));
  assign serving_next = pass_begin || (serve_kept && !pass_finish);

  for (genvar p = 0; p < 2; p++) begin : g_discard
    assign discard[p] = (set_open && (parity_next == 1'(p)))
                        || (window_end && (set_parity != 1'(p)) && !(serving && (served_parity == 1'(p))))
                        || (pass_finish && serving && (served_parity == 1'(p)));
  end

  // A block that completes just before a take of its subcarrier is the one taken, so its
  // completion finds it taken already.
  for (genvar s = 0; s < 16; s++) begin : g_block
    assign open_parity_next[s] = opened_seen[s] ? parity_next : open_parity[s];
    assign open_live_next[s] = opened_seen[s] || (open_live[s] && !discard[open_parity[s]]);
    assign ready_parity_next[s] = completed_seen[s] ? open_parity[s] : ready_parity[s];
    assign ready_live_next[s] = completed_seen[s] ? (open_live[s] && !discard[open_parity[s]] && !take[s] && !(took && sc_select[s]))
                                                  : (ready_live[s] && !discard[ready_parity[s]] && !take[s]);
    assign takeable[s] = serve_kept && ready_live_next[s] && (ready_parity_next[s] == served_parity);
  end

  assign first_takeable = ready_live_next[0] && (ready_parity_next[0] == chosen_parity);
  assign eligible_stay = |(takeable & sc_select);
  assign eligible_shift = |(takeable & {sc_select[14:0], 1'b0});

  // PASS AND LOOP STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      sc <= '0;
      sc_select <= 16'd1;
      ready_current <= 1'b0;
      eligible_current <= 1'b0;
      took <= 1'b0;
      pass_cycle <= '0;
      deadline <= FIRST_DEADLINE;
      deadline_passed <= 1'b0;
      first_update <= 1'b0;
      run_previous <= 1'b0;
      init_pending <= 1'b0;
      engine_ready <= 1'b0;
      drain_count <= '0;
      accum_seen <= 1'b0;
      x2_seen <= 1'b0;
      done_seen <= 1'b0;
      init_start <= 1'b0;
      pass_start <= 1'b0;
      pass_end <= 1'b0;
      skip <= 1'b0;
      stream_start <= 1'b0;
      stream_half <= 1'b0;
      lane_clear <= 1'b0;
      accum_start <= 1'b0;
      upd_start <= 1'b0;
      upd_first <= 1'b0;
      unlock <= '0;
    end else begin
      init_start <= 1'b0;
      pass_start <= 1'b0;
      pass_end <= 1'b0;
      skip <= 1'b0;
      stream_start <= 1'b0;
      lane_clear <= 1'b0;
      accum_start <= 1'b0;
      upd_start <= 1'b0;
      unlock <= '0;

      run_previous <= run;
      sc_select <= sc_select_next;
      ready_current <= pass_begin ? ready[0] : (sc_advance ? ready_shift : ready_stay);
      eligible_current <= pass_begin ? first_takeable : (sc_advance ? eligible_shift : eligible_stay);
      took <= turn_take;
      if (run && !run_previous) begin
        init_pending <= 1'b1;
      end

      pass_cycle <= cycle_next;
      deadline_passed <= cycle_next >= deadline;

      case (state)
        // A rising run is seen here as init_pending one cycle later, so a pass waits for run_previous
        IDLE: begin
          if (init_pending) begin
            init_pending <= 1'b0;
            init_start <= 1'b1;
            engine_ready <= 1'b0;
            state <= INIT;
          end else if (pass_begin) begin
            pass_start <= 1'b1;
            pass_cycle <= '0;
            deadline <= FIRST_DEADLINE;
            deadline_passed <= 1'b0;
            sc <= '0;
            first_update <= 1'b1;
            state <= TURN;
          end
        end

        INIT: begin
          if (init_done) begin
            engine_ready <= 1'b1;
            state <= IDLE;
          end
        end

        TURN: begin
          if (turn_take) begin
            stream_start <= 1'b1;
            stream_half <= |(ready_half & sc_select);
            lane_clear <= 1'b1;
            state <= STREAM;
          end else if (turn_skip) begin
            skip <= 1'b1;
            deadline <= deadline_next;
            deadline_passed <= cycle_next >= deadline_next;
            if (sc == 4'd15) begin
              state <= FINISH;
            end else begin
              sc <= sc + 4'd1;
            end
          end
        end

        STREAM: begin
          if (stream_done) begin
            unlock[sc] <= 1'b1;
            drain_count <= 4'd1;
            state <= DRAIN;
          end
        end

        DRAIN: begin
          drain_count <= drain_count + 4'd1;
          if (drain_count == DRAIN_LAST) begin
            accum_start <= 1'b1;
            accum_seen <= 1'b0;
            state <= ACCUM;
          end
        end

        ACCUM: begin
          if ((accum_seen || accum_done) && coef_free) begin
            upd_start <= 1'b1;
            upd_first <= first_update;
            first_update <= 1'b0;
            x2_seen <= 1'b0;
            done_seen <= 1'b0;
            state <= UPDATE;
          end else if (accum_done) begin
            accum_seen <= 1'b1;
          end
        end

        UPDATE: begin
          if (x2_valid) begin
            x2_seen <= 1'b1;
          end
          if (upd_done) begin
            done_seen <= 1'b1;
          end
          if (update_finished) begin
            deadline <= deadline_next;
            deadline_passed <= cycle_next >= deadline_next;
            if (sc == 4'd15) begin
              state <= FINISH;
            end else begin
              sc <= sc + 4'd1;
              state <= TURN;
            end
          end
        end

        FINISH: begin
          if (coef_free) begin
            pass_end <= 1'b1;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // BLOCK SETS
  always_ff @(posedge clk) begin
    if (rst) begin
      opened_seen <= '0;
      completed_seen <= '0;
      set_age <= SET_GAP;
      set_parity <= 1'b0;
      open_parity <= '0;
      open_live <= '0;
      ready_parity <= '0;
      ready_live <= '0;
      serving <= 1'b0;
      served_parity <= 1'b0;
    end else begin
      opened_seen <= opened;
      completed_seen <= completed;
      if (set_open) begin
        set_age <= 13'd1;
      end else if (set_age != SET_GAP) begin
        set_age <= set_age + 13'd1;
      end
      set_parity <= parity_next;
      open_parity <= open_parity_next;
      open_live <= open_live_next;
      ready_parity <= ready_parity_next;
      ready_live <= ready_live_next;
      serving <= serving_next;
      served_parity <= serve_parity;
    end
  end

  // A pass of the newest set must end after the set's gap has run out.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(pass_finish && serving && (served_parity == set_parity)) || (set_age == SET_GAP))
        else $error("pass of the newest set ends %0d cycles after the set opened", set_age);
    end
  end

  // COEFFICIENT REQUESTS
  // The lanes go first because their correction gates the next stream. The port request
  // for s waits behind it, and the next update waits for both, so x'' of s is still the
  // state when it is served.
  always_ff @(posedge clk) begin
    if (rst) begin
      coef_req <= 1'b0;
      coef_req_sc <= '0;
      coef_req_port <= 1'b0;
      coef_busy <= 1'b0;
      coef_busy_port <= 1'b0;
      coef_busy_sc <= '0;
      lane_valid <= 1'b0;
      lane_sc <= '0;
      port_pending <= 1'b0;
      port_sc <= '0;
    end else begin
      coef_req <= 1'b0;

      if (issue_lane) begin
        coef_req <= 1'b1;
        coef_req_sc <= lane_target;
        coef_req_port <= 1'b0;
        coef_busy <= 1'b1;
        coef_busy_port <= 1'b0;
        coef_busy_sc <= lane_target;
      end else if (issue_port) begin
        coef_req <= 1'b1;
        coef_req_sc <= port_sc;
        coef_req_port <= 1'b1;
        coef_busy <= 1'b1;
        coef_busy_port <= 1'b1;
        coef_busy_sc <= port_sc;
        port_pending <= 1'b0;
      end else if (coef_done) begin
        coef_busy <= 1'b0;
        if (!coef_busy_port) begin
          lane_valid <= 1'b1;
          lane_sc <= coef_busy_sc;
        end
      end

      if ((state == UPDATE) && x2_valid) begin
        lane_valid <= 1'b0;
        port_pending <= 1'b1;
        port_sc <= sc;
      end

      if (init_start) begin
        lane_valid <= 1'b0;
      end
    end
  end

endmodule
