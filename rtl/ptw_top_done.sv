// Slice completion queue
module ptw_top_done (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        flush,
  input  logic        done_valid,
  input  logic [3:0]  done_port,
  input  logic [3:0]  done_tag,
  input  logic [39:0] done_ppn,
  input  logic        done_size,
  input  logic [2:0]  done_perm,
  input  logic        done_fault,
  input  logic        done_old,
  output logic        done_credit,
  output logic        head_valid,
  output logic [3:0]  head_port,
  output logic [3:0]  head_tag,
  output logic [39:0] head_ppn,
  output logic        head_size,
  output logic [2:0]  head_perm,
  output logic        head_fault,
  input  logic        pop,
  output logic        old
);

  logic [53:0] head;
  logic [2:0] count;
  logic [2:0] old_count;
  logic head_old;
  logic [3:0] flush_window;
  logic [2:0] old_ahead;

  // Queue completions
  ptw_top_fifo #(
    .WIDTH(54),
    .DEPTH(4)
  ) u_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(done_valid),
    .push_data({done_old, done_fault, done_perm, done_size, done_ppn, done_tag, done_port}),
    .pop(pop),
    .head_data(head),
    .count(count),
    .not_empty(head_valid)
  );

  assign head_port = head[3:0];
  assign head_tag = head[7:4];
  assign head_ppn = head[47:8];
  assign head_size = head[48];
  assign head_perm = head[51:49];
  assign head_fault = head[52];
  assign head_old = head[53];

  // Return a credit for every completion taken, count old ones
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_credit <= 1'b0;
      old_count <= '0;
    end else begin
      done_credit <= pop;
      old_count <= old_count + 3'(done_valid & done_old) - 3'(pop & head_old);
    end
  end

  // Treat every completion queued at a flush, or pushed while the slice has not yet registered it, as old. The slice
  // marks its own completions old only from the cycle it sees the flush, and the queue keeps order, so the first
  // old_ahead entries from the head are the ones from before the flush.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_window <= '0;
      old_ahead <= '0;
    end else begin
      if (flush) begin
        flush_window <= 4'd8;
      end else if (flush_window != '0) begin
        flush_window <= flush_window - 4'd1;
      end
      if (flush) begin
        old_ahead <= count + 3'(done_valid) - 3'(pop);
      end else begin
        old_ahead <= old_ahead + 3'(done_valid && (flush_window != '0)) - 3'(pop && (old_ahead != '0));
      end
    end
  end

  assign old = (old_count != '0) || (old_ahead != '0);

endmodule
