// L2 return register
module ptw_top_return (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         l2_rsp_valid,
  output logic         l2_rsp_ready,
  input  logic [7:0]   l2_rsp_id,
  input  logic [511:0] l2_rsp_data,
  input  logic [3:0]   read_issued,
  input  logic [3:0]   line_credit,
  output logic [3:0]   line_valid,
  output logic [5:0]   line_walk,
  output logic [511:0] line_data,
  output logic [3:0]   wake
);

  logic ready;
  logic accept;
  logic holding;
  logic holding_next;
  logic [1:0] held_slice;
  logic [3:0] credit;
  logic [3:0] credit_available;
  logic [3:0] send;
  logic send_incoming;
  logic send_held;
  logic return_clk;
  logic state_clk;
  logic [7:0] return_id;
  logic [3:0][6:0] outstanding;

  // Take a return whenever the register is not holding an unsent line. The
  // ready flop resets high and the reset term keeps l2_rsp_ready low.
  assign l2_rsp_ready = ready & rst_n;
  assign accept = l2_rsp_valid & l2_rsp_ready;

  ptw_clock_gate u_return_gate (
    .clk(clk),
    .enable(accept | !rst_n),
    .scan_en(scan_en),
    .gated_clk(return_clk)
  );

  always_ff @(posedge return_clk) begin
    return_id <= l2_rsp_id;
    line_data <= l2_rsp_data;
  end

  assign line_walk = return_id[5:0];
  assign held_slice = return_id[7:6];

  // Forward at once when the slice's line credit is held, else hold.
  // A credit pulse counts in the cycle it arrives.
  assign credit_available = credit | line_credit;
  assign send_incoming = accept & credit_available[l2_rsp_id[7:6]];
  assign send_held = holding & credit_available[held_slice];
  assign holding_next = (accept & !send_incoming) | (holding & !send_held);

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      send[s] = (send_incoming & (l2_rsp_id[7:6] == 2'(s))) | (send_held & (held_slice == 2'(s)));
    end
  end

  ptw_clock_gate u_state_gate (
    .clk(clk),
    .enable(accept | holding | (line_credit != '0) | (line_valid != '0) | (read_issued != '0) | !rst_n),
    .scan_en(scan_en),
    .gated_clk(state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (!rst_n) begin
      ready <= 1'b1;
      holding <= 1'b0;
      credit <= '1;
      line_valid <= '0;
    end else begin
      ready <= !holding_next;
      holding <= holding_next;
      credit <= credit_available & ~send;
      line_valid <= send;
    end
  end

  // Count reads in flight for each slice to keep its wake up
  always_ff @(posedge state_clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        outstanding[s] <= outstanding[s] + 7'(read_issued[s]) - 7'(send[s]);
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      wake[s] = (outstanding[s] != '0) | line_valid[s];
    end
  end

endmodule
