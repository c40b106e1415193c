// Walker top-level testbench
module ptw_tb;

  import ptw_pkg::*;
  import ptw_ref_model::*;
  import ptw_tb_env::*;

  localparam real RING_PERIOD_NS = 10.0;
  localparam longint WATCHDOG_CYCLES = 80000;

  // Traffic patterns
  localparam int PATTERN_BURSTS = 1;
  localparam int PATTERN_SLICE = 2;
  localparam int PATTERN_STREAM = 3;
  localparam int PATTERN_RANDOM = 4;
  localparam int PATTERN_LEAF = 5;
  localparam int PATTERN_LINES = 6;

  // Clocks and resets
  logic core_clk;
  logic ring_clk;
  logic core_rst_n;
  logic ring_rst_n;
  logic test_mode = 1'b0;
  real period_ns;
  int seed;

  // Walker ports
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [15:0] miss_valid;
  logic [15:0] miss_ready;
  logic [575:0] miss_vpn;
  logic [63:0] miss_tag;
  logic [15:0] fill_valid;
  logic [63:0] fill_tag;
  logic [639:0] fill_ppn;
  logic [15:0] fill_size;
  logic [47:0] fill_perm;
  logic [15:0] fill_fault;
  logic l2_req_valid;
  logic l2_req_ready;
  logic [45:0] l2_req_line;
  logic [7:0] l2_req_id;
  logic l2_rsp_valid;
  logic l2_rsp_ready;
  logic [7:0] l2_rsp_id;
  logic [511:0] l2_rsp_data;
  logic [543:0] pass_in;
  logic [543:0] pass_out;
  logic ring_in_valid;
  logic [15:0] ring_in_data;
  logic ring_out_valid;
  logic [15:0] ring_out_data;

  // Traffic state
  int port_pattern [16] = '{default: 0};
  bit feeding [16] = '{default: 0};
  int burst_left [16] = '{default: 0};
  logic [35:0] burst_next [16] = '{default: 0};
  int target_slice = 0;
  int avoided_slice = -1;
  logic [35:0] small_regions [$];
  logic [39:0] small_tables [$];
  logic [35:0] large_pages [$];
  logic [35:0] stream_base;
  int stream_offset [16] = '{default: 0};
  logic [39:0] root = '0;
  int core_release_edges = 0;
  longint in_flight_sum = 0;
  longint beyond_walks_sum = 0;
  longint short_walks_sum = 0;
  longint held_sum = 0;
  logic [35:0] join_pool [4][$];
  logic [35:0] waiting_vpns [4][$];
  logic [45:0] waiting_lines [4][$];
  logic [35:0] added_vpns [4][$];


  assign scan_in = '0;

  ptw_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .test_mode(test_mode),
    .scan_en(1'b0),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .miss_valid(miss_valid),
    .miss_ready(miss_ready),
    .miss_vpn(miss_vpn),
    .miss_tag(miss_tag),
    .fill_valid(fill_valid),
    .fill_tag(fill_tag),
    .fill_ppn(fill_ppn),
    .fill_size(fill_size),
    .fill_perm(fill_perm),
    .fill_fault(fill_fault),
    .l2_req_valid(l2_req_valid),
    .l2_req_ready(l2_req_ready),
    .l2_req_line(l2_req_line),
    .l2_req_id(l2_req_id),
    .l2_rsp_valid(l2_rsp_valid),
    .l2_rsp_ready(l2_rsp_ready),
    .l2_rsp_id(l2_rsp_id),
    .l2_rsp_data(l2_rsp_data),
    .pass_in(pass_in),
    .pass_out(pass_out),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  ptw_tb_ports u_ports (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .miss_valid(miss_valid),
    .miss_ready(miss_ready),
    .miss_vpn(miss_vpn),
    .miss_tag(miss_tag),
    .fill_valid(fill_valid),
    .fill_tag(fill_tag),
    .fill_ppn(fill_ppn),
    .fill_size(fill_size),
    .fill_perm(fill_perm),
    .fill_fault(fill_fault)
  );

  ptw_tb_l2 u_l2 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .l2_req_valid(l2_req_valid),
    .l2_req_ready(l2_req_ready),
    .l2_req_line(l2_req_line),
    .l2_req_id(l2_req_id),
    .l2_rsp_valid(l2_rsp_valid),
    .l2_rsp_ready(l2_rsp_ready),
    .l2_rsp_id(l2_rsp_id),
    .l2_rsp_data(l2_rsp_data)
  );

  ptw_tb_ring u_ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  ptw_tb_pass u_pass (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .pass_in(pass_in),
    .pass_out(pass_out)
  );

  // Generate core_clk from +period_ns
  initial begin
    real high_ns;
    core_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.111;
    end
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns);
      core_clk = 1'b1;
      #(high_ns);
      core_clk = 1'b0;
    end
  end

  // Generate ring_clk with its own phase
  initial begin
    ring_clk = 1'b0;
    #3.7;
    forever begin
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
    end
  end

  // Count cycles and stop a run that hangs
  always @(posedge core_clk) begin
    core_cycle = core_cycle + 1;
    if (core_cycle > WATCHDOG_CYCLES) begin
      $display("ERROR [%0d] watchdog: %s did not finish", core_cycle, test_name);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Take no miss or return while the core logic is in reset. With test_mode at 1 there is no synchronizer, so the
  // reset ends with the port.
  always @(posedge core_clk) begin
    bit resetting;
    resetting = 1'b0;
    if (!core_rst_n) begin
      core_release_edges = 0;
      resetting = 1'b1;
    end else if (core_release_edges < 2 && !test_mode) begin
      core_release_edges = core_release_edges + 1;
      resetting = 1'b1;
    end
    if (resetting && core_cycle > 2 && (miss_ready != 16'd0 || l2_rsp_ready)) begin
      report_error($sformatf("miss_ready %h l2_rsp_ready %0d while the core is in reset", miss_ready, l2_rsp_ready));
    end
  end

  // Sample the misses in flight, those beyond the walks of their slice or short of them, and the offers held back
  always @(posedge core_clk) begin
    if (board != null && board.window_open) begin
      held_sum = held_sum + $countones(miss_valid & ~miss_ready);
      for (int s = 0; s < 4; s++) begin
        in_flight_sum = in_flight_sum + board.slice_outstanding[s];
        if (board.slice_outstanding[s] > WALKS) begin
          beyond_walks_sum = beyond_walks_sum + board.slice_outstanding[s] - WALKS;
        end else begin
          short_walks_sum = short_walks_sum + WALKS - board.slice_outstanding[s];
        end
      end
    end
  end

  // Note the last cycle in which each slice had nearly every walk taken
  always @(posedge core_clk) begin
    if (board != null) begin
      for (int s = 0; s < 4; s++) begin
        if (board.slice_outstanding[s] >= WALKS - 8) begin
          board.crowded_at[s] = u_ports.cycle;
        end
      end
    end
  end

  // Keep the miss queues fed
  always @(negedge core_clk) begin
    for (int p = 0; p < 16; p++) begin
      if (feeding[p]) begin
        while (board.queue[p].size() < 4) begin
          board.push(p, next_miss(p));
        end
      end
    end
  end

  // Build a VPN from its four table indices
  function automatic logic [35:0] vpn_of(int pml4, int pdpt, int pd, int pt);
    return {pml4[8:0], pdpt[8:0], pd[8:0], pt[8:0]};
  endfunction

  // Next miss of a port under the current pattern
  function automatic logic [35:0] next_miss(int p);
    logic [35:0] vpn;
    case (port_pattern[p])
      PATTERN_BURSTS: begin
        vpn = burst_miss(p);
      end
      PATTERN_SLICE: begin
        vpn = burst_miss(p);
        while (slice_of(vpn) != target_slice[1:0]) begin
          vpn = burst_miss(p);
        end
      end
      PATTERN_STREAM: begin
        vpn = stream_base + 36'(stream_offset[p] % 1024);
        stream_offset[p] = stream_offset[p] + 1;
        while (avoided_slice >= 0 && slice_of(vpn) == avoided_slice[1:0]) begin
          vpn = stream_base + 36'(stream_offset[p] % 1024);
          stream_offset[p] = stream_offset[p] + 1;
        end
      end
      PATTERN_LEAF: begin
        vpn = steer(large_pages[random_below(large_pages.size())] + 36'(random_below(512)), target_slice);
      end
      PATTERN_LINES: begin
        vpn = line_step_miss(p);
      end
      default: begin
        if (large_pages.size() != 0 && random_chance(25)) begin
          vpn = large_pages[random_below(large_pages.size())] + 36'(random_below(512));
        end else begin
          vpn = small_regions[random_below(small_regions.size())] + 36'(random_below(512));
        end
      end
    endcase
    return vpn;
  endfunction

  // Bursts of consecutive pages from a random place in a random region
  function automatic logic [35:0] burst_miss(int p);
    logic [35:0] vpn;
    if (burst_left[p] == 0) begin
      burst_left[p] = 32 + random_below(65);
      burst_next[p] = small_regions[random_below(small_regions.size())] + 36'(random_below(512));
    end
    vpn = burst_next[p];
    burst_next[p] = {vpn[35:9], vpn[8:0] + 9'd1};
    burst_left[p] = burst_left[p] - 1;
    return vpn;
  endfunction

  // Bursts that step one page-table line a miss, each on a line that no other miss in flight or queued uses
  function automatic logic [35:0] line_step_miss(int p);
    logic [35:0] vpn;
    int tries;
    if (burst_left[p] == 0) begin
      burst_left[p] = 32 + random_below(65);
      burst_next[p] = small_regions[random_below(small_regions.size())] + 36'(random_below(64) * 8);
    end
    vpn = burst_next[p];
    tries = 0;
    while (line_in_use(vpn)) begin
      tries = tries + 1;
      if (tries % 64 == 0) begin
        vpn = small_regions[random_below(small_regions.size())];
      end
      vpn = {vpn[35:9], vpn[8:3] + 6'd1, 3'd0};
    end
    burst_next[p] = {vpn[35:9], vpn[8:3] + 6'd1, 3'd0};
    burst_left[p] = burst_left[p] - 1;
    return {vpn[35:3], 3'(random_below(8))};
  endfunction

  // Check whether a miss taken, offered or queued walks the page-table line of a VPN
  function automatic bit line_in_use(logic [35:0] vpn);
    for (int p = 0; p < 16; p++) begin
      for (int t = 0; t < 16; t++) begin
        if (board.busy[p][t] && board.misses[p][t].vpn[35:3] == vpn[35:3]) begin
          return 1'b1;
        end
      end
      if (board.offering[p] && miss_vpn[36 * p + 3 +: 33] == vpn[35:3]) begin
        return 1'b1;
      end
      foreach (board.queue[p][i]) begin
        if (board.queue[p][i][35:3] == vpn[35:3]) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  function automatic void feed(int first, int last, int pattern);
    for (int p = first; p <= last; p++) begin
      feeding[p] = 1'b1;
      port_pattern[p] = pattern;
      burst_left[p] = 0;
    end
  endfunction

  function automatic void stop_feeding();
    for (int p = 0; p < 16; p++) begin
      feeding[p] = 1'b0;
    end
    board.clear_queues();
  endfunction

  // Build the standard tables, 4 KB regions under PML4 1 and PDPT 2, 2 MB pages under PML4 1 and PDPT 3
  function automatic void build_tables(int small_count, int large_count);
    page_memory memory;
    memory = reference.live();
    root = tables.allocate_table();
    small_regions.delete();
    small_tables.delete();
    large_pages.delete();
    for (int k = 0; k < small_count; k++) begin
      small_regions.push_back(vpn_of(1, 2, k, 0));
      small_tables.push_back(tables.map_region(memory, root, vpn_of(1, 2, k, 0), 1, PERM_ALL));
    end
    for (int k = 0; k < large_count; k++) begin
      large_pages.push_back(vpn_of(1, 3, k, 0));
      tables.map_large(memory, root, vpn_of(1, 3, k, 0), 1, 3'(random_word()) | 3'b001);
    end
    reference.restart(root);
  endfunction

  // Line that holds the page-table entry of a 4 KB page in a standard region
  function automatic logic [45:0] leaf_line(int region, logic [35:0] vpn);
    return {small_tables[region], vpn[8:3]};
  endfunction

  // Walk every region once in every slice, so the page walk caches hold the upper levels
  task automatic warm_caches(input string what);
    int p;
    p = 0;
    foreach (small_regions[k]) begin
      for (int s = 0; s < 4; s++) begin
        board.push(p, steer(small_regions[k] + 36'(random_below(512)), s));
        p = (p + 1) % 16;
      end
    end
    foreach (large_pages[k]) begin
      board.push(p, large_pages[k] + 36'(random_below(512)));
      p = (p + 1) % 16;
    end
    u_ports.drain(10000, what);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Hold both resets from time zero, then release ring and core
  task automatic start_up();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (6) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (3) @(negedge ring_clk);
    progress("resets released");
  endtask

  // Core reset alone, asserted and released between edges
  task automatic core_reset(input int cycles);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  // Register write, checking the value the response returns
  task automatic write_register(input logic [7:0] address, input logic [63:0] data, input logic [63:0] expected,
                                input logic [63:0] mask);
    logic [63:0] response;
    bit ok;
    u_ring.access(COMMAND_WRITE, address, data, response, ok);
    if (!ok) begin
      report_error($sformatf("no response to the write of register %h", address));
    end else if ((response & mask) != (expected & mask)) begin
      report_error($sformatf("write of register %h returned %h, expected %h", address, response, expected & mask));
    end
  endtask

  task automatic read_register(input logic [7:0] address, output logic [63:0] data);
    bit ok;
    u_ring.access(COMMAND_READ, address, 64'(random_word()), data, ok);
    if (!ok) begin
      report_error($sformatf("no response to the read of register %h", address));
    end else if ((address == REG_FLUSH && !data[0]) || (address == REG_STATUS && !data[1])) begin
      void'(board.check_guard((address == REG_FLUSH) ? "FLUSH" : "STATUS"));
    end
  endtask

  task automatic check_register(input logic [7:0] address, input logic [63:0] expected, input string what);
    logic [63:0] data;
    read_register(address, data);
    if (data != expected) begin
      report_error($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
    end
  endtask

  // Write ROOT once the reference holds the new root as its current version
  task automatic write_root(input logic [39:0] ppn, input bit wait_done);
    int version;
    version = reference.current_version();
    board.guard_flush(u_ports.cycle);
    write_register(REG_ROOT, {24'd0, ppn}, {1'b1, 23'd0, ppn}, '1);
    reference.settle(version);
    if (wait_done) begin
      wait_flush(version);
    end
  endtask

  // Write FLUSH and optionally wait for it to finish
  task automatic flush(input bit wait_done);
    int version;
    version = reference.current_version();
    board.guard_flush(u_ports.cycle);
    write_register(REG_FLUSH, 64'(random_word()), 64'd0, 64'hFFFF_FFFF_FFFF_FFFE);
    reference.settle(version);
    if (wait_done) begin
      wait_flush(version);
    end
  endtask

  // Poll FLUSH until done, after which no walk of an older version is left
  task automatic wait_flush(input int version);
    logic [63:0] data;
    int polls;
    polls = 0;
    data = 64'd1;
    board.guard_last = 0;
    while (data[0] && polls < 40) begin
      read_register(REG_FLUSH, data);
      polls = polls + 1;
      if (data[63:1] != 63'd0) begin
        report_error($sformatf("FLUSH reads %h", data));
      end
    end
    if (data[0]) begin
      report_error($sformatf("flush not done after %0d polls", polls));
    end else begin
      board.settle_all(version);
      reference.prune(board.oldest_version());
      progress($sformatf("flush done after %0d polls, with the fills of %0d walks from before it checked", polls,
                         board.guard_last));
    end
  endtask

  // Bring the walker up with the tables built and the root written
  task automatic bring_up();
    start_up();
    check_register(REG_STATUS, 64'd0, "status after reset");
    write_root(root, 1'b1);
    check_register(REG_STATUS, 64'd1, "status after the root write");
  endtask

  // Read fault records until none is left
  task automatic collect_faults(input int expected, input int max_reads, output int found,
                                ref logic [1:0] slices[$], ref logic [5:0] walks[$], ref int ports[$],
                                ref int tags[$]);
    logic [63:0] record;
    int reads;
    found = 0;
    reads = 0;
    while (found < expected && reads < max_reads) begin
      read_register(REG_FAULT, record);
      reads = reads + 1;
      if (record[63]) begin
        if (board.fault_record(record[49:46], record[45:42], record[35:0], record[62:61], record[60:59],
                                 record[57:56], record[55:50])) begin
          slices.push_back(record[57:56]);
          walks.push_back(record[55:50]);
          ports.push_back(record[49:46]);
          tags.push_back(record[45:42]);
          progress($sformatf("fault record: vpn %h reason %0d level %0d slice %0d walk %0d port %0d tag %0d",
                             record[35:0], record[62:61], record[60:59], record[57:56], record[55:50],
                             record[49:46], record[45:42]));
        end
        found = found + 1;
        if (record[41:36] != 6'd0 || record[58] != 1'b0) begin
          report_error($sformatf("fault record has bits set outside its fields: %h", record));
        end
      end else if (record != 64'd0) begin
        report_error($sformatf("empty fault record reads %h", record));
      end else begin
        wait_cycles(50);
      end
    end
  endtask

  // End the run
  task automatic finish_run();
    u_pass.mode = 0;
    if (u_pass.checked == 0) begin
      report_error("pass_out was never checked");
    end
    progress($sformatf("%0d misses, %0d fills, %0d L2 reads, %0d ring requests", board.accepted_total,
                       board.fills_total, u_l2.reads_total, u_ring.requests));
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Select and run the test
  initial begin
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "full_load";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    seed_random(seed);
    reference = new();
    tables = new();
    board = new();
    #1;
    progress($sformatf("seed %0d, core_clk period %0.3f ns, L2 latency %0d cycles", seed, period_ns, L2_LATENCY));
    case (test_name)
      "full_load": test_full_load();
      "partial_load": test_partial_load();
      "idle": test_idle();
      "stream": test_stream();
      "batching": test_batching();
      "caches": test_caches();
      "flush": test_flush();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "faults": test_faults();
      "registers": test_registers();
      "two_heads": test_two_heads();
      default: report_error($sformatf("no test named %s", test_name));
    endcase
    finish_run();
  end

  // Print the activity window for power
  task automatic print_window(input real start_ns, input real end_ns);
    $display("FIGURE power_start_ns %0.1f", start_ns);
    $display("FIGURE power_end_ns %0.1f", end_ns);
  endtask

  // All sixteen ports missing in bursts, upper levels hitting, pass bus toggling. The bursts give the power window.
  // Their misses often share a page-table line with a miss just before them, so a second phase steps one line a miss
  // and measures the throughput with every translation reading its own line.
  task automatic test_full_load();
    localparam int MEASURE_CYCLES = 8000;
    real start_ns;
    real end_ns;
    real rate;
    real mean;
    build_tables(24, 0);
    bring_up();
    u_pass.mode = 1;
    u_l2.quiet_gaps = 1'b1;
    progress("warming the page walk caches");
    warm_caches("warm-up");
    progress("bursts on all sixteen ports");
    feed(0, 15, PATTERN_BURSTS);
    wait_cycles(1500);
    progress("measuring");
    board.clear_port_statistics();
    board.open_window();
    start_ns = $realtime;
    wait_cycles(MEASURE_CYCLES);
    board.window_open = 1'b0;
    end_ns = $realtime;
    stop_feeding();
    rate = real'(board.window_fills) * 1000.0 / real'(MEASURE_CYCLES);
    mean = real'(board.window_round_trip_sum) / real'(board.window_round_trip_count);
    progress($sformatf("%0d fills in %0d cycles, mean round trip %0.1f cycles", board.window_fills,
                       MEASURE_CYCLES, mean));
    progress($sformatf("%0.1f misses in flight on average, %0.1f of them beyond the walks of their slice",
                       real'(in_flight_sum) / real'(MEASURE_CYCLES), real'(beyond_walks_sum) / real'(MEASURE_CYCLES)));
    progress($sformatf("%0.1f walks on average in slices holding fewer misses than walks",
                       real'(short_walks_sum) / real'(MEASURE_CYCLES)));
    progress($sformatf("%0.1f ports on average offer a miss that miss_ready holds back",
                       real'(held_sum) / real'(MEASURE_CYCLES)));
    board.report_served("bursts");
    for (int p = 0; p < 16; p++) begin
      if (board.port_fills[p] == 0) begin
        report_error($sformatf("port %0d got no fill under full load", p));
      end
    end
    $display("FIGURE burst_translations_per_kcycle %0.1f", rate);
    $display("FIGURE burst_mean_round_trip_cycles %0.1f", mean);
    print_window(start_ns, end_ns);
    u_ports.drain(4000, "full load");

    // Measure the throughput with one line a miss
    progress("line steps on all sixteen ports");
    in_flight_sum = 0;
    beyond_walks_sum = 0;
    short_walks_sum = 0;
    held_sum = 0;
    // Start the ports a twelfth of a round trip apart. Each walk keeps the phase of its first miss, so ports started
    // together bunch the fills into bursts, and the window's count then depends on where its ends fall.
    for (int p = 0; p < 16; p++) begin
      feed(p, p, PATTERN_LINES);
      wait_cycles(ROUND_TRIP / 12);
    end
    wait_cycles(1500);
    progress("measuring");
    board.clear_port_statistics();
    board.open_window();
    wait_cycles(MEASURE_CYCLES);
    board.window_open = 1'b0;
    stop_feeding();
    rate = real'(board.window_fills) * 1000.0 / real'(MEASURE_CYCLES);
    mean = real'(board.window_round_trip_sum) / real'(board.window_round_trip_count);
    progress($sformatf("%0d fills in %0d cycles, mean round trip %0.1f cycles", board.window_fills,
                       MEASURE_CYCLES, mean));
    progress($sformatf("%0.1f misses in flight on average, %0.1f of them beyond the walks of their slice",
                       real'(in_flight_sum) / real'(MEASURE_CYCLES), real'(beyond_walks_sum) / real'(MEASURE_CYCLES)));
    progress($sformatf("%0.1f walks on average in slices holding fewer misses than walks",
                       real'(short_walks_sum) / real'(MEASURE_CYCLES)));
    progress($sformatf("%0.1f ports on average offer a miss that miss_ready holds back",
                       real'(held_sum) / real'(MEASURE_CYCLES)));
    board.report_served("line steps");
    if (board.window_short != 0 || board.window_served[SERVED_OWN] != board.window_round_trip_count) begin
      report_error($sformatf("line steps: %0d of %0d translations shared a read, or took under %0d cycles",
                             board.window_round_trip_count - board.window_served[SERVED_OWN],
                             board.window_round_trip_count, ROUND_TRIP));
    end
    $display("FIGURE translations_per_kcycle %0.1f", rate);
    $display("FIGURE mean_round_trip_cycles %0.1f", mean);
    u_ports.drain(4000, "line steps");
  endtask

  // One slice's traffic and a quiet bus, then a flush that the stopped slices must take
  task automatic test_partial_load();
    localparam int MEASURE_CYCLES = 5000;
    real start_ns;
    real end_ns;
    longint reads_before [4];
    page_memory memory;
    build_tables(16, 4);
    bring_up();
    u_pass.mode = 0;
    u_l2.quiet_gaps = 1'b1;
    progress("warming every slice");
    warm_caches("warm-up");

    // Measure one slice's traffic
    progress("traffic for slice 0 only");
    board.set_limits(4);
    target_slice = 0;
    feed(0, 15, PATTERN_SLICE);
    wait_cycles(1000);
    for (int s = 0; s < 4; s++) begin
      reads_before[s] = u_l2.slice_reads[s];
    end
    board.open_window();
    start_ns = $realtime;
    wait_cycles(MEASURE_CYCLES);
    board.window_open = 1'b0;
    end_ns = $realtime;
    for (int s = 1; s < 4; s++) begin
      if (u_l2.slice_reads[s] != reads_before[s]) begin
        report_error($sformatf("slice %0d read the L2 under slice 0 traffic", s));
      end
    end
    progress($sformatf("%0.1f translations per kilocycle from slice 0",
                       real'(board.window_fills) * 1000.0 / real'(MEASURE_CYCLES)));
    print_window(start_ns, end_ns);

    // Change every table and flush while slices 1 to 3 are stopped
    progress("changing the tables and flushing under partial load");
    void'(reference.open_version(root));
    memory = reference.live();
    foreach (small_regions[k]) begin
      small_tables[k] = tables.map_region(memory, root, small_regions[k], 2, PERM_ALL);
    end
    foreach (large_pages[k]) begin
      tables.map_large(memory, root, large_pages[k], 2, 3'(random_word()) | 3'b001);
    end
    flush(1'b1);
    stop_feeding();
    u_ports.drain(4000, "partial load");
    board.set_limits(16);
    progress("walking every slice after the flush");
    warm_caches("after the flush");
    warm_caches("second pass after the flush");
  endtask

  // No misses and a quiet bus, then the uncontended latencies
  task automatic test_idle();
    localparam int IDLE_CYCLES = 4000;
    real start_ns;
    real end_ns;
    longint reads_before;
    longint fills_before;
    logic [35:0] first;
    logic [35:0] second;
    int round_trip;
    build_tables(4, 2);
    bring_up();
    u_pass.mode = 0;
    u_l2.quiet_gaps = 1'b1;
    wait_cycles(100);
    progress("idle");
    reads_before = u_l2.reads_total;
    fills_before = board.fills_total;
    start_ns = $realtime;
    wait_cycles(IDLE_CYCLES);
    end_ns = $realtime;
    if (u_l2.reads_total != reads_before || board.fills_total != fills_before) begin
      report_error("L2 reads or fills while idle");
    end
    print_window(start_ns, end_ns);

    // Walk a cold page, then a page whose upper levels hit
    progress("uncontended round trips");
    first = small_regions[0] + 36'd5;
    board.push(3, first);
    u_ports.drain(4000, "cold walk");
    progress($sformatf("cold walk of four levels: %0d cycles", board.last_round_trip[3]));
    second = steer(small_regions[0] + 36'd161, slice_of(first));
    board.push(3, second);
    u_ports.drain(2000, "warm walk");
    round_trip = board.last_round_trip[3];
    progress($sformatf("walk with upper levels hitting: %0d cycles", round_trip));
    $display("FIGURE round_trip_cycles %0d", round_trip);
    if (round_trip != ROUND_TRIP) begin
      report_error($sformatf("uncontended round trip %0d cycles, expected %0d", round_trip, ROUND_TRIP));
    end

    // Walk a 2 MB page, then hit it in the leaf cache
    first = large_pages[0] + 36'd7;
    board.push(5, first);
    u_ports.drain(4000, "large-page walk");
    wait_cycles(40);
    board.push(9, large_pages[0] + 36'd300);
    u_ports.drain(200, "large-page hit");
    round_trip = board.last_round_trip[9];
    progress($sformatf("large-page hit: %0d cycles", round_trip));
    $display("FIGURE leaf_hit_cycles %0d", round_trip);
    if (round_trip > 7) begin
      report_error($sformatf("large-page hit took %0d cycles, so fill_valid rose more than six cycles after the miss",
                             round_trip));
    end

    // Send one walk to each slice at a time, with idle gaps in which every slice clock stops, so that credits come
    // back to stopped slices
    progress("seven isolated walks in each slice, with idle gaps");
    for (int round = 0; round < 7; round++) begin
      for (int s = 0; s < 4; s++) begin
        board.push(4 + s, steer(small_regions[round % small_regions.size()] + 36'(random_below(512)), s));
      end
      u_ports.drain(4000, "isolated walks");
      wait_cycles(20 + random_below(100));
    end
  endtask

  // Sixteen ports streaming one 4 MB buffer
  task automatic test_stream();
    localparam int MEASURE_CYCLES = 4000;
    longint reads_before [4];
    longint reads_total;
    real share;
    real rate;
    build_tables(2, 4);
    stream_base = small_regions[0];
    bring_up();
    u_pass.mode = 2;
    warm_caches("warm-up");

    // Check that the stream spreads over the slices
    progress("sixteen ports streaming one 4 MB buffer");
    for (int p = 0; p < 16; p++) begin
      stream_offset[p] = p * 64;
    end
    feed(0, 15, PATTERN_STREAM);
    wait_cycles(1000);
    for (int s = 0; s < 4; s++) begin
      reads_before[s] = u_l2.slice_reads[s];
    end
    board.clear_port_statistics();
    board.open_window();
    wait_cycles(MEASURE_CYCLES);
    board.window_open = 1'b0;
    reads_total = 0;
    for (int s = 0; s < 4; s++) begin
      reads_total = reads_total + u_l2.slice_reads[s] - reads_before[s];
    end
    for (int s = 0; s < 4; s++) begin
      share = real'(u_l2.slice_reads[s] - reads_before[s]) / real'(reads_total);
      progress($sformatf("slice %0d: %0d misses, %0.1f%% of the L2 reads", s, board.slice_misses[s],
                         share * 100.0));
      if (share < 0.15 || share > 0.35) begin
        report_error($sformatf("slice %0d takes %0.1f%% of the stream's L2 reads", s, share * 100.0));
      end
    end
    rate = real'(board.window_fills) / real'(MEASURE_CYCLES);
    progress($sformatf("stream: %0.3f translations a cycle", rate));
    if (rate < 0.25) begin
      report_error($sformatf("stream gives %0.3f translations a cycle", rate));
    end

    // Fill three slices with the stream and keep large-page hits to the fourth flowing
    progress("twelve ports streaming through slices 0 to 2, four hitting large pages in slice 3");
    stop_feeding();
    u_ports.drain(4000, "stream");
    foreach (large_pages[k]) begin
      board.push(12, large_pages[k]);
    end
    u_ports.drain(4000, "large pages");
    avoided_slice = 3;
    target_slice = 3;
    feed(0, 11, PATTERN_STREAM);
    feed(12, 15, PATTERN_LEAF);
    wait_cycles(500);
    board.clear_port_statistics();
    wait_cycles(MEASURE_CYCLES);
    for (int p = 12; p < 16; p++) begin
      progress($sformatf("port %0d: %0d large-page fills, longest %0d cycles", p, board.port_fills[p],
                         board.port_round_trip_max[p]));
      if (board.port_fills[p] < 150 || board.port_round_trip_max[p] > 64) begin
        report_error($sformatf("large-page hits on port %0d stalled behind the stream", p));
      end
    end
    stop_feeding();
    u_ports.drain(4000, "stream");
  endtask

  // Joins around the cycle a line returns, and heads that start a new read while their line is written
  task automatic test_batching();
    localparam int SWEEP_FIRST = -4;
    localparam int STREAM_ROUNDS = 8;
    localparam int STREAM_JOINERS = 15;
    logic [45:0] lines [8];
    logic [35:0] heads [8];
    logic [35:0] joiners [8];
    int delays [8];
    int reads_before [8];
    int waited;
    bit all_read;
    page_memory memory;
    logic [35:0] trial [$];
    logic [35:0] base;
    int word_first;
    int joined;
    int read_again;
    longint offsets [$];
    bit again [$];
    longint served_last;
    longint again_first;
    build_tables(4, 0);
    bring_up();
    u_pass.mode = 2;
    warm_caches("warm-up");

    // Sweep the return of a head's line across the joiner's arrival, once with the head's word and once without
    progress("joins placed around the cycle their line returns");
    joined = 0;
    read_again = 0;
    for (int batch = 0; batch < 6; batch++) begin
      for (int j = 0; j < 8; j++) begin
        int region;
        int index;
        int head_word;
        int joiner_word;
        region = j % 4;
        index = batch * 8 + j;
        head_word = random_below(8);
        joiner_word = (batch >= 3) ? head_word : (head_word + 1 + random_below(7)) % 8;
        heads[j] = small_regions[region] + 36'(index * 8 + head_word);
        joiners[j] = small_regions[region] + 36'(index * 8 + joiner_word);
        lines[j] = leaf_line(region, heads[j]);
        delays[j] = (batch % 3) * 8 + j + SWEEP_FIRST;
        u_l2.hold(lines[j]);
        reads_before[j] = u_l2.reads_of(lines[j]);
        board.push(2 * j, heads[j]);
      end
      waited = 0;
      all_read = 1'b0;
      while (!all_read && waited < 2000) begin
        wait_cycles(1);
        waited = waited + 1;
        all_read = 1'b1;
        for (int j = 0; j < 8; j++) begin
          all_read = all_read & u_l2.was_read(lines[j]);
        end
      end
      if (!all_read) begin
        for (int j = 0; j < 8; j++) begin
          if (!u_l2.was_read(lines[j])) begin
            report_error($sformatf("read of line %h for vpn %h did not reach the L2", lines[j], heads[j]));
          end
        end
      end
      // Let the held reads fall due, so that a release returns its line at once
      wait_cycles(L2_LATENCY + 20);
      // Start the joiners 16 cycles in, so that a negative delay returns the line before its joiner arrives
      for (int c = 0; c < 96; c++) begin
        @(negedge core_clk);
        for (int j = 0; j < 8; j++) begin
          if (c == 6 * j + 16) begin
            board.push(2 * j + 1, joiners[j]);
          end
          if (c == 6 * j + 16 + delays[j]) begin
            u_l2.release_line(lines[j]);
          end
        end
      end
      u_ports.drain(3000, "join sweep");

      // Record each joiner's miss transfer relative to the return of its head's line
      for (int j = 0; j < 8; j++) begin
        offsets.push_back(board.last_accepted[2 * j + 1] - u_l2.returned_at(lines[j]));
        again.push_back(u_l2.reads_of(lines[j]) - reads_before[j] > 1);
        if (u_l2.reads_of(lines[j]) - reads_before[j] > 1) begin
          read_again = read_again + 1;
        end else begin
          joined = joined + 1;
        end
      end
    end
    progress($sformatf("%0d joiners were served by the held read, %0d read the line again", joined, read_again));
    if (joined == 0 || read_again == 0) begin
      report_error("the sweep did not reach both sides of the batch closing");
    end

    // Report where the outcome changes
    served_last = -1000;
    again_first = 1000;
    foreach (offsets[i]) begin
      if (again[i] && offsets[i] < again_first) begin
        again_first = offsets[i];
      end
      if (!again[i] && offsets[i] > served_last) begin
        served_last = offsets[i];
      end
    end
    progress($sformatf("joiner offsets from the return: served up to %0d, read again from %0d", served_last,
                       again_first));

    // Send fifteen joiners of one line at once, so that the arbiter takes them one a cycle across the acceptance
    progress("streams of joiners across the acceptance of their line");
    for (int round = 0; round < STREAM_ROUNDS; round++) begin
      int region;
      int head_word;
      int joiner_word;
      int reads_start;
      longint head_taken;
      longint request_latency;
      longint joiner_taken;
      longint returned;
      bit taken_together;
      logic [45:0] line;
      logic [35:0] head;
      logic [45:0] decoy_line;
      logic [35:0] decoy;
      region = round % 4;
      head_word = random_below(8);
      joiner_word = (round % 2 == 0) ? head_word : (head_word + 1 + random_below(7)) % 8;
      head = steer(small_regions[region] + 36'((48 + round) * 8 + head_word), (round / 2) % 4);
      line = leaf_line(region, head);

      // Hold sixteen walks of the same slice on two words of another line, returned six cycles before the stream's
      // line, so that their slot is still in use when the stream's line is accepted
      decoy = steer(small_regions[(region + 1) % 4] + 36'((40 + round) * 8), (round / 2) % 4);
      decoy_line = leaf_line((region + 1) % 4, decoy);
      u_l2.hold(decoy_line);
      for (int p = 0; p < 16; p++) begin
        board.push(p, {decoy[35:3], 3'(p % 2)});
      end
      waited = 0;
      while (!u_l2.was_read(decoy_line) && waited < 2000) begin
        wait_cycles(1);
        waited = waited + 1;
      end
      wait_cycles(40);

      u_l2.hold(line);
      reads_start = u_l2.reads_of(line);
      board.push(0, head);
      waited = 0;
      while (!u_l2.was_read(line) && waited < 2000) begin
        wait_cycles(1);
        waited = waited + 1;
      end
      head_taken = board.last_accepted[0];
      request_latency = u_l2.seen_line[line] - head_taken;
      wait_cycles(L2_LATENCY + 20);

      // Release the line so that it returns a few cycles after the first joiner would have sent its own read
      for (int c = 0; c < 64; c++) begin
        @(negedge core_clk);
        if (c == 0) begin
          for (int p = 1; p <= STREAM_JOINERS; p++) begin
            board.push(p, {head[35:3], 3'(joiner_word)});
          end
        end
        if (c == request_latency - 5 + round % 3) begin
          u_l2.release_line(decoy_line);
        end
        if (c == request_latency + 1 + round % 3) begin
          u_l2.release_line(line);
        end
      end
      u_ports.drain(3000, "joiner stream");

      // Require the first joiner to decide before the return and a later one to read again. Decisions come one a
      // cycle, so one of them fell in the acceptance cycle.
      joiner_taken = board.last_accepted[1];
      taken_together = 1'b1;
      for (int p = 2; p <= STREAM_JOINERS; p++) begin
        taken_together = taken_together && (board.last_accepted[p] == joiner_taken);
      end
      returned = u_l2.returned_at(line);
      progress($sformatf("stream %0d: slice %0d, %0s word, joiners %0d cycles before the return, read latency %0d",
                         round, slice_of(head), (joiner_word == head_word) ? "shared" : "other",
                         returned - joiner_taken, request_latency));
      progress($sformatf("stream %0d: %0d reads of the line", round, u_l2.reads_of(line) - reads_start));
      if (!taken_together || joiner_taken + request_latency >= returned ||
          u_l2.reads_of(line) - reads_start < 2) begin
        report_error($sformatf("stream %0d did not cross the acceptance of its line", round));
      end
    end

    // Fill every slice with heads of held reads, so that every walk index holds an open read, and join half of them
    for (int half = 0; half < 2; half++) begin
      heads_and_joiners(half);
    end

    // Send sixteen walks a slice to one PD line, two on each PD entry, so a head wakes while its line is written.
    // The last two rounds use seven walks on seven PD entries, the fewest that keep the line writing long enough.
    progress("heads that start a new read while their old line is still written");
    memory = reference.live();
    for (int round = 0; round < 5; round++) begin
      trial.delete();
      for (int s = 0; s < 4; s++) begin
        for (int i = 0; i < ((round < 3) ? 8 : 7); i++) begin
          base = vpn_of(1, 2, 64 + round * 32 + s * 8 + i, 0);
          void'(tables.map_region(memory, root, base, 1, PERM_ALL));
          base = steer(base + 36'(random_below(64) * 8), s);
          word_first = (round == 1) ? 0 : 6;
          if (round == 2) begin
            word_first = random_below(7);
          end
          if (round == 4) begin
            word_first = 6 + random_below(2);
          end
          trial.push_back(base + 36'(word_first));
          if (round < 3) begin
            trial.push_back(base + 36'(word_first + 1));
          end
        end
      end
      progress($sformatf("round %0d: %0d walks on four PD lines", round, trial.size()));
      for (int i = trial.size() - 1; i > 0; i--) begin
        int other;
        logic [35:0] swap;
        other = random_below(i + 1);
        swap = trial[i];
        trial[i] = trial[other];
        trial[other] = swap;
      end
      foreach (trial[i]) begin
        board.push(i % 16, trial[i]);
      end
      u_ports.drain(5000, "new heads");
    end
    joins_at_acceptance();
  endtask

  // Make a walk join a batch in the very cycle its line is accepted, on every walk index of every slice. With the
  // upper levels cached, a miss taken at edge A decides at edge A + 11, and a line the L2 returns at edge R is accepted
  // in the cycle before edge R + 2, so the line is released nine edges after the joiner is sent. Walks are allocated
  // lowest index first, so walks waiting on held lines fill the indices below the joiner. Slice s uses port 4s for the
  // joins and ports 4s + 1 to 4s + 3 for the waiting walks.
  task automatic joins_at_acceptance();
    page_memory memory;
    logic [35:0] base;
    int served;
    int events;
    progress("joins in the acceptance cycle of their line, on every walk index");
    memory = reference.live();
    for (int r = 0; r < 8; r++) begin
      void'(tables.map_region(memory, root, vpn_of(1, 2, 32 + r, 0), 1, PERM_ALL));
      for (int l = 0; l < 64; l++) begin
        base = vpn_of(1, 2, 32 + r, 8 * l);
        join_pool[slice_of(base)].push_back(base);
      end
    end
    for (int r = 0; r < 8; r++) begin
      for (int s = 0; s < 4; s++) begin
        board.push(4 * s, steer(vpn_of(1, 2, 32 + r, random_below(512)), s));
      end
    end
    u_ports.drain(4000, "regions for the joins");
    u_l2.latency = L2_FAST;
    served = 0;
    events = 0;

    // Walk the landers down from the top, so that each lander index last served as the second walk of an early line
    // and holds that line's slot, which the joined line must not get. Start with a join-free round that leaves the top
    // index so.
    set_waiting(WALKS - 3);
    join_at_acceptance(1'b0, 1'b0, 0, served);
    for (int lander = WALKS - 1; lander >= 3; lander--) begin
      if (lander % 16 == 0) begin
        // Renew the waiting walks, since a miss is expected to fill within AGE_LIMIT cycles
        set_waiting(0);
      end
      set_waiting(lander - 3);
      for (int round = 0; round < 2; round++) begin
        join_at_acceptance(1'b1, 1'b0, round * 8, served);
        events = events + 4;
      end
    end

    // Put a quick filler on landers 0 to 2, with the early and joined lines above it
    for (int lander = 0; lander < 3; lander++) begin
      set_waiting(lander);
      for (int round = 0; round < 2; round++) begin
        join_at_acceptance(1'b1, 1'b1, round * 8, served);
        events = events + 4;
      end
    end
    set_waiting(0);
    progress($sformatf("%0d of %0d joiners were served by the read of the line they met", served, events));
    if (served != events) begin
      report_error("joiners placed in the acceptance cycle read their line again, so the timing was not met");
    end
    u_l2.latency = L2_LATENCY;
  endtask

  // Keep exactly walks 0 to count - 1 of every slice waiting, each as the head of its own held line
  task automatic set_waiting(input int count);
    int waited;
    bit all_read;
    for (int s = 0; s < 4; s++) begin
      while (waiting_lines[s].size() > count) begin
        u_l2.release_line(waiting_lines[s][waiting_lines[s].size() - 1]);
        join_pool[s].push_back(waiting_vpns[s][waiting_lines[s].size() - 1]);
        void'(waiting_lines[s].pop_back());
        void'(waiting_vpns[s].pop_back());
      end
    end
    waited = 0;
    while (board.outstanding[1] + board.outstanding[2] + board.outstanding[3] != waiting_lines[0].size() ||
           board.outstanding[5] + board.outstanding[6] + board.outstanding[7] != waiting_lines[1].size() ||
           board.outstanding[9] + board.outstanding[10] + board.outstanding[11] != waiting_lines[2].size() ||
           board.outstanding[13] + board.outstanding[14] + board.outstanding[15] != waiting_lines[3].size()) begin
      wait_cycles(1);
      waited = waited + 1;
      if (waited == 1000) begin
        report_error("waiting walks were not released");
        break;
      end
    end

    // Add walks, and sort their lines by the walk index that their reads carry
    for (int s = 0; s < 4; s++) begin
      for (int k = waiting_lines[s].size(); k < count; k++) begin
        logic [35:0] vpn;
        vpn = join_pool[s].pop_front();
        u_l2.hold(leaf_line_at(vpn));
        board.push(4 * s + 1 + k % 3, vpn + 36'(random_below(8)));
        added_vpns[s].push_back(vpn);
      end
    end
    waited = 0;
    all_read = 1'b0;
    while (!all_read && waited < 1000) begin
      wait_cycles(1);
      waited = waited + 1;
      all_read = 1'b1;
      for (int s = 0; s < 4; s++) begin
        foreach (added_vpns[s][i]) begin
          all_read = all_read && u_l2.was_read(leaf_line_at(added_vpns[s][i]));
        end
      end
    end
    for (int s = 0; s < 4; s++) begin
      logic [35:0] by_walk [WALKS];
      bit filled_walk [WALKS];
      int walk;
      for (int w = 0; w < WALKS; w++) begin
        filled_walk[w] = 1'b0;
      end
      foreach (added_vpns[s][i]) begin
        walk = int'(u_l2.seen_id[leaf_line_at(added_vpns[s][i])][5:0]);
        by_walk[walk] = added_vpns[s][i];
        filled_walk[walk] = 1'b1;
      end
      for (int w = waiting_lines[s].size(); w < count; w++) begin
        if (!filled_walk[w]) begin
          report_error($sformatf("slice %0d: no waiting walk on index %0d", s, w));
        end else begin
          waiting_vpns[s].push_back(by_walk[w]);
          waiting_lines[s].push_back(leaf_line_at(by_walk[w]));
        end
      end
      added_vpns[s].delete();
    end
  endtask

  // One join in the acceptance cycle in each slice, or with no joiner only the early and joined lines. Above the
  // waiting walks come the joined line's head and the early line's two walks, or with a filler the filler, the early
  // line's walks and the joined line's head, so the joiner's index last served as an early line's walk.
  task automatic join_at_acceptance(input bit with_joiner, input bit with_filler, input int phase, inout int served);
    localparam int EARLY_AFTER_JOINER = 1;
    localparam int RELEASE_AFTER_JOINER = 9;
    localparam int SLICE_STAGGER = 12;
    logic [35:0] early [4];
    logic [35:0] joined [4];
    int joined_word [4];
    int joined_reads [4];
    int waited;
    bit all_read;
    for (int s = 0; s < 4; s++) begin
      early[s] = join_pool[s].pop_front();
      joined[s] = join_pool[s].pop_front();
      join_pool[s].push_back(early[s]);
      join_pool[s].push_back(joined[s]);
      joined_word[s] = random_below(8);
      u_l2.hold(leaf_line_at(early[s]));
      u_l2.hold(leaf_line_at(joined[s]));
      if (with_filler) begin
        board.push(4 * s, join_pool[s][0] + 36'(random_below(8)));
      end else begin
        board.push(4 * s, joined[s] + 36'(joined_word[s]));
      end
      board.push(4 * s, early[s] + 36'(random_below(4)));
      board.push(4 * s, early[s] + 36'(4 + random_below(4)));
      if (with_filler) begin
        board.push(4 * s, joined[s] + 36'(joined_word[s]));
      end
    end
    waited = 0;
    all_read = 1'b0;
    while (!all_read && waited < 1000) begin
      wait_cycles(1);
      waited = waited + 1;
      all_read = 1'b1;
      for (int s = 0; s < 4; s++) begin
        all_read = all_read && u_l2.was_read(leaf_line_at(early[s])) && u_l2.was_read(leaf_line_at(joined[s]));
      end
    end
    if (!all_read) begin
      report_error("the early and joined lines were not all read");
    end
    wait_cycles(L2_FAST + (with_filler ? 60 : 4));
    while (core_cycle % 16 != phase) begin
      wait_cycles(1);
    end

    // Send each slice's joiner and release its two lines, one slice at a time
    for (int s = 0; s < 4; s++) begin
      joined_reads[s] = u_l2.reads_of(leaf_line_at(joined[s]));
      if (with_joiner) begin
        board.push(4 * s, joined[s] + 36'((joined_word[s] + 1 + random_below(7)) % 8));
      end
      wait_cycles(EARLY_AFTER_JOINER);
      u_l2.release_line(leaf_line_at(early[s]));
      wait_cycles(RELEASE_AFTER_JOINER - EARLY_AFTER_JOINER);
      u_l2.release_line(leaf_line_at(joined[s]));
      wait_cycles(SLICE_STAGGER - RELEASE_AFTER_JOINER);
    end
    waited = 0;
    while ((board.outstanding[0] + board.outstanding[4] + board.outstanding[8] + board.outstanding[12] != 0) &&
           waited < 1000) begin
      wait_cycles(1);
      waited = waited + 1;
    end
    for (int s = 0; s < 4; s++) begin
      if (u_l2.reads_of(leaf_line_at(joined[s])) == joined_reads[s]) begin
        served = served + (with_joiner ? 1 : 0);
      end else begin
        progress($sformatf("slice %0d: the joiner read its line again", s));
      end
    end
  endtask

  // Line that holds the PT entry of a VPN in the live tables
  function automatic logic [45:0] leaf_line_at(logic [35:0] vpn);
    logic [45:0] line;
    if (!leaf_line_of(vpn, line)) begin
      report_error($sformatf("vpn %h has no PT entry", vpn));
    end
    return line;
  endfunction

  // Send one head on its own held line to every walk of every slice. Return the lines of one half, then send a joiner
  // to each line of the other half, which must join the open read, and last send a walk to each of those lines after
  // its return, which must read it again.
  task automatic heads_and_joiners(input int half);
    logic [35:0] vpns [4][WALKS];
    logic [45:0] lines [4][WALKS];
    int reads_start [4][WALKS];
    int waited;
    bit all_read;
    progress($sformatf("half %0d: a held read on every walk of every slice, joiners on %0s half", half,
                       (half == 0) ? "the second" : "the first"));
    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < WALKS; i++) begin
        vpns[s][i] = steer(small_regions[i % 4] + 36'((i / 4) * 32 + random_below(8)), s);
        lines[s][i] = leaf_line(i % 4, vpns[s][i]);
        u_l2.hold(lines[s][i]);
        reads_start[s][i] = u_l2.reads_of(lines[s][i]);
        board.push((s * WALKS + i) % 16, vpns[s][i]);
      end
    end
    waited = 0;
    all_read = 1'b0;
    while (!all_read && waited < 2000) begin
      wait_cycles(1);
      waited = waited + 1;
      all_read = 1'b1;
      for (int s = 0; s < 4; s++) begin
        for (int i = 0; i < WALKS; i++) begin
          all_read = all_read && u_l2.was_read(lines[s][i]);
        end
      end
    end
    if (!all_read) begin
      report_error("the heads did not all read their lines");
    end
    for (int s = 0; s < 4; s++) begin
      progress($sformatf("slice %0d: %0d walks wait for held lines", s, board.slice_outstanding[s]));
    end

    // Abort a quarter of the walks of each slice, which must be ignored since none is parked. Over both halves and
    // the four slices, every walk index is named.
    progress("aborts naming walks that are not parked");
    u_ring.back_to_back = 1'b1;
    for (int s = 0; s < 4; s++) begin
      for (int w = 0; w < WALKS; w++) begin
        if (w % 4 == (s + 2 * half) % 4) begin
          write_register(REG_RESUME, {55'd0, 1'b1, 2'(s), 6'(w)}, 64'd0, '1);
        end
      end
    end
    u_ring.back_to_back = 1'b0;

    // Return the lines of the half that is not joined, then join the other half
    wait_cycles(L2_LATENCY);
    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < WALKS; i++) begin
        if ((i < WALKS / 2) == (half == 0)) begin
          u_l2.release_line(lines[s][i]);
        end
      end
    end
    waited = 0;
    while (board.unfilled() > 4 * WALKS / 2 && waited < 1000) begin
      wait_cycles(1);
      waited = waited + 1;
    end
    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < WALKS; i++) begin
        if ((i < WALKS / 2) != (half == 0)) begin
          board.push((s * WALKS + i + 5) % 16, {vpns[s][i][35:3], 3'(vpns[s][i][2:0] + 3'd1)});
        end
      end
    end
    wait_cycles(300);
    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < WALKS; i++) begin
        if ((i < WALKS / 2) != (half == 0)) begin
          if (u_l2.reads_of(lines[s][i]) - reads_start[s][i] != 1) begin
            report_error($sformatf("slice %0d: a joiner on held line %h read it again", s, lines[s][i]));
          end
          u_l2.release_line(lines[s][i]);
        end
      end
    end
    u_ports.drain(1000, "joined heads");

    // Walk each joined line again, which must read it again now that its read has closed
    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < WALKS; i++) begin
        if ((i < WALKS / 2) != (half == 0)) begin
          board.push((s * WALKS + i + 9) % 16, vpns[s][i]);
        end
      end
    end
    u_ports.drain(2000, "walks after the joined reads closed");
    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < WALKS; i++) begin
        if ((i < WALKS / 2) != (half == 0) && u_l2.reads_of(lines[s][i]) - reads_start[s][i] != 2) begin
          report_error($sformatf("slice %0d: line %h read %0d times, expected a second read after the first closed",
                                 s, lines[s][i], u_l2.reads_of(lines[s][i]) - reads_start[s][i]));
        end
      end
    end
  endtask

  // Concurrent cache inserts, and permissions cached with upper-level entries
  task automatic test_caches();
    page_memory memory;
    logic [35:0] set_pages [3];
    logic [35:0] line_regions [8];
    logic [35:0] set_regions [8];
    logic [35:0] vpn;
    logic [48:0] address;
    logic [63:0] entry;
    logic [35:0] guarded [$];
    build_tables(2, 0);
    memory = reference.live();

    // Three 2 MB pages in one leaf-cache set
    set_pages[0] = vpn_of(1, 3, 5, 0);
    set_pages[1] = vpn_of(1, 3, 133, 0);
    set_pages[2] = vpn_of(1, 4, 5, 0);
    foreach (set_pages[i]) begin
      tables.map_large(memory, root, set_pages[i], 1, 3'(random_word()) | 3'b001);
    end

    // Eight regions on one PD line, and eight regions that share the low PD index bits
    for (int i = 0; i < 8; i++) begin
      line_regions[i] = vpn_of(1, 2, 16 + i, 0);
      void'(tables.map_region(memory, root, line_regions[i], 1, PERM_ALL));
      set_regions[i] = vpn_of(1, 2, 3 + 64 * i, 0);
      if (i % 2 == 0) begin
        void'(tables.map_region(memory, root, set_regions[i], 1, PERM_ALL));
      end else begin
        tables.map_large(memory, root, set_regions[i], 1, 3'b011);
      end
    end

    // A read-only PDPT above a writable PD and PT, a PML4 entry without user, a PDPT with no-execute
    guarded.push_back(vpn_of(1, 6, 0, 0));
    guarded.push_back(vpn_of(1, 6, 1, 0));
    guarded.push_back(vpn_of(7, 0, 0, 0));
    guarded.push_back(vpn_of(1, 8, 0, 0));
    void'(tables.map_region(memory, root, guarded[0], 1, PERM_ALL));
    tables.map_large(memory, root, guarded[1], 1, 3'b011);
    void'(tables.map_region(memory, root, guarded[2], 1, PERM_ALL));
    void'(tables.map_region(memory, root, guarded[3], 1, PERM_ALL));
    address = tables.entry_address(memory, root, 2, guarded[0], PERM_ALL);
    entry = memory.read_word(address);
    memory.write_word(address, tables.pointer_entry(entry[51:12], 3'b010));
    address = tables.entry_address(memory, root, 3, guarded[2], PERM_ALL);
    entry = memory.read_word(address);
    memory.write_word(address, tables.pointer_entry(entry[51:12], 3'b001));
    address = tables.entry_address(memory, root, 2, guarded[3], PERM_ALL);
    entry = memory.read_word(address);
    memory.write_word(address, tables.pointer_entry(entry[51:12], 3'b111));
    foreach (guarded[g]) begin
      if (g != 1) begin
        for (int i = 0; i < 512; i++) begin
          vpn = guarded[g] + 36'(i);
          address = tables.entry_address(memory, root, 0, vpn, PERM_ALL);
          memory.write_word(address, tables.page_entry(page_frame(vpn, 1), 3'b011));
        end
      end
    end
    reference.restart(root);
    bring_up();
    u_pass.mode = 2;

    // Sixteen walks on one 2 MB page whose leaf-cache set already holds another page
    progress("sixteen walks on one 2 MB page");
    board.push(0, set_pages[1] + 36'd1);
    u_ports.drain(3000, "first large page");
    wait_cycles(40);
    for (int p = 0; p < 16; p++) begin
      board.push(p, set_pages[0] + 36'(p * 31));
    end
    u_ports.drain(3000, "sixteen walks on one 2 MB page");
    wait_cycles(40);
    board.clear_port_statistics();
    for (int p = 0; p < 16; p++) begin
      board.push(p, set_pages[1] + 36'(random_below(512)));
    end
    u_ports.drain(1000, "hits on the other page of the set");
    for (int p = 0; p < 16; p++) begin
      if (board.port_round_trip_max[p] > 100) begin
        report_error($sformatf("port %0d: the cached large page was lost from its set (%0d cycles)", p,
                               board.port_round_trip_max[p]));
      end
    end
    for (int round = 0; round < 2; round++) begin
      for (int p = 0; p < 16; p++) begin
        board.push(p, set_pages[(p + round) % 3] + 36'(random_below(512)));
      end
      u_ports.drain(3000, "three pages in one set");
    end

    // Sixteen walks on one PD line, four a slice, then again through the page walk cache
    progress("sixteen walks on one PD line");
    for (int round = 0; round < 3; round++) begin
      board.clear_port_statistics();
      for (int s = 0; s < 4; s++) begin
        for (int i = 0; i < 4; i++) begin
          board.push(4 * s + i, steer(line_regions[2 * i + s % 2] + 36'(random_below(512)), s));
        end
      end
      u_ports.drain(4000, "walks on one PD line");
      if (round > 0) begin
        for (int p = 0; p < 16; p++) begin
          if (board.port_round_trip_max[p] > ROUND_TRIP + 200) begin
            report_error($sformatf("walk %0d on the PD line took %0d cycles, so its PD entry was not cached", p,
                                   board.port_round_trip_max[p]));
          end
        end
      end
    end

    // Sixteen walks on regions that share the low PD index bits
    progress("sixteen walks on regions that share low index bits");
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < 8; i++) begin
        for (int k = 0; k < 2; k++) begin
          board.push(2 * i + k, steer(set_regions[i] + 36'(random_below(512)), (round + k) % 4));
        end
      end
      u_ports.drain(4000, "walks on regions of one set");
    end

    // Walk the guarded regions twice, the second time through cached entries
    progress("read-only PDPT above writable PD and PT, walked twice");
    for (int round = 0; round < 3; round++) begin
      foreach (guarded[g]) begin
        for (int s = 0; s < 4; s++) begin
          board.push(4 * g + s, steer(guarded[g] + 36'(random_below(512)), s));
        end
      end
      u_ports.drain(4000, "guarded regions");
    end

    // Return two PD lines whose entries share one walk-cache set back to back, so that their inserts queue together
    progress("inserts of two tags into one walk-cache set, back to back");
    for (int round = 0; round < 4; round++) begin
      insert_pair(round);
    end
    walk_cache_victims();
    walk_cache_sets();
  endtask

  // Run one replacement sequence in every walk-cache set of every slice. A set is known to hold an entry once the entry
  // is inserted or hits, and an insert into a full set may evict only entries other than the two used last before it.
  // Every walk on an entry known to be cached must hit, which a walk shows by not reading its PD line.
  task automatic walk_cache_sets();
    localparam int ENTRIES = 7;
    localparam int SKIPPED_SET = 1;
    // Entries A to G as 0 to 6, filling with A to D. The order was searched on a model of a tree of three LRU bits, so
    // that if any one update of one bit is lost or stuck, from any starting bits, an insert evicts an entry used last.
    int walked [27] = '{0, 1, 2, 3, 4, 3, 5, 4, 0, 5, 2, 0, 4, 3, 2, 0, 5, 4, 3, 3, 0, 1, 3, 2, 5, 6, 2};
    page_memory memory;
    logic [35:0] vpn;
    logic [48:0] address;
    logic [45:0] pd_lines [4][64];
    int pd_reads [4][64];
    bit known [4][64][ENTRIES];
    int filled [4][64];
    int last [4][64][2];
    int entry;
    int hits;
    int misses;
    int port;
    bit missed;
    progress("one replacement sequence in every walk-cache set of every slice");
    u_l2.latency = L2_FAST;
    memory = reference.live();

    // Clear the caches, then cache the PML4 and PDPT entries above the sets, which both fall in set 1
    flush(1'b1);
    for (int s = 0; s < 4; s++) begin
      vpn = steer(vpn_of(1, 1, SKIPPED_SET, random_below(512)), s);
      tables.set_entry(memory, root, 0, vpn, tables.page_entry(page_frame(vpn, 1), PERM_ALL));
      board.push(s, vpn);
    end
    u_ports.drain(1000, "upper levels of the sets");
    for (int s = 0; s < 4; s++) begin
      for (int set = 0; set < 64; set++) begin
        filled[s][set] = 0;
        last[s][set] = '{-1, -1};
        for (int e = 0; e < ENTRIES; e++) begin
          known[s][set][e] = 1'b0;
        end
      end
    end

    // Send every set's walk of a step, spread over the slices so that no slice takes two misses in a row, and check
    // each walk once all have filled. Entry e of a set is PD entry set + 64 * ((set + e) % 8), so the walks of one step
    // in one slice read different PD lines.
    hits = 0;
    misses = 0;
    foreach (walked[step]) begin
      entry = walked[step];
      port = 0;
      for (int set = 0; set < 64; set++) begin
        for (int s = 0; s < 4; s++) begin
          if (set != SKIPPED_SET) begin
            vpn = steer(vpn_of(1, 1, set + 64 * ((set + entry) % 8), random_below(512)), s);
            tables.set_entry(memory, root, 0, vpn, tables.page_entry(page_frame(vpn, 1), PERM_ALL));
            address = tables.entry_address(memory, root, 1, vpn, PERM_ALL);
            pd_lines[s][set] = address[48:3];
            pd_reads[s][set] = u_l2.reads_by(s, pd_lines[s][set]);
            board.push(port, vpn);
            port = (port + 1) % 16;
          end
        end
      end
      u_ports.drain(4000, "walks of one step in every set");

      for (int s = 0; s < 4; s++) begin
        for (int set = 0; set < 64; set++) begin
          if (set != SKIPPED_SET) begin
            missed = (u_l2.reads_by(s, pd_lines[s][set]) != pd_reads[s][set]);
            if (missed && known[s][set][entry]) begin
              report_error($sformatf("slice %0d set %0d step %0d: entry %0d missed although it was known to be cached",
                                     s, set, step, entry));
            end
            if (missed) begin
              // Keep what the insert may not evict once the set is full
              misses = misses + 1;
              if (filled[s][set] == 4) begin
                for (int e = 0; e < ENTRIES; e++) begin
                  if (e != last[s][set][0] && e != last[s][set][1]) begin
                    known[s][set][e] = 1'b0;
                  end
                end
              end else begin
                filled[s][set] = filled[s][set] + 1;
              end
            end else begin
              hits = hits + 1;
            end
            known[s][set][entry] = 1'b1;
            if (last[s][set][1] != entry) begin
              last[s][set][0] = last[s][set][1];
              last[s][set][1] = entry;
            end
          end
        end
      end
    end
    progress($sformatf("%0d walks hit and %0d missed over %0d sets in each slice", hits, misses, 63));
    if (hits == 0 || misses == 0) begin
      report_error("the replacement sequence did not both hit and miss");
    end
    u_l2.latency = L2_LATENCY;
  endtask

  // Walk one entry of the set in every slice, wait for its leaf read, and report which slices read its PD line
  task automatic victim_step(input logic [35:0] regions [4][8], input logic [45:0] pd_lines [4][8], input int entry,
                             input int port, output bit missed [4]);
    logic [35:0] vpn;
    logic [48:0] address;
    logic [45:0] leaf_lines [4];
    int leaf_reads [4];
    int pd_reads [4];
    int waited;
    bit all_read;
    for (int s = 0; s < 4; s++) begin
      vpn = steer(regions[s][entry] + 36'(random_below(512)), s);
      address = tables.entry_address(reference.live(), root, 0, vpn, PERM_ALL);
      leaf_lines[s] = address[48:3];
      leaf_reads[s] = u_l2.reads_of(leaf_lines[s]);
      pd_reads[s] = u_l2.reads_of(pd_lines[s][entry]);
      board.push(4 * s + port, vpn);
    end
    waited = 0;
    all_read = 1'b0;
    while (!all_read && waited < 3000) begin
      wait_cycles(1);
      waited = waited + 1;
      all_read = 1'b1;
      for (int s = 0; s < 4; s++) begin
        all_read = all_read && (u_l2.reads_of(leaf_lines[s]) > leaf_reads[s]);
      end
    end
    wait_cycles(10);
    for (int s = 0; s < 4; s++) begin
      missed[s] = (u_l2.reads_of(pd_lines[s][entry]) != pd_reads[s]);
    end
  endtask

  // Keep three entries of one walk-cache set known to be cached in every slice. Each round walks them one after another
  // and then inserts an entry not known to be cached. A pseudo-LRU victim is never one of the two entries used last,
  // so those two and the new entry are the next round's known entries. A walk whose PD entry hits reads only its
  // leaf line, and one that misses reads the PD line first.
  task automatic walk_cache_victims();
    localparam int ENTRIES = 8;
    localparam int ROUNDS = 12;
    int sets [4] = '{5, 34, 50, 53};
    page_memory memory;
    logic [35:0] regions [4][ENTRIES];
    logic [45:0] pd_lines [4][ENTRIES];
    logic [48:0] address;
    int known [4][3];
    int fresh [4];
    int pd_reads [4][ENTRIES];
    int inserts [4];
    logic [45:0] leaf_lines [4];
    int leaf_reads [4];
    int waited;
    bit all_read;
    logic [35:0] vpn;
    bit missed [4];
    progress("one walk-cache set in every slice: two entries used last must survive an insert");
    memory = reference.live();
    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < ENTRIES; i++) begin
        regions[s][i] = vpn_of(1, 20 + s, sets[s] + 64 * i, 0);
        void'(tables.map_region(memory, root, regions[s][i], 1, PERM_ALL));
        address = tables.entry_address(memory, root, 1, regions[s][i], PERM_ALL);
        pd_lines[s][i] = address[48:3];
      end
      inserts[s] = 0;
    end

    // Fill the empty set with entries 0 to 3, in ways 0 to 3, and use 0 and 1 again
    for (int i = 0; i < 4; i++) begin
      victim_step(regions, pd_lines, i, 0, missed);
    end
    for (int round = 0; round < 2; round++) begin
      victim_step(regions, pd_lines, 0, 1, missed);
      victim_step(regions, pd_lines, 1, 1, missed);

      // Insert entry 4, then entry 5. The two entries used last share one half of the set each time, so the tree
      // pseudo-LRU victim is the least recently used entry, entry 2 and then entry 3.
      victim_step(regions, pd_lines, 4 + round, 2, missed);
    end

    // Require hits for entries 4, 5, 0 and 1, which leaves entries 5, 0 and 1 known to be cached
    for (int k = 0; k < 4; k++) begin
      victim_step(regions, pd_lines, (k + 4) % 6, 3, missed);
      for (int s = 0; s < 4; s++) begin
        if (missed[s]) begin
          report_error($sformatf("slice %0d: entry %0d of set %0d was evicted before the least recently used entry",
                                 s, (k + 4) % 6, sets[s]));
        end
        if (k > 0) begin
          known[s][k - 1] = (k + 4) % 6;
        end
      end
    end
    u_ports.drain(4000, "first entries of the walk-cache set");

    for (int round = 0; round < ROUNDS; round++) begin
      // Walk the known entries in a random order, twelve cycles apart
      for (int s = 0; s < 4; s++) begin
        for (int k = 2; k > 0; k--) begin
          int other;
          int swap;
          other = random_below(k + 1);
          swap = known[s][k];
          known[s][k] = known[s][other];
          known[s][other] = swap;
        end
        for (int i = 0; i < ENTRIES; i++) begin
          pd_reads[s][i] = u_l2.reads_of(pd_lines[s][i]);
        end
      end
      for (int k = 0; k < 3; k++) begin
        for (int s = 0; s < 4; s++) begin
          board.push(4 * s + k, steer(regions[s][known[s][k]] + 36'(random_below(512)), s));
        end
        wait_cycles(12);
      end

      // Insert an entry that is not known to be cached, and wait for its leaf read
      for (int s = 0; s < 4; s++) begin
        fresh[s] = random_below(ENTRIES);
        while (fresh[s] == known[s][0] || fresh[s] == known[s][1] || fresh[s] == known[s][2]) begin
          fresh[s] = random_below(ENTRIES);
        end
        vpn = steer(regions[s][fresh[s]] + 36'(random_below(512)), s);
        address = tables.entry_address(memory, root, 0, vpn, PERM_ALL);
        leaf_lines[s] = address[48:3];
        leaf_reads[s] = u_l2.reads_of(leaf_lines[s]);
        board.push(4 * s + 3, vpn);
      end
      waited = 0;
      all_read = 1'b0;
      while (!all_read && waited < 3000) begin
        wait_cycles(1);
        waited = waited + 1;
        all_read = 1'b1;
        for (int s = 0; s < 4; s++) begin
          all_read = all_read && (u_l2.reads_of(leaf_lines[s]) > leaf_reads[s]);
        end
      end
      wait_cycles(10);

      // Require a hit for every known entry
      for (int s = 0; s < 4; s++) begin
        for (int k = 0; k < 3; k++) begin
          if (u_l2.reads_of(pd_lines[s][known[s][k]]) != pd_reads[s][known[s][k]]) begin
            report_error($sformatf("slice %0d round %0d: entry %0d of set %0d, cached and walked %0d of 3, missed", s,
                                   round, known[s][k], sets[s], k + 1));
          end
        end
        if (u_l2.reads_of(pd_lines[s][fresh[s]]) != pd_reads[s][fresh[s]]) begin
          inserts[s] = inserts[s] + 1;
        end
        known[s][0] = known[s][1];
        known[s][1] = known[s][2];
        known[s][2] = fresh[s];
      end
    end
    u_ports.drain(4000, "walk-cache set");
    for (int s = 0; s < 4; s++) begin
      progress($sformatf("slice %0d: %0d of %0d new entries inserted into set %0d", s, inserts[s], ROUNDS, sets[s]));
      if (inserts[s] < ROUNDS / 3) begin
        report_error($sformatf("slice %0d: only %0d inserts into set %0d, so its victims were hardly checked", s,
                               inserts[s], sets[s]));
      end
    end
  endtask

  // Insert tag T0 from six walks on PD entry 40 + w, then tag T1 from three walks on PD entry 104 + w, which share
  // one walk-cache set, and walk both entries again through the cache
  task automatic insert_pair(input int round);
    localparam int FIRST_WALKS = 6;
    localparam int SECOND_WALKS = 3;
    page_memory memory;
    logic [35:0] regions [2];
    logic [45:0] lines [2];
    logic [48:0] address;
    int word;
    int slice;
    int waited;
    memory = reference.live();
    word = (round * 3 + random_below(2)) % 8;
    slice = round % 4;
    for (int i = 0; i < 2; i++) begin
      regions[i] = vpn_of(1, 2, 40 + 64 * i + 16 * round + word, 0);
      void'(tables.map_region(memory, root, regions[i], 1, 3'(random_word()) | 3'b001));
      address = tables.entry_address(memory, root, 1, regions[i], PERM_ALL);
      lines[i] = address[48:3];
      u_l2.hold(lines[i]);
    end

    // Send the first entry's walks before the second's, so the scheduler takes them first
    for (int k = 0; k < FIRST_WALKS; k++) begin
      board.push(k, steer(regions[0] + 36'(random_below(64) * 8 + k), slice));
    end
    wait_cycles(20);
    for (int k = 0; k < SECOND_WALKS; k++) begin
      board.push(FIRST_WALKS + k, steer(regions[1] + 36'(random_below(64) * 8 + k), slice));
    end
    waited = 0;
    while (!(u_l2.was_read(lines[0]) && u_l2.was_read(lines[1])) && waited < 2000) begin
      wait_cycles(1);
      waited = waited + 1;
    end
    wait_cycles(L2_LATENCY + 20);
    u_l2.release_line(lines[0]);
    wait_cycles(1);
    u_l2.release_line(lines[1]);
    u_ports.drain(3000, "walks that insert into one set");

    // Walk both entries again, which must hit in the walk cache
    board.clear_port_statistics();
    for (int k = 0; k < 8; k++) begin
      board.push(k, steer(regions[k % 2] + 36'(random_below(512)), slice));
    end
    u_ports.drain(3000, "walks through the inserted entries");
    for (int p = 0; p < 8; p++) begin
      if (board.port_round_trip_max[p] > ROUND_TRIP + 100) begin
        report_error($sformatf("set %0d: walk on port %0d took %0d cycles, so its PD entry was not cached",
                               (40 + 16 * round + word) % 64, p, board.port_round_trip_max[p]));
      end
    end
  endtask

  // Change the tables in place with new page tables, rewritten entries, a moved 2 MB page and a new PD table
  function automatic void change_tables(int salt);
    page_memory memory;
    logic [48:0] address;
    logic [63:0] entry;
    logic [39:0] old_table;
    logic [39:0] new_table;
    int k;
    memory = reference.live();
    k = random_below(small_regions.size());
    small_tables[k] = tables.map_region(memory, root, small_regions[k], salt, PERM_ALL);
    k = random_below(small_regions.size());
    for (int i = 0; i < 512; i++) begin
      memory.write_word({small_tables[k], i[8:0]},
                        tables.page_entry(page_frame(small_regions[k] + 36'(i), salt), 3'(random_word())));
    end
    k = random_below(large_pages.size());
    tables.map_large(memory, root, large_pages[k], salt, 3'(random_word()) | 3'b001);
    address = tables.entry_address(memory, root, 2, small_regions[0], PERM_ALL);
    entry = memory.read_word(address);
    old_table = entry[51:12];
    new_table = tables.allocate_table();
    for (int i = 0; i < 512; i++) begin
      memory.write_word({new_table, i[8:0]}, memory.read_word({old_table, i[8:0]}));
    end
    memory.write_word(address, tables.pointer_entry(new_table, PERM_ALL));
    k = random_below(small_regions.size());
    small_tables[k] = tables.map_region(memory, root, small_regions[k], salt + 1, PERM_ALL);
  endfunction

  // Build a second tree that maps every region to other frames
  function automatic void new_tree(int salt);
    page_memory memory;
    root = tables.allocate_table();
    void'(reference.open_version(root));
    memory = reference.live();
    foreach (small_regions[k]) begin
      small_tables[k] = tables.map_region(memory, root, small_regions[k], salt, PERM_ALL);
    end
    foreach (large_pages[k]) begin
      tables.map_large(memory, root, large_pages[k], salt, 3'(random_word()) | 3'b001);
    end
  endfunction

  // Change tables, flush and change the root while walks are in flight
  task automatic test_flush();
    build_tables(8, 4);
    bring_up();
    u_pass.mode = 2;
    u_l2.ready_percent = 70;
    board.set_limits(6);
    feed(0, 15, PATTERN_RANDOM);
    for (int round = 0; round < 3; round++) begin
      wait_cycles(1200 + random_below(400));
      progress("changing tables in place, then flushing");
      void'(reference.open_version(root));
      change_tables(2 + 2 * round);
      flush(1'b1);
      wait_cycles(1200 + random_below(400));
      progress("new root while walks are in flight");
      new_tree(10 + round);
      if (round == 1) begin
        write_root(root, 1'b0);
        flush(1'b1);
      end else begin
        write_root(root, 1'b1);
      end
    end
    wait_cycles(1000);
    stop_feeding();
    u_ports.drain(6000, "flush");
    u_l2.ready_percent = 100;
    for (int round = 0; round < 5; round++) begin
      flush_line(round);
    end
    board.set_limits(16);
    for (int round = 0; round < 2; round++) begin
      flush_fill_port(round);
    end
  endtask

  // Hold the lines of sixteen misses of port 0, four in each slice, and return them together while a flush starts, so
  // that completions of every slice queue for port 0 as the flush pulse passes
  task automatic flush_fill_port(input int round);
    logic [45:0] lines [16];
    logic [35:0] vpn;
    int region;
    int waited;
    bit all_read;
    longint fills_before;
    for (int i = 0; i < 16; i++) begin
      region = i % small_regions.size();
      vpn = steer(small_regions[region] + 36'(random_below(512)), i % 4);
      lines[i] = leaf_line(region, vpn);
      u_l2.hold(lines[i]);
      board.push(0, vpn);
    end
    waited = 0;
    all_read = 1'b0;
    while (!all_read && waited < 3000) begin
      wait_cycles(1);
      waited = waited + 1;
      all_read = 1'b1;
      foreach (lines[i]) begin
        all_read = all_read & u_l2.was_read(lines[i]);
      end
    end
    if (!all_read) begin
      report_error("the sixteen misses of port 0 did not all read their held lines");
    end
    wait_cycles(L2_LATENCY);

    // Release the lines a little before the flush write reaches the core
    fills_before = board.port_fills[0];
    fork
      flush(1'b0);
      begin
        wait_cycles(40 + 8 * round);
        foreach (lines[i]) begin
          u_l2.release_line(lines[i]);
        end
      end
    join
    progress($sformatf("round %0d: %0d of 16 fills on port 0 came between the flush write and its response", round,
                       board.port_fills[0] - fills_before));
    wait_flush(reference.current_version());
    u_ports.drain(3000, "completions queued for one port across a flush");
  endtask

  // Hold a line read by old walks across a flush, and send a walk on a remapped page of it after the flush. Rounds 2
  // and 3 return that walk's PD line just before the held line, so it meets the line while it is staged. Round 4
  // flushes again before the first flush is done, so the late walk may use the line read before both.
  task automatic flush_line(input int round);
    localparam int OLD_WALKS = 7;
    page_memory memory;
    int region;
    int slice;
    int reads_start;
    int version_before;
    int version;
    int waited;
    logic [35:0] base;
    logic [35:0] late;
    logic [45:0] line;
    logic [45:0] pd_line;
    logic [48:0] address;
    logic [63:0] data;
    bit hold_pd;
    region = round % small_regions.size();
    slice = round % 4;
    hold_pd = (round == 2 || round == 3);
    base = steer(small_regions[region] + 36'(random_below(64) * 8), slice);
    late = base + 36'(OLD_WALKS);
    line = leaf_line(region, base);
    memory = reference.live();
    address = tables.entry_address(memory, root, 1, late, PERM_ALL);
    pd_line = address[48:3];
    progress($sformatf("round %0d: line %h held across a flush, %0s", round, line,
                       (round < 2) ? "new walk meets the open read" :
                       (round < 4) ? "new walk meets the staged line" : "second flush before the first is done"));

    // Cache the upper levels in the slice, then send the old walks on distinct words
    board.push(0, steer(small_regions[region] + 36'(random_below(512)), slice));
    u_ports.drain(3000, "upper levels");
    u_l2.hold(line);
    reads_start = u_l2.reads_of(line);
    for (int k = 0; k < OLD_WALKS; k++) begin
      board.push(1 + k, base + 36'(k));
    end
    waited = 0;
    while (!u_l2.was_read(line) && waited < 2000) begin
      wait_cycles(1);
      waited = waited + 1;
    end
    wait_cycles(ALLOCATE_CYCLES);

    // Remap the late page after the line was read, then flush
    version_before = reference.current_version();
    void'(reference.open_version(root));
    memory = reference.live();
    memory.write_word(tables.entry_address(memory, root, 0, late, PERM_ALL),
                      tables.page_entry(page_frame(late, 40 + round), 3'(random_word()) | 3'b001));
    if (hold_pd) begin
      u_l2.hold(pd_line);
    end
    flush(1'b0);
    version = reference.current_version();
    board.push(8, late);
    if (round == 4) begin
      wait_cycles(20);
      flush(1'b0);
      board.allow_older(8, version_before);
    end

    // Poll once while the old walks wait for their line, which must find the flush pending
    read_register(REG_FLUSH, data);
    progress($sformatf("round %0d: FLUSH reads %0d while %0d old walks of slice %0d wait for their line", round,
                       data[0], OLD_WALKS, slice));

    // Wait for the late walk to reach the line, or its PD line when that is held
    waited = 0;
    if (hold_pd) begin
      while (!u_l2.was_read(pd_line) && waited < 3000) begin
        wait_cycles(1);
        waited = waited + 1;
      end
      wait_cycles(L2_LATENCY + 20);
      u_l2.release_line(pd_line);
      wait_cycles((round == 2) ? 1 : 4);
    end else begin
      while (u_l2.reads_of(line) - reads_start < 2 && waited < 3000) begin
        wait_cycles(1);
        waited = waited + 1;
      end
    end
    u_l2.release_line(line);
    wait_flush(version);
    if (round == 4 && board.outstanding[8] != 0) begin
      report_error("flush done before the fill of the walk taken between the two flushes");
    end
    u_ports.drain(3000, "line held across a flush");
    progress($sformatf("round %0d: %0d reads of the line", round, u_l2.reads_of(line) - reads_start));
    if (round < 4 && u_l2.reads_of(line) - reads_start != 2) begin
      report_error($sformatf("walk taken after the flush shared the read of line %h from before it", line));
    end
  endtask

  // Two flushes leave two walks of slice 3 as old open heads of one PT line, and an old joiner then needs that line.
  // The first round puts the heads on walks 1 and 2 and the joiner on walk 3, so the head indices OR to the joiner's
  // own. The second puts them on walks 11 and 13 with a filler on walk 12 and the joiner on walk 14, so the head
  // indices OR to walk 15, which heads nothing. Each round uses a 2 MB region of its own.
  task automatic test_two_heads();
    localparam int SLICE = 3;
    localparam int LOW_HOLDERS = 11;
    logic [35:0] first_vpns [3] = '{36'ha48c7e4c8, 36'ha48c7e4c9, 36'ha48c7e4ca};
    logic [35:0] second_vpns [3] = '{36'h5bd69c76b, 36'h5bd69c76d, 36'h5bd69c76e};
    logic [35:0] holders [$];
    logic [35:0] fillers [$];
    page_memory memory;
    build_tables(2, 0);
    memory = reference.live();
    void'(tables.map_region(memory, root, {first_vpns[0][35:9], 9'd0}, 1, PERM_ALL));
    holders.push_back(steer(small_regions[0] + 36'(random_below(512)), SLICE));
    void'(tables.map_region(memory, root, {second_vpns[0][35:9], 9'd0}, 1, PERM_ALL));
    reference.restart(root);
    bring_up();
    u_pass.mode = 2;
    u_l2.latency = L2_FAST;

    // Switch the page walk cache off, so that every walk reads all four levels
    write_register(REG_CONTROL, 64'd1, 64'd1, '1);

    // Run heads on walks 1 and 2, joiner on walk 3
    two_heads_round(first_vpns, holders, fillers, 0);

    // Skip the second round while a first-round miss has no fill, since its walk would shift every index
    if (board.unfilled() != 0) begin
      progress("second round skipped, since a walk of the first round is still live");
    end else begin
      // Run heads on walks 11 and 13, filler on walk 12, joiner on walk 14
      holders.delete();
      for (int k = 0; k < LOW_HOLDERS; k++) begin
        holders.push_back(steer(small_regions[1] + 36'(32 * k + random_below(8)), SLICE));
      end
      fillers.push_back(steer(small_regions[1] + 36'(32 * LOW_HOLDERS + random_below(8)), SLICE));
      two_heads_round(second_vpns, holders, fillers, 4);
    end
    u_l2.latency = L2_LATENCY;
  endtask

  // One round of two old heads and an old joiner in slice 3. The holders take the lowest walks and the fillers the
  // walks between the heads, each on a held leaf line of its own. Holders use a port of their own, the three walks on
  // the shared line the next three ports, and the fillers the port after those.
  task automatic two_heads_round(input logic [35:0] vpns [3], input logic [35:0] holders [$],
                                 input logic [35:0] fillers [$], input int port);
    localparam int SLICE = 3;
    localparam int DECIDE_CYCLES = 60;
    localparam int FILL_CYCLES = 400;
    logic [45:0] holder_lines [$];
    logic [45:0] filler_lines [$];
    logic [45:0] line;
    logic [45:0] pd_line;
    logic [48:0] address;
    int expected_fills [16];
    int first_head;
    int second_head;
    int joiner;
    int line_start;
    int pd_start;
    int version;
    int waited;
    first_head = holders.size();
    second_head = first_head + fillers.size() + 1;
    joiner = second_head + 1;
    foreach (vpns[k]) begin
      if (slice_of(vpns[k]) != 2'(SLICE)) begin
        report_error($sformatf("vpn %h steers to slice %0d, expected %0d", vpns[k], slice_of(vpns[k]), SLICE));
      end
    end
    line = leaf_line_at(vpns[0]);
    address = tables.entry_address(reference.live(), root, 1, vpns[0], PERM_ALL);
    pd_line = address[48:3];
    foreach (holders[k]) begin
      holder_lines.push_back(leaf_line_at(holders[k]));
    end
    foreach (fillers[k]) begin
      filler_lines.push_back(leaf_line_at(fillers[k]));
    end
    board.clear_port_statistics();

    // Hold the walks below the first head on lines of their own
    if (holders.size() == 1) begin
      progress($sformatf("walk 0 of slice %0d held on line %h", SLICE, holder_lines[0]));
    end else begin
      progress($sformatf("walks 0 to %0d of slice %0d held on lines of their own", first_head - 1, SLICE));
    end
    foreach (holders[k]) begin
      u_l2.hold(holder_lines[k]);
      board.push(port, holders[k]);
    end
    foreach (holders[k]) begin
      wait_reads(holder_lines[k], 1, "held walk");
      expect_walk(holder_lines[k], SLICE, k);
    end

    // Start the first head of the shared line
    progress($sformatf("vpn %h heads a held read of line %h on walk %0d", vpns[0], line, first_head));
    u_l2.hold(line);
    line_start = u_l2.reads_of(line);
    board.push(port + 1, vpns[0]);
    wait_reads(line, line_start + 1, "first head");
    expect_walk(line, SLICE, first_head);

    // Hold the fillers above the first head, then flush
    foreach (fillers[k]) begin
      progress($sformatf("filler vpn %h held on line %h on walk %0d", fillers[k], filler_lines[k],
                         first_head + 1 + k));
      u_l2.hold(filler_lines[k]);
      board.push(port + 4, fillers[k]);
      wait_reads(filler_lines[k], 1, "filler");
      expect_walk(filler_lines[k], SLICE, first_head + 1 + k);
    end
    flush(1'b0);

    // Start the second head, which cannot join the old read
    progress($sformatf("vpn %h heads a second held read of line %h on walk %0d after the flush", vpns[1], line,
                       second_head));
    board.push(port + 2, vpns[1]);
    wait_reads(line, line_start + 2, "second head");
    expect_walk(line, SLICE, second_head);

    // Hold the joiner on its PD line, then flush again so that both heads and the joiner are old
    progress($sformatf("vpn %h held on PD line %h on walk %0d, then a second flush", vpns[2], pd_line, joiner));
    u_l2.hold(pd_line);
    pd_start = u_l2.reads_of(pd_line);
    board.push(port + 3, vpns[2]);
    wait_reads(pd_line, pd_start + 1, "joiner");
    expect_walk(pd_line, SLICE, joiner);
    version = reference.current_version();
    flush(1'b0);

    // Return the PD line, and let the joiner join an open read of the shared line
    wait_cycles(L2_FAST);
    u_l2.release_line(pd_line);
    waited = 0;
    while (u_l2.returned_at(pd_line) < 0 && waited < FILL_CYCLES) begin
      wait_cycles(1);
      waited = waited + 1;
    end
    wait_cycles(DECIDE_CYCLES);
    if (u_l2.reads_of(line) - line_start != 2) begin
      report_error($sformatf("line %h read %0d times before its return, expected 2 with the joiner joined", line,
                             u_l2.reads_of(line) - line_start));
    end

    // Return both reads of the shared line, and require each of its three walks to fill once
    progress($sformatf("returning both reads of line %h", line));
    u_l2.release_line(line);
    waited = 0;
    while (board.outstanding[port + 1] + board.outstanding[port + 2] + board.outstanding[port + 3] != 0 &&
           waited < FILL_CYCLES) begin
      wait_cycles(1);
      waited = waited + 1;
    end
    for (int k = 0; k < 3; k++) begin
      if (board.outstanding[port + 1 + k] != 0) begin
        report_error($sformatf("vpn %h on walk %0d has no fill %0d cycles after line %h was returned", vpns[k],
                               (k == 0) ? first_head : second_head + k - 1, FILL_CYCLES, line));
      end
    end
    progress($sformatf("%0d of 3 walks on line %h filled within %0d cycles", board.port_fills[port + 1] +
                       board.port_fills[port + 2] + board.port_fills[port + 3], line, waited));

    // Release the holders and fillers, and require the flush to finish with every miss filled once
    foreach (holder_lines[k]) begin
      u_l2.release_line(holder_lines[k]);
    end
    foreach (filler_lines[k]) begin
      u_l2.release_line(filler_lines[k]);
    end
    u_ports.drain(FILL_CYCLES, "walks on the shared line, the holders and the fillers");
    wait_flush(version);
    wait_cycles(100);
    expected_fills = '{default: 0};
    expected_fills[port] = holders.size();
    expected_fills[port + 1] = 1;
    expected_fills[port + 2] = 1;
    expected_fills[port + 3] = 1;
    expected_fills[port + 4] = fillers.size();
    for (int p = 0; p < 16; p++) begin
      if (board.port_fills[p] != expected_fills[p]) begin
        report_error($sformatf("port %0d got %0d fills, expected %0d", p, board.port_fills[p], expected_fills[p]));
      end
    end
    if (u_l2.reads_of(line) - line_start != 2) begin
      report_error($sformatf("line %h read %0d times, expected 2", line, u_l2.reads_of(line) - line_start));
    end
  endtask

  // Wait until the L2 has taken a number of reads of a line
  task automatic wait_reads(input logic [45:0] line, input int count, input string what);
    int waited;
    waited = 0;
    while (u_l2.reads_of(line) < count && waited < 3000) begin
      wait_cycles(1);
      waited = waited + 1;
    end
    if (u_l2.reads_of(line) < count) begin
      report_error($sformatf("%s: line %h read %0d times, expected %0d", what, line, u_l2.reads_of(line), count));
    end
  endtask

  // Check the slice and walk of the last read of a line
  function automatic void expect_walk(logic [45:0] line, int slice, int walk);
    logic [7:0] id;
    id = u_l2.seen_id[line];
    if (id != {2'(slice), 6'(walk)}) begin
      report_error($sformatf("line %h read by slice %0d walk %0d, expected slice %0d walk %0d", line, id[7:6],
                             id[5:0], slice, walk));
    end
  endfunction

  // Core reset alone in mid-traffic, three times
  task automatic test_core_reset();
    longint accepted_before;
    build_tables(8, 4);
    bring_up();
    u_pass.mode = 2;
    u_l2.ready_percent = 80;
    feed(0, 15, PATTERN_RANDOM);
    wait_cycles(2000);

    // Reset, then hold ROOT back while misses wait for it
    progress("core reset in mid-traffic");
    if (board.unfilled() == 0) begin
      report_error("no walk in flight when the reset came");
    end
    core_reset(40);
    reference.restart(root);
    progress("reset released, so misses wait for ROOT");
    accepted_before = board.accepted_total;
    wait_cycles(300);
    check_register(REG_STATUS, 64'd0, "status after a core reset");
    check_register(REG_CONTROL, 64'd3, "control after a core reset");
    if (board.accepted_total != accepted_before) begin
      report_error("a miss was taken before ROOT was written");
    end
    write_root(root, 1'b0);
    wait_cycles(30);
    if (board.accepted_total < accepted_before + 16) begin
      report_error($sformatf("only %0d misses taken after ROOT", board.accepted_total - accepted_before));
    end
    wait_flush(reference.current_version());
    wait_cycles(2000);

    // Reset, then ROOT on the first ring cycle after it
    progress("core reset, then ROOT on the first ring cycle");
    core_reset(25);
    reference.restart(root);
    write_root(root, 1'b1);
    wait_cycles(2000);

    // Reset with a CONTROL write crossing into the core domain during it
    progress("core reset with a CONTROL write in flight");
    fork
      core_reset(200);
      begin
        wait_cycles(5);
        write_register(REG_CONTROL, 64'd1, 64'd1, '1);
      end
    join
    reference.restart(root);
    accepted_before = board.accepted_total;
    check_register(REG_CONTROL, 64'd1, "control written during the core reset");
    if (board.accepted_total != accepted_before) begin
      report_error("a miss was taken before ROOT was written");
    end
    write_register(REG_CONTROL, 64'd3, 64'd3, '1);
    write_root(root, 1'b1);
    wait_cycles(2000);

    // Reset for one edge with test_mode at 1, which takes both synchronizers out of the reset path. The mode changes
    // while the core reset is asserted and the ring reset is not, where both reset paths give the same level.
    progress("one-cycle core reset in mid-traffic with test_mode at 1");
    if (board.unfilled() == 0) begin
      report_error("no walk in flight when the reset came");
    end
    @(negedge core_clk);
    core_rst_n = 1'b0;
    test_mode = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(posedge core_clk);
    if (!l2_rsp_ready || miss_ready != 16'd0) begin
      report_error($sformatf("l2_rsp_ready %0d miss_ready %h at the first edge after a test-mode reset", l2_rsp_ready,
                             miss_ready));
    end
    reference.restart(root);
    accepted_before = board.accepted_total;
    check_register(REG_STATUS, 64'd0, "status after a test-mode core reset");
    check_register(REG_CONTROL, 64'd3, "control after a test-mode core reset");
    if (board.accepted_total != accepted_before) begin
      report_error("a miss was taken before ROOT was written");
    end
    write_root(root, 1'b1);
    wait_cycles(1500);

    // Reset the ring node for one ring cycle with test_mode at 1, and read on the first ring cycle after it
    progress("one-cycle ring reset with test_mode at 1");
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    check_register(REG_ROOT, {1'b1, 23'd0, root}, "root after a test-mode ring reset");
    wait_cycles(500);
    stop_feeding();
    u_ports.drain(6000, "core reset");
  endtask

  // Ring reset alone in mid-traffic
  task automatic test_ring_reset();
    longint fills_before;
    logic [63:0] data;
    logic [63:0] response;
    bit ok;
    logic [39:0] other_root;
    page_memory memory;
    int offsets [6] = '{0, 1, 2, 4, 7, 11};
    build_tables(8, 4);
    bring_up();
    u_pass.mode = 2;
    warm_caches("warm-up");
    feed(0, 15, PATTERN_RANDOM);
    wait_cycles(1500);

    // A write sent during the reset must be dropped
    progress("ring reset in mid-traffic");
    fills_before = board.fills_total;
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    u_ring.send_only({COMMAND_WRITE, 6'd0, REG_CONTROL, 64'd0});
    repeat (3) @(negedge ring_clk);
    if (board.fills_total == fills_before) begin
      report_error("no fill while the ring was in reset");
    end
    ring_rst_n = 1'b1;

    // Read on the first ring cycle the node can take
    @(negedge ring_clk);
    check_register(REG_CONTROL, 64'd3, "control after a write sent during the ring reset");

    // Drop writes cut short by a ring reset upstream, after each number of flits
    progress("writes cut short upstream");
    for (int flits = 1; flits < 5; flits++) begin
      u_ring.send_cut({COMMAND_WRITE, 6'd0, REG_CONTROL, 64'd0}, flits);
      check_register(REG_CONTROL, 64'd3, $sformatf("control after a write cut after %0d flits", flits));
    end

    // A ROOT write cut by a ring reset is applied whole or not at all
    memory = reference.live();
    foreach (offsets[k]) begin
      progress($sformatf("ring reset %0d cycles after a ROOT write", offsets[k]));
      other_root = tables.allocate_table();
      for (int i = 0; i < 512; i++) begin
        memory.write_word({other_root, i[8:0]}, memory.read_word({root, i[8:0]}));
      end
      fills_before = board.fills_total;
      board.guard_flush(u_ports.cycle);
      fork
        u_ring.access(COMMAND_WRITE, REG_ROOT, {24'd0, other_root}, response, ok);
        begin
          repeat (5 + offsets[k]) @(negedge ring_clk);
          ring_rst_n = 1'b0;
          repeat (4) @(negedge ring_clk);
          ring_rst_n = 1'b1;
        end
      join
      @(negedge ring_clk);
      read_register(REG_ROOT, data);
      if (data == {1'b1, 23'd0, other_root}) begin
        root = other_root;
        reference.replace_root(root);
        wait_flush(reference.current_version());
      end else begin
        // Drop the guard, since no flush started
        board.flush_guard.delete();
        if (data != {1'b1, 23'd0, root}) begin
          report_error($sformatf("ROOT reads %h after a cut write of %h over %h", data, other_root, root));
        end
      end
      if (ok && data[39:0] != other_root) begin
        report_error("a ROOT write was answered but not applied");
      end
      if (board.fills_total == fills_before) begin
        report_error("no fill around the ring reset");
      end
      wait_cycles(300);
    end
    stop_feeding();
    u_ports.drain(6000, "ring reset");
  endtask

  // Resume a parked walk
  task automatic resume(input logic [1:0] slice, input logic [5:0] walk, input bit abort);
    write_register(REG_RESUME, {55'd0, abort, slice, walk}, 64'd0, '1);
  endtask

  // Faults, their records and resumes, flushes while walks are parked
  task automatic test_faults();
    page_memory memory;
    logic [35:0] faulting [8];
    logic [63:0] entry;
    logic [48:0] address;
    logic [1:0] slices [$];
    logic [5:0] walks [$];
    int ports [$];
    int tags [$];
    int found;
    bit parked;
    bit abort;
    int abort_ports [4] = '{10, 11, 12, 15};
    build_tables(4, 2);
    memory = reference.live();

    // Map the page that faults at PT level outside the regions that ordinary traffic walks
    void'(tables.map_region(memory, root, vpn_of(1, 2, 100, 0), 1, PERM_ALL));

    // Entries that fault at every level
    faulting[0] = vpn_of(1, 2, 100, 77);
    faulting[1] = vpn_of(1, 2, 40, 9);
    faulting[2] = vpn_of(1, 9, 0, 0) + 36'd5;
    faulting[3] = vpn_of(5, 0, 0, 0) + 36'd6;
    faulting[4] = vpn_of(6, 1, 1, 1);
    faulting[5] = vpn_of(1, 10, 2, 3);
    faulting[6] = vpn_of(1, 3, 20, 4);
    faulting[7] = faulting[0];
    address = tables.entry_address(memory, root, 0, faulting[0], PERM_ALL);
    entry = random_word();
    entry[0] = 1'b0;
    memory.write_word(address, entry);
    entry = tables.pointer_entry(tables.allocate_table(), PERM_ALL);
    entry[7] = 1'b1;
    memory.write_word({root, faulting[4][35:27]}, entry);
    entry = tables.pointer_entry(tables.allocate_table(), PERM_ALL);
    entry[7] = 1'b1;
    tables.set_entry(memory, root, 2, faulting[5], entry);
    entry = tables.large_entry(large_frame(faulting[6], 1), PERM_ALL);
    entry[16] = 1'b1;
    tables.set_entry(memory, root, 1, faulting[6], entry);
    reference.restart(root);
    bring_up();
    u_pass.mode = 2;

    // Park eight walks beside ordinary traffic, and two more in each slice under the faulting PML4 entries, on ports
    // whose walks are aborted later
    progress("sixteen faulting misses beside ordinary traffic, at least two in each slice");
    u_ring.back_to_back = 1'b1;
    board.set_limits(6);
    feed(0, 7, PATTERN_RANDOM);
    foreach (faulting[i]) begin
      board.push(8 + i, faulting[i]);
    end
    for (int s = 0; s < 4; s++) begin
      board.push(abort_ports[s], steer({faulting[3][35:27], 27'(random_word())}, s));
      board.push(abort_ports[(s + 1) % 4], steer({faulting[4][35:27], 27'(random_word())}, s));
    end
    wait_cycles(3200);
    collect_faults(16, 100, found, slices, walks, ports, tags);
    if (found != 16) begin
      report_error($sformatf("%0d fault records, expected 16", found));
    end
    for (int s = 0; s < 4; s++) begin
      int count;
      count = 0;
      foreach (slices[i]) begin
        count = count + ((slices[i] == 2'(s)) ? 1 : 0);
      end
      progress($sformatf("slice %0d reported %0d faults", s, count));
      if (count < 2) begin
        report_error($sformatf("slice %0d reported %0d faults, expected at least 2", s, count));
      end
    end
    check_register(REG_STATUS, 64'd1, "status with every record read");
    check_register(REG_FAULT, 64'd0, "fault record after every record was read");

    // A flush must finish while walks are parked
    progress("flush while walks are parked");
    flush(1'b1);

    // Resumes naming walks that are not parked
    progress("resumes naming walks that are not parked");
    foreach (walks[i]) begin
      for (int other = 0; other < 2; other++) begin
        logic [1:0] slice;
        logic [5:0] walk;
        slice = (other == 0) ? slices[i] : slices[i] + 2'd1;
        walk = (other == 0) ? walks[i] + 6'd1 : walks[i];
        parked = 1'b0;
        foreach (walks[j]) begin
          if (slices[j] == slice && walks[j] == walk) begin
            parked = 1'b1;
          end
        end
        if (!parked) begin
          resume(slice, walk, 1'b1);
        end
      end
    end
    wait_cycles(400);
    if (board.parked_count() != found) begin
      report_error($sformatf("%0d walks parked after resumes to other walks, expected %0d",
                             board.parked_count(), found));
    end

    // Abort a walk in each slice that waits for a held line, which must be ignored since the walk is not parked
    progress("aborts naming walks that wait for a line");
    for (int s = 0; s < 4; s++) begin
      logic [35:0] vpn;
      logic [45:0] line;
      logic [7:0] id;
      int waited;
      vpn = steer(vpn_of(1, 2, 100, 8 * (16 + 4 * s)), s);
      address = tables.entry_address(memory, root, 0, vpn, PERM_ALL);
      line = address[48:3];
      u_l2.hold(line);
      board.push(8 + s, vpn);
      waited = 0;
      while (!u_l2.was_read(line) && waited < 4000) begin
        wait_cycles(1);
        waited = waited + 1;
      end
      id = u_l2.seen_id[line];
      if (id[7:6] != 2'(s)) begin
        report_error($sformatf("read of line %h for slice %0d came with id %h", line, s, id));
      end
      resume(id[7:6], id[5:0], 1'b1);
      u_l2.release_line(line);
    end

    // Fix four tables and retry those walks, and abort the rest
    progress("retry after fixing the tables, abort the others");
    address = tables.entry_address(memory, root, 0, faulting[0], PERM_ALL);
    memory.write_word(address, tables.page_entry(page_frame(faulting[0], 1), 3'b011));
    void'(tables.map_region(memory, root, {faulting[1][35:9], 9'd0}, 1, PERM_ALL));
    void'(tables.map_region(memory, root, {faulting[5][35:9], 9'd0}, 1, PERM_ALL));
    tables.map_large(memory, root, faulting[6], 1, 3'b110);
    foreach (walks[i]) begin
      abort = !(ports[i] == 8 || ports[i] == 9 || ports[i] == 13 || ports[i] == 14);
      board.resumed(ports[i], tags[i], abort, core_cycle);
      resume(slices[i], walks[i], abort);
    end
    stop_feeding();
    u_ports.drain(4000, "resumed walks");

    // Resumes repeated after the walks have left
    progress("resumes repeated after the walks left");
    feed(0, 15, PATTERN_RANDOM);
    wait_cycles(200);
    foreach (walks[i]) begin
      resume(slices[i], walks[i], 1'b1);
    end
    wait_cycles(400);

    // A root write and a flush back to back must leave old walks old
    progress("ROOT then FLUSH with old walks in flight");
    new_tree(20);
    write_root(root, 1'b0);
    flush(1'b1);
    wait_cycles(1500);
    stop_feeding();
    u_ports.drain(6000, "faults");
    check_register(REG_FAULT, 64'd0, "fault record at the end");
    park_every_walk(0);
  endtask

  // Park every walk of one slice, lowest index first, each after it has held a flush alone among parked walks. Flush
  // while they wait to report and again once all are reported, and then resume each walk in a random order, so that
  // every walk index takes a resume meant for it and no other.
  task automatic park_every_walk(input int slice);
    page_memory memory;
    logic [35:0] region;
    logic [35:0] vpns [WALKS];
    logic [45:0] pml4_line;
    logic [1:0] slices [$];
    logic [5:0] walks [$];
    int ports [$];
    int tags [$];
    int found;
    int reported [WALKS];
    int order [WALKS];
    int reads;
    progress($sformatf("every walk of slice %0d parked, one at a time", slice));
    board.set_limits(16);
    u_l2.latency = L2_FAST;

    // Map a region of 4 KB pages that no other traffic walks
    memory = reference.live();
    region = vpn_of(1, 2, 101, 0);
    void'(tables.map_region(memory, root, region, 1, PERM_ALL));

    // Flush behind each walk in turn, then park it under the PML4 entry that is not present. Walks are allocated
    // lowest index first, so each miss lands on the walk after the parked ones.
    for (int w = 0; w < WALKS; w++) begin
      flush_behind_walk(slice, w, steer(region + 36'(32 * (w % 16) + w / 16), slice));
      vpns[w] = steer(vpn_of(5, w, random_below(512), random_below(512)), slice);
      pml4_line = {root, vpns[w][35:30]};
      reads = u_l2.reads_of(pml4_line);
      board.push(w % 16, vpns[w]);
      wait_reads(pml4_line, reads + 1, $sformatf("walk %0d parking", w));
      expect_walk(pml4_line, slice, w);
      if (w % 16 == 15) begin
        progress($sformatf("walks 0 to %0d of slice %0d parked, each after holding a flush alone", w, slice));
      end
    end
    wait_cycles(300);
    progress($sformatf("slice %0d holds %0d misses, which wait to report", slice, board.slice_outstanding[slice]));
    if (board.slice_outstanding[slice] != WALKS) begin
      report_error($sformatf("slice %0d took %0d faulting misses, expected %0d", slice,
                             board.slice_outstanding[slice], WALKS));
    end
    flush(1'b1);

    // Read every record, which parks each walk, and require each walk index once
    collect_faults(WALKS, WALKS + 20, found, slices, walks, ports, tags);
    for (int w = 0; w < WALKS; w++) begin
      reported[w] = 0;
    end
    foreach (walks[i]) begin
      if (slices[i] != 2'(slice)) begin
        report_error($sformatf("fault record names slice %0d, expected %0d", slices[i], slice));
      end else if (walks[i] >= 6'(WALKS)) begin
        report_error($sformatf("fault record names walk %0d", walks[i]));
      end else begin
        reported[walks[i]] = reported[walks[i]] + 1;
      end
    end
    for (int w = 0; w < WALKS; w++) begin
      if (reported[w] != 1) begin
        report_error($sformatf("walk %0d of slice %0d reported %0d times with every walk parked", w, slice,
                               reported[w]));
      end
    end
    flush(1'b1);

    // Abort half the walks, then map the rest and retry them
    for (int i = 0; i < found; i++) begin
      order[i] = i;
    end
    for (int i = found - 1; i > 0; i--) begin
      int other;
      int swap;
      other = random_below(i + 1);
      swap = order[i];
      order[i] = order[other];
      order[other] = swap;
    end
    progress("aborting half the parked walks one at a time");
    for (int i = 0; i < found / 2; i++) begin
      board.resumed(ports[order[i]], tags[order[i]], 1'b1, core_cycle);
      resume(slices[order[i]], walks[order[i]], 1'b1);
    end
    progress("retrying the other half after mapping their pages");
    memory = reference.live();
    for (int i = found / 2; i < found; i++) begin
      tables.set_entry(memory, root, 0, board.misses[ports[order[i]]][tags[order[i]]].vpn,
                       tables.page_entry(page_frame(board.misses[ports[order[i]]][tags[order[i]]].vpn, 3), PERM_ALL));
    end
    for (int i = found / 2; i < found; i++) begin
      board.resumed(ports[order[i]], tags[order[i]], 1'b0, core_cycle);
      resume(slices[order[i]], walks[order[i]], 1'b0);
    end
    u_ports.drain(4000, "resumes to every walk");
    u_l2.latency = L2_LATENCY;
    check_register(REG_FAULT, 64'd0, "fault record after every walk was resumed");
  endtask

  // Run one walk on a held leaf line while a flush starts, with the walks below it parked and those above it free.
  // FLUSH must read pending while the line is held, and done once the walk's fill has left.
  task automatic flush_behind_walk(input int slice, input int walk, input logic [35:0] vpn);
    logic [45:0] line;
    logic [63:0] data;
    int reads;
    longint total;
    int version;
    int waited;

    // Send the miss on a held line and wait for the first read of its walk
    line = leaf_line_at(vpn);
    reads = u_l2.reads_of(line);
    total = u_l2.reads_total;
    u_l2.hold(line);
    board.push(walk % 16, vpn);
    waited = 0;
    while (u_l2.reads_total == total && waited < 2000) begin
      wait_cycles(1);
      waited = waited + 1;
    end

    // Flush while the walk waits for its line
    version = reference.current_version();
    flush(1'b0);
    read_register(REG_FLUSH, data);
    if (!data[0]) begin
      report_error($sformatf("FLUSH reads done while walk %0d of slice %0d waits for its line", walk, slice));
    end
    wait_reads(line, reads + 1, $sformatf("walk %0d behind a flush", walk));
    expect_walk(line, slice, walk);

    // Return the line and wait for flush done
    u_l2.release_line(line);
    wait_flush(version);
  endtask

  // Register values, ring forwarding, and the CONTROL switches
  task automatic test_registers();
    logic [63:0] junk;
    logic [35:0] vpn;
    int round_trip;
    longint early_before;
    logic [1:0] control;
    build_tables(4, 4);
    start_up();

    // Values after reset
    progress("register values after reset");
    check_register(REG_CONTROL, 64'd3, "reset value");
    check_register(REG_ROOT, 64'd0, "reset value");
    check_register(REG_FLUSH, 64'd0, "reset value");
    check_register(REG_FAULT, 64'd0, "reset value");
    check_register(REG_RESUME, 64'd0, "reset value");
    check_register(REG_STATUS, 64'd0, "reset value");
    check_register(8'h06, 64'd0, "unused address");
    check_register(8'hFF, 64'd0, "unused address");
    junk = random_word();
    write_register(8'h06, junk, 64'd0, '1);
    check_register(8'h06, 64'd0, "unused address after a write");

    // Misses wait for ROOT, whatever CONTROL holds
    progress("misses wait for ROOT");
    for (int p = 0; p < 16; p++) begin
      board.push(p, small_regions[p % 4] + 36'(random_below(512)));
    end
    write_register(REG_CONTROL, 64'd0, 64'd0, '1);
    check_register(REG_CONTROL, 64'd0, "control");
    write_register(REG_CONTROL, 64'hFFFF_FFFF_FFFF_FFFE, 64'd2, '1);
    write_register(REG_CONTROL, 64'd3, 64'd3, '1);
    wait_cycles(100);
    if (board.accepted_total != 0) begin
      report_error("a miss was taken before ROOT was written");
    end
    write_root(root, 1'b1);
    check_register(REG_ROOT, {1'b1, 23'd0, root}, "root");
    check_register(REG_STATUS, 64'd1, "status");
    u_ports.drain(4000, "first misses");

    // Packets for other nodes pass with the hop count decremented
    progress("ring packets for other nodes");
    u_ring.forward({COMMAND_READ, 6'd1, REG_CONTROL, 64'(random_word())});
    u_ring.forward({COMMAND_WRITE, 6'd5, REG_CONTROL, 64'd0});
    u_ring.forward({COMMAND_WRITE, 6'd63, REG_ROOT, 64'd7});
    u_ring.forward({COMMAND_RESPONSE, 6'd0, REG_CONTROL, 64'(random_word())});
    u_ring.forward({COMMAND_RESPONSE, 6'd9, REG_FAULT, 64'(random_word())});
    check_register(REG_CONTROL, 64'd3, "control after writes for other nodes");
    check_register(REG_ROOT, {1'b1, 23'd0, root}, "root after writes for other nodes");

    // Mix reads and writes back to back, each header in the ring cycle after the last flit of the response before
    progress("register accesses back to back");
    u_ring.back_to_back = 1'b1;
    early_before = u_ring.early_headers;
    control = 2'd3;
    for (int i = 0; i < 16; i++) begin
      case (i % 6)
        0: begin
          junk = random_word();
          control = junk[1:0];
          write_register(REG_CONTROL, junk, {62'd0, control}, '1);
        end
        1: check_register(REG_CONTROL, {62'd0, control}, "control read back to back");
        2: check_register(REG_ROOT, {1'b1, 23'd0, root}, "root read back to back");
        3: write_register(REG_STATUS, random_word(), 64'd1, '1);
        4: write_register(8'h06, random_word(), 64'd0, '1);
        default: check_register(REG_STATUS, 64'd1, "status read back to back");
      endcase
    end
    write_register(REG_CONTROL, 64'd3, 64'd3, '1);
    progress($sformatf("%0d headers sent in the cycle after a response", u_ring.early_headers - early_before));
    if (u_ring.early_headers - early_before < 15) begin
      report_error("register accesses were not sent back to back");
    end

    // Walk large pages with the leaf cache off and check they are not inserted
    progress("leaf cache switched off and on");
    vpn = large_pages[0];
    board.push(0, vpn + 36'd1);
    u_ports.drain(3000, "large page");
    wait_cycles(40);
    board.push(0, vpn + 36'd2);
    u_ports.drain(200, "large-page hit");
    if (board.last_round_trip[0] > 20) begin
      report_error($sformatf("large-page hit took %0d cycles", board.last_round_trip[0]));
    end
    write_register(REG_CONTROL, 64'd2, 64'd2, '1);
    board.push(0, vpn + 36'd3);
    u_ports.drain(3000, "large page with the leaf cache off");
    if (board.last_round_trip[0] < 100) begin
      report_error($sformatf("large page took %0d cycles with the leaf cache off", board.last_round_trip[0]));
    end
    board.push(0, large_pages[1] + 36'd1);
    u_ports.drain(3000, "large page walked with the leaf cache off");
    write_register(REG_CONTROL, 64'd3, 64'd3, '1);
    wait_cycles(40);
    board.push(0, large_pages[1] + 36'd2);
    u_ports.drain(3000, "large page walked while the leaf cache was off");
    if (board.last_round_trip[0] < 100) begin
      report_error("a large page walked with the leaf cache off was inserted");
    end
    board.push(0, vpn + 36'd4);
    u_ports.drain(200, "large-page hit after the leaf cache is back");
    if (board.last_round_trip[0] > 20) begin
      report_error($sformatf("large-page hit took %0d cycles after the leaf cache came back",
                             board.last_round_trip[0]));
    end

    // Read four levels a walk with the page walk cache off
    progress("page walk cache switched off and on");
    vpn = small_regions[1] + 36'd9;
    board.push(1, vpn);
    u_ports.drain(4000, "walk");
    board.push(1, steer(small_regions[1] + 36'd200, slice_of(vpn)));
    u_ports.drain(2000, "walk through the page walk cache");
    round_trip = board.last_round_trip[1];
    if (round_trip > ROUND_TRIP + 40) begin
      report_error($sformatf("walk with upper levels cached took %0d cycles", round_trip));
    end
    write_register(REG_CONTROL, 64'd1, 64'd1, '1);
    board.push(1, steer(small_regions[1] + 36'd300, slice_of(vpn)));
    u_ports.drain(4000, "walk with the page walk cache off");
    round_trip = board.last_round_trip[1];
    if (round_trip < 4 * L2_LATENCY) begin
      report_error($sformatf("walk took %0d cycles with the page walk cache off", round_trip));
    end
    write_register(REG_CONTROL, 64'd3, 64'd3, '1);

    // Random traffic with a slow L2
    progress("random traffic with a slow L2");
    u_pass.mode = 2;
    u_l2.ready_percent = 40;
    feed(0, 15, PATTERN_RANDOM);
    wait_cycles(3000);
    stop_feeding();
    u_ports.drain(6000, "slow L2");
  endtask
endmodule
