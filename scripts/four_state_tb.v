// Four-state reset testbench
`timescale 1ns/1ps

module four_state_tb;

  localparam real CORE_PERIOD_NS = 1.111;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real RING_PHASE_NS = 0.37;
  localparam int CORE_RESET_CYCLES = @CORE_RESET_CYCLES@;
  localparam int RING_RESET_CYCLES = @RING_RESET_CYCLES@;
  localparam int SETTLE_CYCLES = @SETTLE_CYCLES@;
  localparam int RUN_CYCLES = @RUN_CYCLES@;
  localparam int REPORT_LIMIT = 10;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic core_checking = 1'b0;
  logic ring_checking = 1'b0;
  int core_edges = 0;
  int ring_edges = 0;
  int core_checked = 0;
  int ring_checked = 0;
  int first_known = -1;
  int unknown = 0;

@OUTPUTS@

@DUT@

  task automatic report(input string name, input string value, input string clock, input int edge_number);
    unknown++;
    if (unknown <= REPORT_LIMIT) begin
      $display("four-state: UNKNOWN %s = %s at %s edge %0d (%0.3f ns)", name, value, clock, edge_number, $realtime);
    end
  endtask

  always #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;

  initial begin
    #(RING_PHASE_NS);
    forever #(RING_PERIOD_NS / 2) ring_clk = ~ring_clk;
  end

  // Release each reset on a falling edge of its own clock
  initial begin
    repeat (CORE_RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    $display("four-state: core reset released after %0d core cycles", CORE_RESET_CYCLES);
    repeat (SETTLE_CYCLES) @(negedge core_clk);
    core_checking = 1'b1;
  end

  initial begin
    repeat (RING_RESET_CYCLES) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge ring_clk);
    ring_checking = 1'b1;
  end

  // Sample the outputs at each rising edge, before any flop behind it switches
  always @(posedge core_clk) begin
    core_edges++;
    if (first_known < 0 && @ALL_CORE_KNOWN@) begin
      first_known = core_edges;
    end
    if (core_checking) begin
      core_checked++;
@CORE_CHECKS@
    end
  end

  always @(posedge ring_clk) begin
    ring_edges++;
    if (ring_checking) begin
      ring_checked++;
@RING_CHECKS@
    end
  end

  initial begin
    wait (core_checking);
    repeat (RUN_CYCLES) @(negedge core_clk);
    wait (ring_checking);
    @(negedge ring_clk);
    $display("four-state: core outputs first all known at core edge %0d", first_known);
@LEFT_OUT@
    $display("four-state: checked %0d core edges and %0d ring edges, %0d unknown samples",
             core_checked, ring_checked, unknown);
    $display("four-state: simulation done");
    $finish;
  end

endmodule
