// Pass-through stages
module ptw_top_pass (
  input  logic         clk,
  input  logic         scan_en,
  input  logic [543:0] pass_in,
  output logic [543:0] pass_out
);

  logic first_valid;
  logic second_valid;
  logic [542:0] first_data;
  logic [542:0] second_data;
  logic first_clk;
  logic second_clk;

  // Carry the valid bit every cycle. The stages have no reset because the
  // bus's own block resets its valid.
  always_ff @(posedge clk) begin
    first_valid <= pass_in[543];
    second_valid <= first_valid;
  end

  // Clock the data only with its valid bit. The enables leave out the reset,
  // which these flops do not have, so the data also holds through a reset.
  ptw_clock_gate u_first_gate (
    .clk(clk),
    .enable(pass_in[543]),
    .scan_en(scan_en),
    .gated_clk(first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_data <= pass_in[542:0];
  end

  ptw_clock_gate u_second_gate (
    .clk(clk),
    .enable(first_valid),
    .scan_en(scan_en),
    .gated_clk(second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_data <= first_data;
  end

  assign pass_out = {second_valid, second_data};

endmodule
