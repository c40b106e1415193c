// Control registers
module ptw_control (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         request,
  input  logic         request_write,
  input  logic [7:0]   request_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  request_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         acknowledge,
  output logic [63:0]  response_data,
  output logic [39:0]  root_ppn,
  output logic         root_valid,
  output logic         leaf_enable,
  output logic         pwc_enable,
  output logic         flush,
  output logic         flush_wake,
  output logic         resume_valid,
  output logic [1:0]   resume_slice,
  output logic [5:0]   resume_walk,
  output logic         resume_abort,
  output logic         resume_wake,
  input  logic [3:0]   fault_valid,
  input  logic [23:0]  fault_walk,
  input  logic [143:0] fault_vpn,
  input  logic [15:0]  fault_port,
  input  logic [15:0]  fault_tag,
  input  logic [7:0]   fault_level,
  input  logic [7:0]   fault_reason,
  output logic [3:0]   fault_credit,
  input  logic         old_busy
);

  localparam logic [7:0] ADDR_CONTROL = 8'h00;
  localparam logic [7:0] ADDR_ROOT = 8'h01;
  localparam logic [7:0] ADDR_FLUSH = 8'h02;
  localparam logic [7:0] ADDR_FAULT = 8'h03;
  localparam logic [7:0] ADDR_RESUME = 8'h04;
  localparam logic [7:0] ADDR_STATUS = 8'h05;

  // Ignore old_busy this long after a flush pulse, because the slices see the pulse through registers
  localparam logic [2:0] FLUSH_SETTLE_CYCLES = 3'd6;

  logic                request_sync;
  logic                apply;
  logic                write_access;
  logic                control_write;
  logic                root_write;
  logic                flush_write;
  logic                resume_write;
  logic                fault_read;
  logic                flush_start;
  logic                leaf_enable_next;
  logic                pwc_enable_next;
  logic [39:0]         root_ppn_next;
  logic                root_valid_next;
  logic                flush_pending;
  logic                flush_pending_next;
  logic [2:0]          flush_wait;
  logic                flush_settled;
  logic                record_valid;
  logic [63:0]         record;
  logic [63:0]         response_next;

  // Synchronize request
  ptw_sync u_request_sync (
    .clk(core_clk),
    .rst_n(rst_n),
    .async_in(request),
    .sync_out(request_sync)
  );

  // Decode the access
  // Sample every held field at the one edge that applies the access. A ring reset that drops request then
  // leaves the access either applied whole or not at all.
  assign apply = request_sync && !acknowledge;
  assign write_access = apply && request_write;
  assign control_write = write_access && (request_addr == ADDR_CONTROL);
  assign root_write = write_access && (request_addr == ADDR_ROOT);
  assign flush_write = write_access && (request_addr == ADDR_FLUSH);
  assign resume_write = write_access && (request_addr == ADDR_RESUME);
  assign fault_read = apply && !request_write && (request_addr == ADDR_FAULT);
  assign flush_start = root_write || flush_write;

  // Answer the handshake
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else if (apply) begin
      acknowledge <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  // Compute register values after the access
  assign leaf_enable_next = control_write ? request_data[0] : leaf_enable;
  assign pwc_enable_next = control_write ? request_data[1] : pwc_enable;
  assign root_ppn_next = root_write ? request_data[39:0] : root_ppn;
  assign root_valid_next = root_write || root_valid;
  assign flush_pending_next = flush_start || flush_pending;

  // Select the response word
  always_comb begin
    response_next = 64'd0;
    case (request_addr)
      ADDR_CONTROL: begin
        response_next[1:0] = {pwc_enable_next, leaf_enable_next};
      end
      ADDR_ROOT: begin
        response_next[63] = root_valid_next;
        response_next[39:0] = root_ppn_next;
      end
      ADDR_FLUSH: begin
        response_next[0] = flush_pending_next;
      end
      ADDR_FAULT: begin
        response_next = record;
      end
      ADDR_STATUS: begin
        response_next[2:0] = {record_valid, flush_pending, root_valid};
      end
      default: begin
        response_next = 64'd0;
      end
    endcase
  end

  // Hold the response word
  // Leave this register out of reset. It then changes only when an access is applied, and a core reset
  // cannot tear the word while the ring node samples it.
  always_ff @(posedge core_clk) begin
    if (apply) begin
      response_data <= response_next;
    end
  end

  // Update configuration and root
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      leaf_enable <= 1'b1;
      pwc_enable <= 1'b1;
      root_ppn <= '0;
      root_valid <= 1'b0;
    end else begin
      leaf_enable <= leaf_enable_next;
      pwc_enable <= pwc_enable_next;
      root_ppn <= root_ppn_next;
      root_valid <= root_valid_next;
    end
  end

  // Pulse flush after its wake cycle
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      flush_wake <= 1'b0;
      flush <= 1'b0;
    end else begin
      flush_wake <= flush_start;
      flush <= flush_wake;
    end
  end

  // Track flush done
  // A second flush reloads the wait, and old_busy is sampled again only from the sixth cycle after the
  // newest pulse.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      flush_wait <= 3'd0;
    end else if (flush_wake) begin
      flush_wait <= FLUSH_SETTLE_CYCLES;
    end else if (flush_wait != 3'd0) begin
      flush_wait <= flush_wait - 3'd1;
    end
  end

  assign flush_settled = (flush_wait == 3'd0) && !flush_wake && !flush;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      flush_pending <= 1'b0;
    end else if (flush_start) begin
      flush_pending <= 1'b1;
    end else if (flush_settled && !old_busy) begin
      flush_pending <= 1'b0;
    end
  end

  // Pulse resume after its wake cycle
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      resume_wake <= 1'b0;
      resume_valid <= 1'b0;
      resume_abort <= 1'b0;
      resume_slice <= 2'd0;
      resume_walk <= 6'd0;
    end else begin
      resume_wake <= resume_write;
      resume_valid <= resume_wake;
      if (resume_write) begin
        resume_abort <= request_data[8];
        resume_slice <= request_data[7:6];
        resume_walk <= request_data[5:0];
      end
    end
  end

  // Keep the fault record
  ptw_control_fault u_fault (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .fault_valid(fault_valid),
    .fault_walk(fault_walk),
    .fault_vpn(fault_vpn),
    .fault_port(fault_port),
    .fault_tag(fault_tag),
    .fault_level(fault_level),
    .fault_reason(fault_reason),
    .fault_credit(fault_credit),
    .clear(fault_read),
    .record_valid(record_valid),
    .record(record)
  );

endmodule
