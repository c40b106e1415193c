// L2 read port model
module ptw_tb_l2 (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         l2_req_valid,
  output logic         l2_req_ready,
  input  logic [45:0]  l2_req_line,
  input  logic [7:0]   l2_req_id,
  output logic         l2_rsp_valid,
  input  logic         l2_rsp_ready,
  output logic [7:0]   l2_rsp_id,
  output logic [511:0] l2_rsp_data
);

  import ptw_pkg::*;
  import ptw_ref_model::*;
  import ptw_tb_env::*;

  typedef struct {
    longint       taken;
    longint       due;
    logic [7:0]   id;
    logic [45:0]  line;
    logic [511:0] data;
    bit           held;
  } read_t;

  read_t reads [$];
  bit presenting = 1'b0;
  bit id_open [256] = '{default: 0};
  bit hold_line [logic [45:0]];
  longint seen_line [logic [45:0]];
  logic [7:0] seen_id [logic [45:0]];
  longint returned_line [logic [45:0]];
  int read_count [logic [45:0]];
  int slice_read_count [logic [47:0]];
  int ready_percent = 100;
  // Functional tests may shorten the latency, since only the throughput case needs the full round trip
  int latency = L2_LATENCY;
  // The power workloads hold the response bus between responses, as an L2 would; the other tests drive random
  // data there, so that a walker that reads it without l2_rsp_valid fails
  bit quiet_gaps = 1'b0;
  longint cycle = 0;
  longint slice_reads [4] = '{default: 0};
  longint reads_total = 0;
  bit last_valid = 1'b0;
  bit last_ready = 1'b0;
  logic [45:0] last_line = '0;
  logic [7:0] last_id = '0;

  initial begin
    l2_req_ready = 1'b0;
    l2_rsp_valid = 1'b0;
    l2_rsp_id = '0;
    l2_rsp_data = '0;
  end

  // Present the oldest due return, and hold it until it is taken
  always @(negedge core_clk) begin
    if (!core_rst_n) begin
      l2_req_ready = 1'b0;
      l2_rsp_valid = 1'b0;
      presenting = 1'b0;
    end else begin
      l2_req_ready = random_chance(ready_percent);
      if (!presenting) begin
        for (int i = 0; i < reads.size(); i++) begin
          if (!presenting && !reads[i].held && reads[i].due <= cycle + 1) begin
            read_t chosen;
            chosen = reads[i];
            reads.delete(i);
            reads.push_front(chosen);
            presenting = 1'b1;
          end
        end
      end
      l2_rsp_valid = presenting;
      if (presenting) begin
        l2_rsp_id = reads[0].id;
        l2_rsp_data = reads[0].data;
      end else if (!quiet_gaps) begin
        l2_rsp_id = random_word();
        l2_rsp_data = {8{random_word()}};
      end
    end
  end

  // Take reads and returns
  always @(posedge core_clk) begin
    cycle = cycle + 1;
    if (!core_rst_n) begin
      // The L2 is reset with the walker, so its reads are dropped
      reads.delete();
      presenting = 1'b0;
      for (int i = 0; i < 256; i++) begin
        id_open[i] = 1'b0;
      end
      last_valid = 1'b0;
    end else begin
      if (l2_rsp_valid && l2_rsp_ready && presenting) begin
        if (!returned_line.exists(reads[0].line)) begin
          returned_line[reads[0].line] = cycle;
        end
        line_reads[reads[0].line].push_back('{reads[0].taken, cycle});
        id_open[reads[0].id] = 1'b0;
        void'(reads.pop_front());
        presenting = 1'b0;
      end

      // Hold the request until it is taken
      if (last_valid && !last_ready && (!l2_req_valid || l2_req_line != last_line || l2_req_id != last_id)) begin
        report_error($sformatf("l2_req changed before it was taken: line %h id %h, now valid %0d line %h id %h",
                               last_line, last_id, l2_req_valid, l2_req_line, l2_req_id));
      end
      last_valid = l2_req_valid;
      last_ready = l2_req_ready;
      last_line = l2_req_line;
      last_id = l2_req_id;

      if (l2_req_valid && l2_req_ready) begin
        take_read();
      end
    end
  end

  function automatic void take_read();
    read_t read;
    if (id_open[l2_req_id]) begin
      report_error($sformatf("l2_req id %h reused while its read is open", l2_req_id));
    end
    if (!tables.is_table(l2_req_line[45:6])) begin
      report_error($sformatf("l2_req line %h is not in a page table", l2_req_line));
    end
    read.taken = cycle;
    read.due = cycle + latency;
    read.id = l2_req_id;
    read.line = l2_req_line;
    read.data = reference.live().read_line(l2_req_line);
    read.held = hold_line.exists(l2_req_line);
    reads.push_back(read);
    id_open[l2_req_id] = 1'b1;
    seen_line[l2_req_line] = cycle;
    seen_id[l2_req_line] = l2_req_id;
    if (read_count.exists(l2_req_line)) begin
      read_count[l2_req_line] = read_count[l2_req_line] + 1;
    end else begin
      read_count[l2_req_line] = 1;
    end
    if (slice_read_count.exists({l2_req_id[7:6], l2_req_line})) begin
      slice_read_count[{l2_req_id[7:6], l2_req_line}] = slice_read_count[{l2_req_id[7:6], l2_req_line}] + 1;
    end else begin
      slice_read_count[{l2_req_id[7:6], l2_req_line}] = 1;
    end
    slice_reads[l2_req_id[7:6]] = slice_reads[l2_req_id[7:6]] + 1;
    reads_total = reads_total + 1;
  endfunction

  // Hold the next read of a line until it is released
  function automatic void hold(logic [45:0] line);
    hold_line[line] = 1'b1;
    if (seen_line.exists(line)) begin
      seen_line.delete(line);
    end
    if (returned_line.exists(line)) begin
      returned_line.delete(line);
    end
  endfunction

  function automatic void release_line(logic [45:0] line);
    if (hold_line.exists(line)) begin
      hold_line.delete(line);
    end
    foreach (reads[i]) begin
      if (reads[i].line == line) begin
        reads[i].held = 1'b0;
      end
    end
  endfunction

  function automatic int reads_of(logic [45:0] line);
    return read_count.exists(line) ? read_count[line] : 0;
  endfunction

  function automatic int reads_by(int slice, logic [45:0] line);
    return slice_read_count.exists({slice[1:0], line}) ? slice_read_count[{slice[1:0], line}] : 0;
  endfunction

  function automatic bit was_read(logic [45:0] line);
    return seen_line.exists(line);
  endfunction

  // Give the edge that took the first return of a line since its hold
  function automatic longint returned_at(logic [45:0] line);
    return returned_line.exists(line) ? returned_line[line] : -1;
  endfunction

  function automatic int open_reads();
    return reads.size();
  endfunction

endmodule
