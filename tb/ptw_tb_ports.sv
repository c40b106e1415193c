// L1 TLB port models
module ptw_tb_ports (
  input  logic         core_clk,
  input  logic         core_rst_n,
  output logic [15:0]  miss_valid,
  input  logic [15:0]  miss_ready,
  output logic [575:0] miss_vpn,
  output logic [63:0]  miss_tag,
  input  logic [15:0]  fill_valid,
  input  logic [63:0]  fill_tag,
  input  logic [639:0] fill_ppn,
  input  logic [15:0]  fill_size,
  input  logic [47:0]  fill_perm,
  input  logic [15:0]  fill_fault
);

  import ptw_pkg::*;
  import ptw_ref_model::*;
  import ptw_tb_env::*;

  localparam longint AGE_LIMIT = 12000;

  longint cycle = 0;
  bit taken [16] = '{default: 0};
  int reset_edges = 0;
  int release_edges = 0;
  bit filled [16] = '{default: 0};
  logic [48:0] last_fill [16];

  initial begin
    miss_valid = '0;
    miss_vpn = '0;
    miss_tag = '0;
  end

  // Offer misses, reissuing a tag in the cycle its fill is taken
  always @(negedge core_clk) begin
    for (int p = 0; p < 16; p++) begin
      int freeing;
      int tag;
      if (!miss_valid[p] || taken[p]) begin
        taken[p] = 1'b0;
        miss_valid[p] = 1'b0;
        freeing = -1;
        if (core_rst_n && fill_valid[p] && board.busy[p][fill_tag[4 * p +: 4]]) begin
          freeing = fill_tag[4 * p +: 4];
        end
        tag = board.next_tag(p, freeing);
        if (tag >= 0) begin
          miss_valid[p] = 1'b1;
          miss_vpn[36 * p +: 36] = board.queue[p].pop_front();
          miss_tag[4 * p +: 4] = tag[3:0];
        end
      end
      board.offering[p] = miss_valid[p];
    end
  end

  // Take fills first, then misses
  always @(posedge core_clk) begin
    walk_result_t seen;
    cycle = cycle + 1;
    if (!core_rst_n) begin
      reset_edges = reset_edges + 1;
      release_edges = 0;
      if (reset_edges > 1 && fill_valid != 16'd0) begin
        report_error($sformatf("fill_valid %h during core reset", fill_valid));
      end
      board.drop_all();
      for (int p = 0; p < 16; p++) begin
        filled[p] = 1'b0;
      end
    end else begin
      if (reset_edges > 0) begin
        release_edges = release_edges + 1;
        if (release_edges <= 2 && fill_valid != 16'd0) begin
          report_error($sformatf("fill_valid %h while the core reset is synchronized", fill_valid));
        end
        if (release_edges > 2) begin
          reset_edges = 0;
        end
      end
      // Check that a port's fill outputs hold between its fills
      for (int p = 0; p < 16; p++) begin
        logic [48:0] shown;
        shown = {fill_tag[4 * p +: 4], fill_ppn[40 * p +: 40], fill_size[p], fill_perm[3 * p +: 3], fill_fault[p]};
        if (!fill_valid[p] && filled[p] && shown != last_fill[p]) begin
          report_error($sformatf("fill outputs of port %0d changed to %h while fill_valid was low, last fill %h",
                                 p, shown, last_fill[p]));
        end
        if (fill_valid[p]) begin
          filled[p] = 1'b1;
          last_fill[p] = shown;
        end
      end
      for (int p = 0; p < 16; p++) begin
        if (fill_valid[p]) begin
          seen = '0;
          seen.ppn = fill_ppn[40 * p +: 40];
          seen.size = fill_size[p];
          seen.perm = fill_perm[3 * p +: 3];
          board.take_fill(p, fill_tag[4 * p +: 4], seen, fill_fault[p], cycle);
        end
      end
      for (int p = 0; p < 16; p++) begin
        if (miss_valid[p] && miss_ready[p]) begin
          board.accept(p, miss_tag[4 * p +: 4], miss_vpn[36 * p +: 36], cycle);
          taken[p] = 1'b1;
        end
      end
      if (cycle % 512 == 0) begin
        board.check_ages(cycle, AGE_LIMIT);
      end
    end
  end

  // Wait until every queued miss is taken and filled
  task automatic drain(input int timeout, input string what);
    longint deadline;
    deadline = cycle + timeout;
    while ((board.pending() != 0 || board.unfilled() != 0) && cycle < deadline) begin
      @(posedge core_clk);
    end
    if (board.pending() != 0 || board.unfilled() != 0) begin
      report_error($sformatf("%s: %0d misses not taken and %0d not filled after %0d cycles", what, board.pending(),
                             board.unfilled(), timeout));
    end
  endtask

endmodule
