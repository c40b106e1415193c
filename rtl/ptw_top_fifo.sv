// Small FIFO with a registered head
module ptw_top_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  localparam int STORE_DEPTH = DEPTH - 1,
  localparam int INDEX_BITS = (STORE_DEPTH > 1) ? $clog2(STORE_DEPTH) : 1,
  localparam int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  push,
  input  logic [WIDTH-1:0]      push_data,
  input  logic                  pop,
  output logic [WIDTH-1:0]      head_data,
  output logic [COUNT_BITS-1:0] count,
  output logic                  not_empty
);

  localparam logic [INDEX_BITS-1:0] LAST = INDEX_BITS'(STORE_DEPTH - 1);

  logic [STORE_DEPTH-1:0][WIDTH-1:0] entries;
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;
  logic [COUNT_BITS-1:0] stored;
  logic head_free;
  logic head_load;
  logic store_push;
  logic store_pop;
  logic pointer_clk;
  logic head_clk;

  // Fill the head first, so the reader sees flops only
  assign head_free = !not_empty | pop;
  assign store_push = push & !(head_free & (stored == '0));
  assign store_pop = head_free & (stored != '0);
  assign head_load = head_free & (push | (stored != '0));

  // Give each stored entry its own gate, so a write needs no hold multiplexer
  for (genvar i = 0; i < STORE_DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic [WIDTH-1:0] entry;

    ptw_clock_gate u_gate (
      .clk(clk),
      .enable((store_push & (write_index == INDEX_BITS'(i))) | !rst_n),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= push_data;
    end

    assign entries[i] = entry;
  end

  // Load the head from the oldest stored entry, else from the push
  ptw_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load | !rst_n),
    .scan_en(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= (stored != '0) ? entries[read_index] : push_data;
  end

  // Move the pointers
  ptw_clock_gate u_pointer_gate (
    .clk(clk),
    .enable(push | pop | !rst_n),
    .scan_en(scan_en),
    .gated_clk(pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      stored <= '0;
      not_empty <= 1'b0;
    end else begin
      if (store_push) begin
        write_index <= (write_index == LAST) ? '0 : write_index + 1'b1;
      end
      if (store_pop) begin
        read_index <= (read_index == LAST) ? '0 : read_index + 1'b1;
      end
      stored <= stored + COUNT_BITS'(store_push) - COUNT_BITS'(store_pop);
      not_empty <= head_load | (not_empty & !pop);
    end
  end

  assign count = stored + COUNT_BITS'(not_empty);

endmodule
