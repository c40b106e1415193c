// Fill router
module ptw_top_fill (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Leaf-cache hits
  input  logic         hit_valid,
  input  logic [3:0]   hit_port,
  input  logic [3:0]   hit_tag,
  input  logic [30:0]  hit_frame,
  input  logic [2:0]   hit_perm,
  output logic         hit_pop,

  // Slice completions
  input  logic [3:0]   done_valid,
  input  logic [15:0]  done_port,
  input  logic [15:0]  done_tag,
  input  logic [159:0] done_ppn,
  input  logic [3:0]   done_size,
  input  logic [11:0]  done_perm,
  input  logic [3:0]   done_fault,
  output logic [3:0]   done_pop,

  // Fill ports
  output logic [15:0]  fill_valid,
  output logic [63:0]  fill_tag,
  output logic [639:0] fill_ppn,
  output logic [15:0]  fill_size,
  output logic [47:0]  fill_perm,
  output logic [15:0]  fill_fault
);

  localparam int SOURCES = 5;

  logic [SOURCES-1:0] source_valid;
  logic [SOURCES-1:0][3:0] source_port;
  logic [SOURCES-1:0][48:0] source_fill;
  logic [15:0][SOURCES-1:0] grant;
  logic [SOURCES-1:0] taken;
  logic [15:0] fill_any;
  logic valid_clk;

  // Gather the hit path and slices 0 to 3 as sources 0 to 4
  always_comb begin
    source_valid[0] = hit_valid;
    source_port[0] = hit_port;
    source_fill[0] = {hit_tag, hit_frame, 9'd0, 1'b1, hit_perm, 1'b0};
    for (int s = 0; s < 4; s++) begin
      source_valid[s + 1] = done_valid[s];
      source_port[s + 1] = done_port[4*s +: 4];
      source_fill[s + 1] = {done_tag[4*s +: 4], done_ppn[40*s +: 40], done_size[s], done_perm[3*s +: 3], done_fault[s]};
    end
  end

  // Arbitrate each fill port on its own
  for (genvar p = 0; p < ptw_pkg::PORTS; p++) begin : g_port
    logic [SOURCES-1:0] request;
    logic [SOURCES-1:0] masked;
    logic [SOURCES-1:0] candidates;
    logic [SOURCES-1:0] priority_mask;
    logic [48:0] chosen;
    logic [48:0] fill;
    logic fill_clk;

    always_comb begin
      for (int j = 0; j < SOURCES; j++) begin
        request[j] = source_valid[j] & (source_port[j] == 4'(p));
      end
    end

    assign masked = request & priority_mask;
    assign candidates = (masked != '0) ? masked : request;
    assign grant[p] = candidates & (~candidates + 5'd1);
    assign fill_any[p] = (request != '0);

    always_comb begin
      chosen = '0;
      for (int j = 0; j < SOURCES; j++) begin
        chosen = chosen | ({49{grant[p][j]}} & source_fill[j]);
      end
    end

    ptw_clock_gate u_gate (
      .clk(clk),
      .enable(fill_any[p] | !rst_n),
      .scan_en(scan_en),
      .gated_clk(fill_clk)
    );

    always_ff @(posedge fill_clk) begin
      if (!rst_n) begin
        priority_mask <= '0;
      end else begin
        priority_mask <= ~(grant[p] | (grant[p] - 5'd1));
      end
    end

    always_ff @(posedge fill_clk) begin
      fill <= chosen;
    end

    assign fill_tag[4*p +: 4] = fill[48:45];
    assign fill_ppn[40*p +: 40] = fill[44:5];
    assign fill_size[p] = fill[4];
    assign fill_perm[3*p +: 3] = fill[3:1];
    assign fill_fault[p] = fill[0];
  end

  // Raise each fill for one cycle
  ptw_clock_gate u_valid_gate (
    .clk(clk),
    .enable((fill_any != '0) | (fill_valid != '0) | !rst_n),
    .scan_en(scan_en),
    .gated_clk(valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (!rst_n) begin
      fill_valid <= '0;
    end else begin
      fill_valid <= fill_any;
    end
  end

  // Pop every source that won its port
  always_comb begin
    taken = '0;
    for (int p = 0; p < 16; p++) begin
      taken = taken | grant[p];
    end
  end

  assign hit_pop = taken[0];
  assign done_pop = taken[4:1];

endmodule
