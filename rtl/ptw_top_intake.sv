// Slice intake queue
module ptw_top_intake #(
  parameter int QUEUE_DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic [35:0] push_vpn,
  input  logic [3:0]  push_port,
  input  logic [3:0]  push_tag,
  input  logic        new_credit,
  output logic [2:0]  count,
  output logic        pop,
  output logic        new_valid,
  output logic [35:0] new_vpn,
  output logic [3:0]  new_port,
  output logic [3:0]  new_tag,
  output logic        wake
);

  logic [43:0] head;
  logic not_empty;
  logic [6:0] credits;
  logic output_clk;
  logic credit_clk;

  // Queue leaf-cache misses
  ptw_top_fifo #(
    .WIDTH(44),
    .DEPTH(QUEUE_DEPTH)
  ) u_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(push),
    .push_data({push_vpn, push_port, push_tag}),
    .pop(pop),
    .head_data(head),
    .count(count),
    .not_empty(not_empty)
  );

  // Send the head while a walk credit is held
  assign pop = not_empty & (credits != '0);

  ptw_clock_gate u_credit_gate (
    .clk(clk),
    .enable(pop | new_credit | new_valid | !rst_n),
    .scan_en(scan_en),
    .gated_clk(credit_clk)
  );

  always_ff @(posedge credit_clk) begin
    if (!rst_n) begin
      credits <= 7'(ptw_pkg::WALKS);
      new_valid <= 1'b0;
    end else begin
      credits <= credits - 7'(pop) + 7'(new_credit);
      new_valid <= pop;
    end
  end

  ptw_clock_gate u_output_gate (
    .clk(clk),
    .enable(pop | !rst_n),
    .scan_en(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    new_vpn <= head[43:8];
    new_port <= head[7:4];
    new_tag <= head[3:0];
  end

  // Wake the slice a cycle ahead of the transfer
  assign wake = not_empty | new_valid;

endmodule
