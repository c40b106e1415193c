// Step pipeline
module ptw_slice_step
  import ptw_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 flush,
  input  logic [PPN_BITS-1:0]  root_ppn,
  input  logic                 pwc_enable,

  // Allocation
  input  logic                 allocate,
  input  logic [5:0]           allocate_index,
  input  logic [VPN_BITS-1:0]  new_vpn,
  input  logic [3:0]           new_port,
  input  logic [TAG_BITS-1:0]  new_tag,

  // Pick
  input  logic                 pick_valid,
  input  logic [5:0]           pick_index,
  input  logic [2:0]           pick_kind,
  input  logic                 pick_old,
  input  logic [3:0]           pick_slot,
  input  logic [2:0]           pick_word,

  // Page walk cache
  output logic                 lookup_valid,
  output logic [1:0]           lookup_level,
  output logic [VPN_BITS-1:0]  lookup_vpn,
  input  logic                 lookup_hit,
  input  logic [63:0]          lookup_entry,
  output logic                 insert_valid,
  output logic [1:0]           insert_level,
  output logic [VPN_BITS-1:0]  insert_vpn,
  output logic [63:0]          insert_entry,

  // Line buffer
  output logic                 word_read_valid,
  output logic [5:0]           word_read_index,
  output logic [6:0]           word_read_addr,
  input  logic [63:0]          word_read_data,

  // Batching
  output logic [LINE_BITS-1:0] compare_line,
  output logic                 request_valid,
  output logic [5:0]           request_index,
  output logic [LINE_BITS-1:0] request_line,
  output logic [2:0]           request_word,
  output logic                 request_old,
  input  logic                 request_woken,

  // Write-back to the scheduler
  output logic                 step_valid,
  output logic [5:0]           step_index,
  output logic                 step_free,
  output logic                 step_kind_write,
  output logic [2:0]           step_kind,
  output logic                 step_ready,
  output logic                 step_release,

  // Results
  output logic                 new_credit,
  output logic                 done_valid,
  output logic [3:0]           done_port,
  output logic [TAG_BITS-1:0]  done_tag,
  output logic [PPN_BITS-1:0]  done_ppn,
  output logic                 done_size,
  output logic [2:0]           done_perm,
  output logic                 done_fault,
  output logic                 done_old,
  output logic                 leaf_fill_valid,
  output logic [26:0]          leaf_fill_vpn,
  output logic [30:0]          leaf_fill_ppn,
  output logic [2:0]           leaf_fill_perm,
  output logic                 fault_valid,
  output logic [5:0]           fault_walk,
  output logic [VPN_BITS-1:0]  fault_vpn,
  output logic [3:0]           fault_port,
  output logic [TAG_BITS-1:0]  fault_tag,
  output logic [1:0]           fault_level,
  output logic [1:0]           fault_reason,
  output logic                 busy
);

  // Encode the step kinds so that each request class is decoded by one gate
  localparam logic [2:0] KIND_LOOKUP_PD = 3'b000;
  localparam logic [2:0] KIND_LOOKUP_PDPT = 3'b001;
  localparam logic [2:0] KIND_LOOKUP_PML4 = 3'b010;
  localparam logic [2:0] KIND_READ = 3'b100;
  localparam logic [2:0] KIND_ABORT = 3'b101;
  localparam logic [2:0] KIND_REPORT = 3'b110;
  localparam logic [2:0] KIND_PARKED = 3'b111;

  // Table index of a level
  function automatic logic [8:0] index_of(input logic [1:0] level, input logic [VPN_BITS-1:0] vpn);
    case (level)
      LEVEL_PT: return vpn[8:0];
      LEVEL_PD: return vpn[17:9];
      LEVEL_PDPT: return vpn[26:18];
      default: return vpn[35:27];
    endcase
  endfunction

  function automatic logic is_lookup(input logic [2:0] kind);
    return (kind == KIND_LOOKUP_PD) || (kind == KIND_LOOKUP_PDPT) || (kind == KIND_LOOKUP_PML4);
  endfunction

  function automatic logic [1:0] level_of(input logic [2:0] kind);
    case (kind)
      KIND_LOOKUP_PD: return LEVEL_PD;
      KIND_LOOKUP_PDPT: return LEVEL_PDPT;
      default: return LEVEL_PML4;
    endcase
  endfunction

  // Keep the static fields written at allocation and the fields written back by each step
  logic [63:0] static_rdata;
  logic [63:0] step_rdata;
  logic        step_write;
  logic [63:0] step_wdata;

  ptw_regfile #(.DEPTH(64)) u_static_state (
    .clk(clk),
    .read_enable(pick_valid),
    .read_addr(pick_index),
    .read_data(static_rdata),
    .write_enable(allocate),
    .write_addr(allocate_index),
    .write_data({20'd0, new_tag, new_port, new_vpn})
  );

  // Read stage
  logic                r_valid;
  logic [5:0]          r_index;
  logic [2:0]          r_kind;
  logic                r_old;
  logic [3:0]          r_slot;
  logic [2:0]          r_word;
  logic                r_state_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    r_index <= pick_index;
    r_kind <= pick_kind;
    r_old <= pick_old || flush;
    r_slot <= pick_slot;
    r_word <= pick_word;
  end

  assign lookup_valid = r_valid && is_lookup(r_kind) && pwc_enable;
  assign lookup_level = level_of(r_kind);
  assign lookup_vpn = static_rdata[35:0];

  assign word_read_valid = r_valid && (r_kind == KIND_READ);
  assign word_read_index = r_index;
  assign word_read_addr = {r_slot, r_word};

  assign r_state_read = r_valid && ((r_kind == KIND_READ) || (r_kind == KIND_REPORT));

  ptw_regfile #(.DEPTH(64)) u_step_state (
    .clk(clk),
    .read_enable(r_state_read),
    .read_addr(r_index),
    .read_data(step_rdata),
    .write_enable(step_write),
    .write_addr(step_index),
    .write_data(step_wdata)
  );

  // Entry stage
  logic                e_valid;
  logic [5:0]          e_index;
  logic [2:0]          e_kind;
  logic                e_old;
  logic                e_looked;
  logic [VPN_BITS-1:0] e_vpn;
  logic [3:0]          e_port;
  logic [TAG_BITS-1:0] e_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e_valid <= 1'b0;
    end else begin
      e_valid <= r_valid;
    end
  end

  always_ff @(posedge clk) begin
    e_index <= r_index;
    e_kind <= r_kind;
    e_old <= r_old || flush;
    e_looked <= lookup_valid;
    e_vpn <= static_rdata[35:0];
    e_port <= static_rdata[39:36];
    e_tag <= static_rdata[43:40];
  end

  // Check stage
  logic                c_valid;
  logic [5:0]          c_index;
  logic [2:0]          c_kind;
  logic                c_old;
  logic                c_looked;
  logic                c_hit;
  logic [63:0]         c_entry;
  logic [1:0]          c_level;
  logic [2:0]          c_perms;
  logic [1:0]          c_reason;
  logic [VPN_BITS-1:0] c_vpn;
  logic [3:0]          c_port;
  logic [TAG_BITS-1:0] c_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= e_valid;
    end
  end

  always_ff @(posedge clk) begin
    c_index <= e_index;
    c_kind <= e_kind;
    c_old <= e_old || flush;
    c_looked <= e_looked;
    c_hit <= lookup_hit;
    c_entry <= (e_kind == KIND_READ) ? word_read_data : lookup_entry;
    c_level <= step_rdata[1:0];
    c_perms <= step_rdata[4:2];
    c_reason <= step_rdata[6:5];
    c_vpn <= e_vpn;
    c_port <= e_port;
    c_tag <= e_tag;
  end

  // Check the entry
  logic                c_is_lookup;
  logic                c_is_read;
  logic                present;
  logic                page_size;
  logic [2:0]          combined;
  logic                read_fault;
  logic [1:0]          read_reason;
  logic                read_leaf;
  logic                read_next;
  logic                lookup_continue;
  logic                lookup_root;
  logic                need_memory;
  logic [1:0]          next_level;
  logic [PPN_BITS-1:0] next_table;
  logic [2:0]          next_perms;
  logic [8:0]          next_index;
  logic [PPN_BITS-1:0] leaf_ppn;

  assign c_is_lookup = is_lookup(c_kind);
  assign c_is_read = (c_kind == KIND_READ);
  assign present = c_entry[0];
  assign page_size = c_entry[7];
  assign combined = {c_perms[2] || c_entry[63], c_perms[1] && c_entry[2], c_perms[0] && c_entry[1]};

  always_comb begin
    read_fault = 1'b1;
    read_reason = FAULT_RESERVED;
    if (!present) begin
      read_reason = FAULT_NOT_PRESENT;
    end else if ((c_level == LEVEL_PML4) && page_size) begin
      read_reason = FAULT_RESERVED;
    end else if ((c_level == LEVEL_PDPT) && page_size) begin
      read_reason = FAULT_HUGE_PAGE;
    end else if ((c_level == LEVEL_PD) && page_size && (c_entry[20:13] != 8'd0)) begin
      read_reason = FAULT_RESERVED;
    end else begin
      read_fault = 1'b0;
    end
  end

  assign read_leaf = !read_fault && ((c_level == LEVEL_PT) || ((c_level == LEVEL_PD) && page_size));
  assign read_next = !read_fault && !read_leaf;
  assign lookup_continue = c_is_lookup && c_looked && !c_hit && (c_kind != KIND_LOOKUP_PML4);
  assign lookup_root = c_is_lookup && !c_hit && !lookup_continue;
  assign need_memory = (c_is_lookup && !lookup_continue) || (c_is_read && read_next);

  always_comb begin
    if (lookup_root) begin
      next_level = LEVEL_PML4;
      next_table = root_ppn;
      next_perms = 3'b011;
    end else if (c_is_lookup) begin
      next_level = level_of(c_kind) - 2'd1;
      next_table = c_entry[51:12];
      next_perms = {c_entry[63], c_entry[2], c_entry[1]};
    end else begin
      next_level = c_level - 2'd1;
      next_table = c_entry[51:12];
      next_perms = combined;
    end
  end

  assign next_index = index_of(next_level, c_vpn);
  assign compare_line = {next_table, next_index[8:3]};
  assign leaf_ppn = (c_level == LEVEL_PD) ? {c_entry[51:21], 9'd0} : c_entry[51:12];

  // Decide stage
  logic                d_valid;
  logic [5:0]          d_index;
  logic                d_old;
  logic                d_need_memory;
  logic                d_continue;
  logic [2:0]          d_next_kind;
  logic                d_complete;
  logic                d_fault;
  logic                d_report;
  logic                d_abort;
  logic                d_release;
  logic                d_insert;
  logic [LINE_BITS-1:0] d_line;
  logic [2:0]          d_word;
  logic [1:0]          d_level;
  logic [2:0]          d_perms;
  logic [1:0]          d_reason;
  logic [1:0]          d_entry_level;
  logic [PPN_BITS-1:0] d_ppn;
  logic                d_size;
  logic [VPN_BITS-1:0] d_vpn;
  logic [3:0]          d_port;
  logic [TAG_BITS-1:0] d_tag;
  logic                d_old_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= c_valid;
    end
  end

  always_ff @(posedge clk) begin
    d_index <= c_index;
    d_old <= c_old || flush;
    d_need_memory <= need_memory;
    d_continue <= lookup_continue;
    d_next_kind <= c_kind + 3'd1;
    d_complete <= c_is_read && read_leaf;
    d_fault <= c_is_read && read_fault;
    d_report <= (c_kind == KIND_REPORT);
    d_abort <= (c_kind == KIND_ABORT);
    d_release <= c_is_read && !read_leaf;
    d_insert <= c_is_read && read_next;
    d_line <= compare_line;
    d_word <= next_index[2:0];
    d_level <= c_is_read && read_fault ? c_level : next_level;
    d_perms <= next_perms;
    d_reason <= (c_kind == KIND_REPORT) ? c_reason : read_reason;
    d_entry_level <= c_level;
    d_ppn <= leaf_ppn;
    d_size <= (c_level == LEVEL_PD);
    d_vpn <= c_vpn;
    d_port <= c_port;
    d_tag <= c_tag;
  end

  // Request a line
  assign request_valid = d_valid && d_need_memory;
  assign request_index = d_index;
  assign request_line = d_line;
  assign request_word = d_word;
  assign request_old = d_old;

  // A flush seen in this cycle makes the results old, since the old bits change only at its end.
  assign d_old_now = d_old || flush;

  // Write back the step fields
  assign step_write = d_valid && (d_need_memory || d_fault);
  assign step_wdata = {57'd0, d_reason, d_perms, d_level};

  // Update the scheduler
  assign step_valid = d_valid;
  assign step_index = d_index;
  assign step_free = d_complete || d_abort;
  assign step_kind_write = d_need_memory || d_continue || d_fault || d_report;
  assign step_release = d_valid && d_release;

  always_comb begin
    if (d_need_memory) begin
      step_kind = KIND_READ;
      step_ready = request_woken;
    end else if (d_continue) begin
      step_kind = d_next_kind;
      step_ready = 1'b1;
    end else if (d_fault) begin
      step_kind = KIND_REPORT;
      step_ready = 1'b1;
    end else begin
      step_kind = KIND_PARKED;
      step_ready = 1'b0;
    end
  end

  // Insert upper-level entries into the page walk cache
  assign insert_valid = d_valid && d_insert && !d_old_now && pwc_enable;
  assign insert_level = d_entry_level;
  assign insert_vpn = d_vpn;
  assign insert_entry = {d_perms[2], 11'd0, d_line[LINE_BITS-1:6], 9'd0, d_perms[1:0], 1'b1};

  // Register results
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      new_credit <= 1'b0;
      done_valid <= 1'b0;
      leaf_fill_valid <= 1'b0;
      fault_valid <= 1'b0;
    end else begin
      new_credit <= d_valid && (d_complete || d_abort);
      done_valid <= d_valid && (d_complete || d_abort);
      leaf_fill_valid <= d_valid && d_complete && d_size && !d_old_now;
      fault_valid <= d_valid && d_report;
    end
  end

  always_ff @(posedge clk) begin
    if (d_valid && (d_complete || d_abort)) begin
      done_port <= d_port;
      done_tag <= d_tag;
      done_ppn <= d_abort ? '0 : d_ppn;
      done_size <= d_complete && d_size;
      done_perm <= d_abort ? 3'd0 : d_perms;
      done_fault <= d_abort;
      done_old <= d_old_now;
    end
  end

  always_ff @(posedge clk) begin
    if (d_valid && d_complete && d_size) begin
      leaf_fill_vpn <= d_vpn[35:9];
      leaf_fill_ppn <= d_ppn[39:9];
      leaf_fill_perm <= d_perms;
    end
  end

  always_ff @(posedge clk) begin
    if (d_valid && d_report) begin
      fault_walk <= d_index;
      fault_vpn <= d_vpn;
      fault_port <= d_port;
      fault_tag <= d_tag;
      fault_level <= d_entry_level;
      fault_reason <= d_reason;
    end
  end

  assign busy = r_valid || e_valid || c_valid || d_valid || new_credit || done_valid || leaf_fill_valid || fault_valid;

endmodule
