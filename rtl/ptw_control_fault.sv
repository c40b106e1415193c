// Fault record
module ptw_control_fault (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic [3:0]   fault_valid,
  input  logic [23:0]  fault_walk,
  input  logic [143:0] fault_vpn,
  input  logic [15:0]  fault_port,
  input  logic [15:0]  fault_tag,
  input  logic [7:0]   fault_level,
  input  logic [7:0]   fault_reason,
  output logic [3:0]   fault_credit,
  input  logic         clear,
  output logic         record_valid,
  output logic [63:0]  record
);

  localparam int SLICES = 4;
  localparam int ENTRY_BITS = 54;

  logic [SLICES-1:0]     holding_valid;
  logic [ENTRY_BITS-1:0] holding [SLICES];
  logic [1:0]            last_slice;
  logic [1:0]            pick_slice;
  logic [1:0]            candidate;
  logic                  pick_found;
  logic                  record_load;
  logic [SLICES-1:0]     move;
  logic [1:0]            record_slice;
  logic [ENTRY_BITS-1:0] record_entry;
  logic [1:0]            record_reason;
  logic [1:0]            record_level;
  logic [5:0]            record_walk;
  logic [3:0]            record_port;
  logic [3:0]            record_tag;
  logic [35:0]           record_vpn;

  // Fill the holding registers
  // A slice sends only while it holds its single credit, which returns when the holding register moves to
  // the record. A holding register is therefore empty whenever its slice sends.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      holding_valid <= '0;
    end else begin
      holding_valid <= (holding_valid & ~move) | fault_valid;
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_holding
    always_ff @(posedge core_clk) begin
      if (fault_valid[s]) begin
        holding[s] <= {fault_reason[2*s +: 2], fault_level[2*s +: 2], fault_walk[6*s +: 6], fault_port[4*s +: 4], fault_tag[4*s +: 4], fault_vpn[36*s +: 36]};
      end
    end
  end

  // Pick the next slice round robin
  always_comb begin
    pick_found = 1'b0;
    pick_slice = last_slice;
    candidate = last_slice;
    for (int offset = 1; offset <= SLICES; offset++) begin
      candidate = last_slice + 2'(offset);
      if (!pick_found && holding_valid[candidate]) begin
        pick_found = 1'b1;
        pick_slice = candidate;
      end
    end
  end

  assign record_load = !record_valid && pick_found;

  always_comb begin
    move = '0;
    move[pick_slice] = record_load;
  end

  // Move one holding register into the record
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
      last_slice <= 2'd3;
      fault_credit <= '0;
    end else begin
      fault_credit <= move;
      if (record_load) begin
        record_valid <= 1'b1;
        last_slice <= pick_slice;
      end else if (clear) begin
        record_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (record_load) begin
      record_slice <= pick_slice;
      record_entry <= holding[pick_slice];
    end
  end

  // Format the FAULT register
  assign {record_reason, record_level, record_walk, record_port, record_tag, record_vpn} = record_entry;

  always_comb begin
    record = 64'd0;
    if (record_valid) begin
      record[63] = 1'b1;
      record[62:61] = record_reason;
      record[60:59] = record_level;
      record[57:56] = record_slice;
      record[55:50] = record_walk;
      record[49:46] = record_port;
      record[45:42] = record_tag;
      record[35:0] = record_vpn;
    end
  end

endmodule
