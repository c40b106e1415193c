// Miss port registers
module ptw_top_ports (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         root_valid,
  input  logic [15:0]  miss_valid,
  output logic [15:0]  miss_ready,
  input  logic [575:0] miss_vpn,
  input  logic [63:0]  miss_tag,
  input  logic [15:0]  grant,
  output logic [15:0]  port_valid,
  output logic [575:0] port_vpn,
  output logic [63:0]  port_tag,
  output logic [31:0]  port_slice
);

  logic [15:0] ready;
  logic [15:0] accept;
  logic [15:0] valid_next;

  // Take a miss into a free register
  assign miss_ready = ready & {16{rst_n & root_valid}};
  assign accept = miss_valid & miss_ready;
  assign valid_next = accept | (port_valid & ~grant);

  // Track occupancy
  // These 32 flops run ungated. A gate enabled from miss_valid took the port's whole input budget into its enable
  // and was clocked at the root of its branch, about 150 ps before the port registers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= '0;
      ready <= '1;
    end else begin
      port_valid <= valid_next;
      ready <= ~valid_next;
    end
  end

  // Hold each port's miss and its slice
  for (genvar p = 0; p < ptw_pkg::PORTS; p++) begin : g_port
    logic port_clk;
    logic [35:0] vpn;
    logic [3:0] tag;
    logic [1:0] slice;

    ptw_clock_gate u_gate (
      .clk(clk),
      .enable(accept[p] | !rst_n),
      .scan_en(scan_en),
      .gated_clk(port_clk)
    );

    always_ff @(posedge port_clk) begin
      vpn <= miss_vpn[36*p +: 36];
      tag <= miss_tag[4*p +: 4];
      slice <= ptw_pkg::slice_of(miss_vpn[36*p +: 36]);
    end

    assign port_vpn[36*p +: 36] = vpn;
    assign port_tag[4*p +: 4] = tag;
    assign port_slice[2*p +: 2] = slice;
  end

endmodule
