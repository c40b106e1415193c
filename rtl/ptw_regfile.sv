// Two-port register file wrapper
module ptw_regfile #(
  parameter int DEPTH = 64,
  localparam int ADDR_BITS = $clog2(DEPTH)
) (
  input  logic                 clk,
  input  logic                 read_enable,
  input  logic [ADDR_BITS-1:0] read_addr,
  output logic [63:0]          read_data,
  input  logic                 write_enable,
  input  logic [ADDR_BITS-1:0] write_addr,
  input  logic [63:0]          write_data
);

  // Write whole words only, so the mask is tied high
  generate
    if (DEPTH == 64) begin : g_64x64
      fakeregfile_64x64 u_regfile (
        .rclk(clk),
        .ren_in(read_enable),
        .raddr_in(read_addr),
        .rdata_out(read_data),
        .wclk(clk),
        .wen_in(write_enable),
        .waddr_in(write_addr),
        .wdata_in(write_data),
        .wmask_in({64{1'b1}})
      );
    end else if (DEPTH == 128) begin : g_128x64
      fakeregfile_128x64 u_regfile (
        .rclk(clk),
        .ren_in(read_enable),
        .raddr_in(read_addr),
        .rdata_out(read_data),
        .wclk(clk),
        .wen_in(write_enable),
        .waddr_in(write_addr),
        .wdata_in(write_data),
        .wmask_in({64{1'b1}})
      );
    end
  endgenerate

endmodule
