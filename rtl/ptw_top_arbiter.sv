// Miss arbiter
module ptw_top_arbiter #(
  parameter int QUEUE_DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         enable,
  input  logic [15:0]  port_valid,
  input  logic [575:0] port_vpn,
  input  logic [63:0]  port_tag,
  input  logic [31:0]  port_slice,
  input  logic [11:0]  queue_count,
  input  logic [3:0]   queue_push,
  input  logic [3:0]   queue_pop,
  input  logic [3:0]   first_reserve,
  output logic [15:0]  grant,
  output logic         pick_valid,
  output logic [35:0]  pick_vpn,
  output logic [3:0]   pick_tag,
  output logic [3:0]   pick_port,
  output logic [1:0]   pick_slice
);

  logic [3:0] slice_open;
  logic [3:0] two_free;
  logic [3:0] one_free;
  logic [3:0][3:0] held_next;
  logic [15:0] request;
  logic [15:0] masked;
  logic [15:0] candidates;
  logic [15:0] priority_mask;
  logic mask_clk;

  // Count queued and reserved entries of each slice a cycle ahead. The
  // compare stage holds next cycle what the read stage holds now, so only
  // the read stage's reservation is added when the count is used.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      held_next[s] = {1'b0, queue_count[3*s +: 3]} + 4'(queue_push[s]) - 4'(queue_pop[s]) + 4'(first_reserve[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      two_free <= '1;
      one_free <= '1;
    end else begin
      for (int s = 0; s < 4; s++) begin
        two_free[s] <= held_next[s] < 4'(QUEUE_DEPTH - 1);
        one_free[s] <= held_next[s] < 4'(QUEUE_DEPTH);
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      slice_open[s] = first_reserve[s] ? two_free[s] : one_free[s];
    end
  end

  // Skip ports whose slice has no free entry
  always_comb begin
    for (int p = 0; p < 16; p++) begin
      request[p] = enable & port_valid[p] & slice_open[port_slice[2*p +: 2]];
    end
  end

  // Pick the first request above the last winner, else the lowest
  assign masked = request & priority_mask;
  assign candidates = (masked != '0) ? masked : request;
  assign grant = candidates & (~candidates + 16'd1);
  assign pick_valid = (request != '0);

  ptw_clock_gate u_mask_gate (
    .clk(clk),
    .enable(pick_valid | !rst_n),
    .scan_en(scan_en),
    .gated_clk(mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    if (!rst_n) begin
      priority_mask <= '0;
    end else begin
      priority_mask <= ~(grant | (grant - 16'd1));
    end
  end

  // Select the winner's miss
  always_comb begin
    pick_vpn = '0;
    pick_tag = '0;
    pick_port = '0;
    pick_slice = '0;
    for (int p = 0; p < 16; p++) begin
      pick_vpn = pick_vpn | ({36{grant[p]}} & port_vpn[36*p +: 36]);
      pick_tag = pick_tag | ({4{grant[p]}} & port_tag[4*p +: 4]);
      pick_port = pick_port | ({4{grant[p]}} & 4'(p));
      pick_slice = pick_slice | ({2{grant[p]}} & port_slice[2*p +: 2]);
    end
  end

endmodule
