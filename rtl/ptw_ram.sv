// Single-port SRAM wrapper
module ptw_ram #(
  parameter int DEPTH = 64,
  parameter int WIDTH = 28,
  localparam int ADDR_BITS = $clog2(DEPTH)
) (
  input  logic                 clk,
  input  logic                 enable,
  input  logic                 write,
  input  logic [ADDR_BITS-1:0] addr,
  input  logic [WIDTH-1:0]     wdata,
  output logic [WIDTH-1:0]     rdata
);

  generate
    if (DEPTH == 64 && WIDTH == 28) begin : g_64x28
      fakeram7_64x28 u_ram (
        .clk(clk),
        .ce_in(enable),
        .we_in(write),
        .addr_in(addr),
        .wd_in(wdata),
        .rd_out(rdata)
      );
    end else if (DEPTH == 64 && WIDTH == 256) begin : g_64x256
      fakeram7_64x256 u_ram (
        .clk(clk),
        .ce_in(enable),
        .we_in(write),
        .addr_in(addr),
        .wd_in(wdata),
        .rd_out(rdata)
      );
    end else if (DEPTH == 128 && WIDTH == 64) begin : g_128x64
      fakeram7_128x64 u_ram (
        .clk(clk),
        .ce_in(enable),
        .we_in(write),
        .addr_in(addr),
        .wd_in(wdata),
        .rd_out(rdata)
      );
    end
  endgenerate

endmodule
