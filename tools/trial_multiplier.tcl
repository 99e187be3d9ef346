# One 18 x 18 multiply with its add between flops, at the slow corner.
# Usage: gatesyn tools/trial_multiplier.tcl BUILD_FOLDER STAGE [PERIOD_PS]
# STAGE is trial_accumulate, trial_subtract, trial_product or trial_saturate.
# A period below 952 ps shows the margin that the stage has at the core clock.

set build [lindex $argv 0]
set stage [lindex $argv 1]
file mkdir $build
set platform /opt/orfs/flow/platforms/asap7/lib/NLDM

# TRIAL STAGES
set rtl [file join $build trial_multiplier.sv]
set handle [open $rtl w]
puts $handle {module trial_accumulate (
  input  logic               clk,
  input  logic signed [17:0] a,
  input  logic signed [17:0] b,
  output logic signed [38:0] sum
);
  logic signed [17:0] a_q;
  logic signed [17:0] b_q;

  always_ff @(posedge clk) begin
    a_q <= a;
    b_q <= b;
    sum <= sum + a_q * b_q;
  end
endmodule

module trial_subtract (
  input  logic               clk,
  input  logic signed [17:0] a,
  input  logic signed [17:0] b,
  input  logic signed [17:0] c,
  output logic signed [21:0] difference
);
  logic signed [17:0] a_q;
  logic signed [17:0] b_q;
  logic signed [17:0] c_q;

  always_ff @(posedge clk) begin
    a_q <= a;
    b_q <= b;
    c_q <= c;
    difference <= c_q - 22'((a_q * b_q) >>> 14);
  end
endmodule

module trial_product (
  input  logic               clk,
  input  logic signed [17:0] a,
  input  logic signed [17:0] b,
  output logic signed [35:0] product
);
  logic signed [17:0] a_q;
  logic signed [17:0] b_q;

  always_ff @(posedge clk) begin
    a_q <= a;
    b_q <= b;
    product <= a_q * b_q;
  end
endmodule

module trial_saturate (
  input  logic               clk,
  input  logic signed [17:0] a,
  input  logic signed [38:0] v,
  output logic signed [35:0] product
);
  logic signed [17:0] a_q;
  logic signed [38:0] v_q;
  logic signed [24:0] v_shift;
  logic signed [17:0] v_sat;

  assign v_shift = v_q[38:14];
  assign v_sat = (v_shift > 25'sd131071) ? 18'sd131071 : (v_shift < -25'sd131072) ? -18'sd131072 : v_shift[17:0];

  always_ff @(posedge clk) begin
    a_q <= a;
    v_q <= v;
    product <= a_q * v_sat;
  end
endmodule}
close $handle

# LIBRARIES
foreach vt {LVT RVT SLVT} {
  foreach group {SIMPLE AO OA INVBUF} {
    lappend libraries {*}[glob $platform/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  lappend libraries {*}[glob $platform/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
read_liberty $libraries

# CLOCK
set period 952
if {[llength $argv] > 2} {
  set period [lindex $argv 2]
}
set sdc [file join $build trial_multiplier.sdc]
set handle [open $sdc w]
puts $handle "create_clock -name core_clk -period $period \[get_ports clk\]"
puts $handle {
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_input_delay 0 -clock core_clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0 -clock core_clk [all_outputs]}
close $handle

# DESIGN
read_slang -top $stage $rtl
link_design $stage
read_sdc $sdc

set_thread_count 4
synthesize -effort high
report_estimate
report_checks
report_design_area
