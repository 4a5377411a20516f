// Counts unknown values on the unit's control outputs once each clock domain has left its first reset.
module control_outputs_monitor (
  input logic       clk,
  input logic       pclk,
  input logic       tck,
  input logic       rst_n,
  input logic       presetn,
  input logic       trst_n,
  input logic       exp0_ready,
  input logic       exp1_ready,
  input logic       exp2_ready,
  input logic       exp3_ready,
  input logic       rb0_valid,
  input logic       rb1_valid,
  input logic       rb2_valid,
  input logic       rb3_valid,
  input logic       launch_ready,
  input logic [3:0] launch_done_valid,
  input logic       pready,
  input logic       pslverr,
  input logic       tdo
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int OUTPUTS = 13;

  typedef struct {
    string name;
    string clock;
    string bench;     // what the testbench checks of the same output
    longint samples;
    longint unknown;
    realtime first;
  } watched;

  watched seen [OUTPUTS];
  bit core_armed = 0;
  bit apb_armed = 0;
  bit tap_armed = 0;

  // Each domain is armed at the first rising edge of its reset, since the run starts from X.
  always @(posedge rst_n) core_armed = 1;
  always @(posedge presetn) apb_armed = 1;
  always @(posedge trst_n) tap_armed = 1;

  initial begin
    string core_rule;
    core_rule = "not unknown at clk edges out of reset";
    for (int p = 0; p < 4; p++) begin
      seen[p] = '{$sformatf("exp%0d_ready", p), "clk", core_rule, 0, 0, 0};
      seen[4 + p] = '{$sformatf("rb%0d_valid", p), "clk", core_rule, 0, 0, 0};
    end
    seen[8] = '{"launch_ready", "clk", core_rule, 0, 0, 0};
    seen[9] = '{"launch_done_valid", "clk", core_rule, 0, 0, 0};
    seen[10] = '{"pready", "pclk", "not unknown at pclk edges out of reset", 0, 0, 0};
    seen[11] = '{"pslverr", "pclk", "read only at the end of a transfer", 0, 0, 0};
    seen[12] = '{"tdo", "tck", "0 outside Shift-IR and Shift-DR", 0, 0, 0};
  end

  function automatic void sample(int index, logic [3:0] value);
    seen[index].samples++;
    if ($isunknown(value)) begin
      if (seen[index].unknown == 0)
        seen[index].first = $realtime;
      seen[index].unknown++;
    end
  endfunction

  // SAMPLING
  always @(posedge clk)
    if (core_armed) begin
      sample(0, exp0_ready);
      sample(1, exp1_ready);
      sample(2, exp2_ready);
      sample(3, exp3_ready);
      sample(4, rb0_valid);
      sample(5, rb1_valid);
      sample(6, rb2_valid);
      sample(7, rb3_valid);
      sample(8, launch_ready);
      sample(9, launch_done_valid);
    end

  always @(posedge pclk)
    if (apb_armed) begin
      sample(10, pready);
      sample(11, pslverr);
    end

  // tdo changes on the falling edge and is sampled on the rising one.
  always @(posedge tck)
    if (tap_armed)
      sample(12, tdo);

  // REPORT
  final
    for (int i = 0; i < OUTPUTS; i++)
      $display("control output %-18s %-5s %8d samples %6d unknown%s  (testbench: %s)", seen[i].name,
               seen[i].clock, seen[i].samples, seen[i].unknown,
               seen[i].unknown > 0 ? $sformatf(", first at %0.3f ns", seen[i].first) : "", seen[i].bench);

endmodule

bind export_unit control_outputs_monitor u_control_outputs (.*);
