// Walker slice
module ptw_slice
  import ptw_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    test_mode,
  input  logic                    scan_en,
  input  logic [SLICE_CHAINS-1:0] scan_in,
  output logic [SLICE_CHAINS-1:0] scan_out,

  input  logic                    wake,
  input  logic [PPN_BITS-1:0]     root_ppn,
  input  logic                    pwc_enable,

  input  logic                    new_valid,
  input  logic [VPN_BITS-1:0]     new_vpn,
  input  logic [3:0]              new_port,
  input  logic [TAG_BITS-1:0]     new_tag,
  output logic                    new_credit,

  output logic                    rd_valid,
  output logic [LINE_BITS-1:0]    rd_line,
  output logic [5:0]              rd_walk,
  input  logic                    rd_credit,

  input  logic                    line_valid,
  input  logic [5:0]              line_walk,
  input  logic [511:0]            line_data,
  output logic                    line_credit,

  output logic                    done_valid,
  output logic [3:0]              done_port,
  output logic [TAG_BITS-1:0]     done_tag,
  output logic [PPN_BITS-1:0]     done_ppn,
  output logic                    done_size,
  output logic [2:0]              done_perm,
  output logic                    done_fault,
  output logic                    done_old,
  input  logic                    done_credit,

  output logic                    leaf_fill_valid,
  output logic [26:0]             leaf_fill_vpn,
  output logic [30:0]             leaf_fill_ppn,
  output logic [2:0]              leaf_fill_perm,

  output logic                    fault_valid,
  output logic [5:0]              fault_walk,
  output logic [VPN_BITS-1:0]     fault_vpn,
  output logic [3:0]              fault_port,
  output logic [TAG_BITS-1:0]     fault_tag,
  output logic [1:0]              fault_level,
  output logic [1:0]              fault_reason,
  input  logic                    fault_credit,

  input  logic                    flush,
  input  logic                    resume_valid,
  input  logic [5:0]              resume_walk,
  input  logic                    resume_abort,
  output logic                    old_live
);

  // Chains are stitched after synthesis
  assign scan_out = '0;

  // Register reset and wake on the free-running clock
  logic rst_n;
  logic wake_q;

  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      wake_q <= 1'b0;
    end else begin
      wake_q <= wake;
    end
  end

  // Gate the slice clock
  logic clk;
  logic root_enable;
  logic live_any;
  logic inputs_valid;
  logic credit_busy;
  logic unit_busy;
  logic step_busy;
  logic batch_busy;
  logic buffer_busy;
  logic cache_busy;
  logic credit_owed;

  ptw_clock_gate u_root_gate (
    .clk(core_clk),
    .enable(root_enable),
    .scan_en(scan_en),
    .gated_clk(clk)
  );

  // Register inputs
  logic                new_valid_q;
  logic [VPN_BITS-1:0] new_vpn_q;
  logic [3:0]          new_port_q;
  logic [TAG_BITS-1:0] new_tag_q;
  logic                line_valid_q;
  logic [5:0]          line_walk_q;
  logic                rd_credit_q;
  logic                done_credit_q;
  logic                fault_credit_q;
  logic                flush_q;
  logic                resume_valid_q;
  logic [5:0]          resume_walk_q;
  logic                resume_abort_q;
  logic [PPN_BITS-1:0] root_ppn_q;
  logic                pwc_enable_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      new_valid_q <= 1'b0;
      line_valid_q <= 1'b0;
      rd_credit_q <= 1'b0;
      done_credit_q <= 1'b0;
      fault_credit_q <= 1'b0;
      flush_q <= 1'b0;
      resume_valid_q <= 1'b0;
      pwc_enable_q <= 1'b0;
    end else begin
      new_valid_q <= new_valid;
      line_valid_q <= line_valid;
      rd_credit_q <= rd_credit;
      done_credit_q <= done_credit;
      fault_credit_q <= fault_credit;
      flush_q <= flush;
      resume_valid_q <= resume_valid;
      pwc_enable_q <= pwc_enable;
    end
  end

  always_ff @(posedge clk) begin
    new_vpn_q <= new_vpn;
    new_port_q <= new_port;
    new_tag_q <= new_tag;
    line_walk_q <= line_walk;
    resume_walk_q <= resume_walk;
    resume_abort_q <= resume_abort;
    root_ppn_q <= root_ppn;
  end

  assign inputs_valid = new_valid_q || line_valid_q || flush_q || resume_valid_q;
  assign credit_busy = rd_credit_q || done_credit_q || fault_credit_q || credit_owed;
  assign unit_busy = step_busy || batch_busy || buffer_busy || cache_busy;

  // Keep the clock running while a credit is owed, because the top returns credits without raising wake
  assign root_enable = !rst_n || wake_q || live_any || inputs_valid || credit_busy || unit_busy || old_live;

  // Connect the units
  logic                 free_valid;
  logic [5:0]           free_index;
  logic                 allocate;
  logic [WALKS-1:0]     wake_walks;
  logic [WALKS-1:0]     old_walks;
  logic                 old_any;

  logic                 pick_valid;
  logic [5:0]           pick_index;
  logic [WALKS-1:0]     pick_onehot;
  logic [2:0]           pick_kind;
  logic                 pick_old;
  logic [3:0]           pick_slot;
  logic [2:0]           pick_word;

  logic                 step_valid;
  logic [5:0]           step_index;
  logic                 step_free;
  logic                 step_kind_write;
  logic [2:0]           step_kind;
  logic                 step_ready;
  logic                 step_release;

  logic                 lookup_valid;
  logic [1:0]           lookup_level;
  logic [VPN_BITS-1:0]  lookup_vpn;
  logic                 lookup_hit;
  logic [63:0]          lookup_entry;
  logic                 lookup_block;
  logic                 insert_valid;
  logic [1:0]           insert_level;
  logic [VPN_BITS-1:0]  insert_vpn;
  logic [63:0]          insert_entry;

  logic                 word_read_valid;
  logic [5:0]           word_read_index;
  logic [6:0]           word_read_addr;
  logic [63:0]          word_read_data;

  logic [LINE_BITS-1:0] compare_line;
  logic                 request_valid;
  logic [5:0]           request_index;
  logic [LINE_BITS-1:0] request_line;
  logic [2:0]           request_word;
  logic                 request_old;
  logic                 request_woken;
  logic                 add_valid;
  logic [2:0]           add_word;

  logic [3:0]           accept_slot;
  logic [7:0]           member_words;
  logic                 write_valid;
  logic [2:0]           write_word;
  logic [3:0]           write_slot;
  logic [7:0]           written_words;
  logic                 staging_valid;
  logic [3:0]           staging_slot;
  logic [3:0]           scan_slot;
  logic                 scan_busy;

  assign allocate = new_valid_q && free_valid;

  ptw_slice_scheduler u_scheduler (
    .clk(clk),
    .rst_n(rst_n),
    .allocate(allocate),
    .free_valid(free_valid),
    .free_index(free_index),
    .flush(flush_q),
    .resume_valid(resume_valid_q),
    .resume_walk(resume_walk_q),
    .resume_abort(resume_abort_q),
    .wake(wake_walks),
    .step_valid(step_valid),
    .step_index(step_index),
    .step_free(step_free),
    .step_kind_write(step_kind_write),
    .step_kind(step_kind),
    .step_ready(step_ready),
    .step_release(step_release),
    .done_credit(done_credit_q),
    .fault_credit(fault_credit_q),
    .lookup_block(lookup_block),
    .pick_valid(pick_valid),
    .pick_index(pick_index),
    .pick_onehot(pick_onehot),
    .pick_kind(pick_kind),
    .pick_old(pick_old),
    .old(old_walks),
    .live_any(live_any),
    .old_any(old_any),
    .credit_owed(credit_owed)
  );

  ptw_slice_step u_step (
    .clk(clk),
    .rst_n(rst_n),
    .flush(flush_q),
    .root_ppn(root_ppn_q),
    .pwc_enable(pwc_enable_q),
    .allocate(allocate),
    .allocate_index(free_index),
    .new_vpn(new_vpn_q),
    .new_port(new_port_q),
    .new_tag(new_tag_q),
    .pick_valid(pick_valid),
    .pick_index(pick_index),
    .pick_kind(pick_kind),
    .pick_old(pick_old),
    .pick_slot(pick_slot),
    .pick_word(pick_word),
    .lookup_valid(lookup_valid),
    .lookup_level(lookup_level),
    .lookup_vpn(lookup_vpn),
    .lookup_hit(lookup_hit),
    .lookup_entry(lookup_entry),
    .insert_valid(insert_valid),
    .insert_level(insert_level),
    .insert_vpn(insert_vpn),
    .insert_entry(insert_entry),
    .word_read_valid(word_read_valid),
    .word_read_index(word_read_index),
    .word_read_addr(word_read_addr),
    .word_read_data(word_read_data),
    .compare_line(compare_line),
    .request_valid(request_valid),
    .request_index(request_index),
    .request_line(request_line),
    .request_word(request_word),
    .request_old(request_old),
    .request_woken(request_woken),
    .step_valid(step_valid),
    .step_index(step_index),
    .step_free(step_free),
    .step_kind_write(step_kind_write),
    .step_kind(step_kind),
    .step_ready(step_ready),
    .step_release(step_release),
    .new_credit(new_credit),
    .done_valid(done_valid),
    .done_port(done_port),
    .done_tag(done_tag),
    .done_ppn(done_ppn),
    .done_size(done_size),
    .done_perm(done_perm),
    .done_fault(done_fault),
    .done_old(done_old),
    .leaf_fill_valid(leaf_fill_valid),
    .leaf_fill_vpn(leaf_fill_vpn),
    .leaf_fill_ppn(leaf_fill_ppn),
    .leaf_fill_perm(leaf_fill_perm),
    .fault_valid(fault_valid),
    .fault_walk(fault_walk),
    .fault_vpn(fault_vpn),
    .fault_port(fault_port),
    .fault_tag(fault_tag),
    .fault_level(fault_level),
    .fault_reason(fault_reason),
    .busy(step_busy)
  );

  ptw_slice_batch u_batch (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .pick_onehot(pick_onehot),
    .pick_slot(pick_slot),
    .pick_word(pick_word),
    .read_valid(word_read_valid),
    .read_index(word_read_index),
    .compare_line(compare_line),
    .request_valid(request_valid),
    .request_index(request_index),
    .request_line(request_line),
    .request_word(request_word),
    .request_old(request_old),
    .old(old_walks),
    .request_woken(request_woken),
    .add_valid(add_valid),
    .add_word(add_word),
    .accept(line_valid_q),
    .accept_walk(line_walk_q),
    .accept_slot(accept_slot),
    .member_words(member_words),
    .write_valid(write_valid),
    .write_word(write_word),
    .write_slot(write_slot),
    .written_words(written_words),
    .staging_valid(staging_valid),
    .staging_slot(staging_slot),
    .wake(wake_walks),
    .scan_slot(scan_slot),
    .scan_busy(scan_busy),
    .rd_credit(rd_credit_q),
    .rd_valid(rd_valid),
    .rd_line(rd_line),
    .rd_walk(rd_walk),
    .busy(batch_busy)
  );

  ptw_slice_line_buffer u_line_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .wake(wake_q),
    .accept(line_valid_q),
    .line_data(line_data),
    .accept_slot(accept_slot),
    .line_credit(line_credit),
    .member_words(member_words),
    .add_valid(add_valid),
    .add_word(add_word),
    .write_valid(write_valid),
    .write_word(write_word),
    .write_slot(write_slot),
    .written_words(written_words),
    .staging_valid(staging_valid),
    .staging_slot(staging_slot),
    .scan_slot(scan_slot),
    .scan_busy(scan_busy),
    .read_enable(word_read_valid),
    .read_addr(word_read_addr),
    .read_data(word_read_data),
    .busy(buffer_busy)
  );

  ptw_slice_walk_cache u_walk_cache (
    .clk(clk),
    .rst_n(rst_n),
    .flush(flush_q),
    .lookup_valid(lookup_valid),
    .lookup_level(lookup_level),
    .lookup_vpn(lookup_vpn),
    .hit(lookup_hit),
    .hit_entry(lookup_entry),
    .insert_valid(insert_valid),
    .insert_level(insert_level),
    .insert_vpn(insert_vpn),
    .insert_entry(insert_entry),
    .lookup_block(lookup_block),
    .busy(cache_busy)
  );

  // Report old walks that still hold a flush
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      old_live <= 1'b0;
    end else begin
      old_live <= old_any || (done_valid && done_old);
    end
  end

endmodule
