// Slice read queues and L2 request merge
module ptw_top_reads (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   rd_valid,
  input  logic [183:0] rd_line,
  input  logic [23:0]  rd_walk,
  output logic [3:0]   rd_credit,
  output logic         l2_req_valid,
  input  logic         l2_req_ready,
  output logic [45:0]  l2_req_line,
  output logic [7:0]   l2_req_id
);

  logic [3:0] waiting;
  logic [3:0] masked;
  logic [3:0] candidates;
  logic [3:0] choice;
  logic [3:0] pop;
  logic [3:0] priority_mask;
  logic [3:0][51:0] head;
  logic [51:0] chosen;
  logic [1:0] chosen_slice;
  logic load;
  logic request_clk;

  // Queue each slice's reads
  for (genvar s = 0; s < 4; s++) begin : g_slice
    /* verilator lint_off UNUSEDSIGNAL */
    logic [1:0] count;
    /* verilator lint_on UNUSEDSIGNAL */

    ptw_top_fifo #(
      .WIDTH(52),
      .DEPTH(2)
    ) u_fifo (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .push(rd_valid[s]),
      .push_data({rd_line[46*s +: 46], rd_walk[6*s +: 6]}),
      .pop(pop[s]),
      .head_data(head[s]),
      .count(count),
      .not_empty(waiting[s])
    );
  end

  // Pick a slice round robin when the request register frees
  assign masked = waiting & priority_mask;
  assign candidates = (masked != '0) ? masked : waiting;
  assign choice = candidates & (~candidates + 4'd1);
  assign load = (waiting != '0) & (!l2_req_valid | l2_req_ready);
  assign pop = choice & {4{load}};

  always_comb begin
    chosen = '0;
    chosen_slice = '0;
    for (int s = 0; s < 4; s++) begin
      chosen = chosen | ({52{choice[s]}} & head[s]);
      chosen_slice = chosen_slice | ({2{choice[s]}} & 2'(s));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_req_valid <= 1'b0;
      priority_mask <= '0;
      rd_credit <= '0;
    end else begin
      l2_req_valid <= load | (l2_req_valid & !l2_req_ready);
      if (load) begin
        priority_mask <= ~(choice | (choice - 4'd1));
      end
      rd_credit <= pop;
    end
  end

  // Hold line and ID until the L2 takes them
  ptw_clock_gate u_request_gate (
    .clk(clk),
    .enable(load | !rst_n),
    .scan_en(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    l2_req_line <= chosen[51:6];
    l2_req_id <= {chosen_slice, chosen[5:0]};
  end

endmodule
