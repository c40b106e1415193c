// Pass-through bus driver and checker
module ptw_tb_pass (
  input  logic         core_clk,
  input  logic         core_rst_n,
  output logic [543:0] pass_in,
  input  logic [543:0] pass_out
);

  import ptw_tb_env::*;

  localparam int QUIET = 0;
  localparam int TOGGLE = 1;
  localparam int RANDOM = 2;

  int mode = QUIET;
  longint edges = 0;
  int release_edges = 8;
  bit stage1_valid = 1'b0;
  bit stage2_valid = 1'b0;
  logic [542:0] stage1_data = '0;
  logic [542:0] stage2_data = '0;
  bit stage1_known = 1'b0;
  bit stage2_known = 1'b0;
  int mismatches = 0;
  longint checked = 0;

  initial begin
    pass_in = '0;
  end

  // Drive the bus
  always @(negedge core_clk) begin
    case (mode)
      TOGGLE: begin
        pass_in[542:0] = ~pass_in[542:0];
        if (edges % 97 == 0) begin
          pass_in[63:0] = pass_in[63:0] ^ random_word();
        end
        pass_in[543] = 1'b1;
      end
      RANDOM: begin
        for (int w = 0; w < 9; w++) begin
          pass_in[64 * w +: 64] = random_word();
        end
        pass_in[543] = random_chance(70);
      end
      default: begin
        pass_in = '0;
      end
    endcase
  end

  // Compare with a two-stage model whose data stages load only with valid
  always @(posedge core_clk) begin
    bit unsure;
    edges = edges + 1;
    if (!core_rst_n) begin
      release_edges = 0;
    end else if (release_edges < 8) begin
      release_edges = release_edges + 1;
    end
    unsure = !core_rst_n || release_edges <= 3;

    if (edges > 2) begin
      checked = checked + 1;
      if (pass_out[543] != stage2_valid) begin
        mismatch($sformatf("pass_out[543] %0d, expected %0d", pass_out[543], stage2_valid));
      end else if (stage2_known && pass_out[542:0] != stage2_data) begin
        mismatch($sformatf("pass_out data differs from pass_in two cycles earlier in bits %h",
                           pass_out[542:0] ^ stage2_data));
      end
    end

    // Clock gates are forced on during reset, so data is unknown until a valid cycle passes
    stage2_valid = stage1_valid;
    if (unsure) begin
      stage2_known = 1'b0;
    end else if (stage1_valid) begin
      stage2_data = stage1_data;
      stage2_known = stage1_known;
    end
    stage1_valid = pass_in[543];
    if (unsure) begin
      stage1_known = 1'b0;
    end else if (pass_in[543]) begin
      stage1_data = pass_in[542:0];
      stage1_known = 1'b1;
    end
  end

  function automatic void mismatch(string message);
    mismatches = mismatches + 1;
    if (mismatches <= 3) begin
      report_error(message);
    end
  endfunction

endmodule
