// Walker parameters and shared types
package ptw_pkg;

  // Sizing
  localparam int WALKS = 48;
  localparam int PORTS = 16;
  localparam int SLICES = 4;
  localparam int SLICE_CHAINS = 9;
  localparam int TOP_CHAINS = 12;
  localparam int CHAINS = SLICES * SLICE_CHAINS + TOP_CHAINS;

  // Address widths
  localparam int VPN_BITS = 36;
  localparam int PPN_BITS = 40;
  localparam int LINE_BITS = 46;
  localparam int TAG_BITS = 4;

  // Page table levels
  localparam logic [1:0] LEVEL_PT = 2'd0;
  localparam logic [1:0] LEVEL_PD = 2'd1;
  localparam logic [1:0] LEVEL_PDPT = 2'd2;
  localparam logic [1:0] LEVEL_PML4 = 2'd3;

  // Fault reasons
  localparam logic [1:0] FAULT_NOT_PRESENT = 2'd0;
  localparam logic [1:0] FAULT_RESERVED = 2'd1;
  localparam logic [1:0] FAULT_HUGE_PAGE = 2'd2;

  // Slice steering: fold VPN bits 35:3 into two bits
  function automatic logic [1:0] slice_of(input logic [VPN_BITS-1:0] vpn);
    logic [1:0] folded;
    folded = 2'b00;
    for (int group = 0; group < 16; group++) begin
      folded = folded ^ vpn[3 + 2 * group +: 2];
    end
    folded = folded ^ {1'b0, vpn[35]};
    return folded;
  endfunction

  // Flag the positions above each set bit in log depth
  function automatic logic [WALKS-1:0] below(input logic [WALKS-1:0] bits);
    logic [WALKS-1:0] span;
    span = bits << 1;
    for (int distance = 1; distance < WALKS; distance = distance * 2) begin
      span = span | (span << distance);
    end
    return span;
  endfunction

  // Encode a one-hot vector with one OR tree a bit
  function automatic logic [5:0] encode(input logic [WALKS-1:0] onehot);
    logic [WALKS-1:0] column;
    logic [5:0]       index;
    for (int b = 0; b < 6; b++) begin
      for (int w = 0; w < WALKS; w++) begin
        column[w] = onehot[w] && (((w >> b) & 1) == 1);
      end
      index[b] = |column;
    end
    return index;
  endfunction

endpackage
