// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = @CHAINS@;
  localparam int CYCLES = @CYCLES@;
  localparam real PERIOD_NS = 10.0;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  wire [CHAINS-1:0] first_qn;
  wire [CHAINS-1:0] last_qn;
  logic [CHAINS-1:0] pattern [CYCLES];
  string pattern_file;
  string trace_file;
  integer trace;

@DUT@

@PROBES@

  always #(PERIOD_NS / 2) clock = ~clock;

  // Apply one pattern bit a chain on each falling edge, after recording what the last rising edge shifted out
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("trace=%s", trace_file)) begin
      $display("scan-shift: FAIL: +pattern= and +trace= are required");
      $finish;
    end
    $readmemb(pattern_file, pattern);
    trace = $fopen(trace_file, "w");
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clock);
      $fdisplay(trace, "%0d %b %b %b", cycle, scan_out, first_qn, last_qn);
      scan_in = pattern[cycle];
      if (cycle % 200 == 0) begin
        $display("scan-shift: cycle %0d of %0d", cycle, CYCLES);
      end
    end
    $fclose(trace);
    $display("scan-shift: simulation done");
    $finish;
  end

endmodule
