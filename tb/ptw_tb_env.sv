// Testbench environment
package ptw_tb_env;

  import ptw_pkg::*;
  import ptw_ref_model::*;

  // L2 model latency in core_clk cycles, from the edge that takes a read to the edge that returns it.
  // An uncontended walk whose upper levels hit must take exactly 640 cycles from the edge that takes
  // the miss to the edge at which fill_valid is sampled, so this is 640 less the walker's own 27 cycles.
  localparam int L2_LATENCY = 613;
  localparam int ROUND_TRIP = 640;
  // L2 latency for functional tests that walk many times
  localparam int L2_FAST = 24;

  // Register addresses
  localparam logic [7:0] REG_CONTROL = 8'h00;
  localparam logic [7:0] REG_ROOT = 8'h01;
  localparam logic [7:0] REG_FLUSH = 8'h02;
  localparam logic [7:0] REG_FAULT = 8'h03;
  localparam logic [7:0] REG_RESUME = 8'h04;
  localparam logic [7:0] REG_STATUS = 8'h05;

  // Ring commands
  localparam logic [1:0] COMMAND_READ = 2'd0;
  localparam logic [1:0] COMMAND_WRITE = 2'd1;
  localparam logic [1:0] COMMAND_RESPONSE = 2'd2;

  // Permissions {no_execute, user, write}
  localparam logic [2:0] PERM_ALL = 3'b011;

  walk_reference reference;
  int error_count = 0;
  longint core_cycle = 0;
  string test_name = "";

  // Report an error, and stop the run after too many
  function automatic void report_error(string message);
    $display("ERROR [%0d] %s", core_cycle, message);
    error_count = error_count + 1;
    if (error_count >= 20) begin
      $display("[%0d] %s: too many errors", core_cycle, test_name);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void progress(string message);
    $display("[%0d] %s: %s", core_cycle, test_name, message);
  endfunction

  // Random numbers from the run's seed (xorshift64)
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void seed_random(int seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'hBF58_476D_1CE4_E5B9);
    if (random_state == 0) begin
      random_state = 1;
    end
    for (int i = 0; i < 8; i++) begin
      void'(random_word());
    end
  endfunction

  function automatic logic [63:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % longint'(limit));
  endfunction

  function automatic bit random_chance(int percent);
    return random_below(100) < percent;
  endfunction

  // Move a VPN within its page-table line pair so that it steers to the given slice
  function automatic logic [35:0] steer(logic [35:0] vpn, int slice);
    logic [35:0] moved;
    moved = vpn;
    moved[4:3] = vpn[4:3] ^ slice_of(vpn) ^ slice[1:0];
    return moved;
  endfunction

  // Translation a region maps a page to
  function automatic logic [39:0] page_frame(logic [35:0] vpn, int salt);
    logic [35:0] mixed;
    mixed = vpn ^ {salt[7:0], 28'd0};
    return {1'b1, salt[2:0], mixed};
  endfunction

  function automatic logic [39:0] large_frame(logic [35:0] vpn, int salt);
    logic [26:0] mixed;
    mixed = vpn[35:9] ^ {salt[7:0], 19'd0};
    return {1'b1, salt[2:0], mixed, 9'd0};
  endfunction

  // L2 reads of each line, as the edges that took the read and its return
  typedef struct {
    longint taken;
    longint returned;
  } line_read_t;

  line_read_t line_reads [logic [45:0]][$];

  // Edges from the acceptance of a miss to the L2 taking its own read, with upper levels hitting
  localparam int READ_AFTER_ACCEPT = 16;
  // Edges from the L2 returning a line to the TLB sampling the fill it serves
  localparam int FILL_AFTER_RETURN = 11;

  // How a first walk got its page-table line
  localparam int SERVED_OWN = 0;
  localparam int SERVED_IN_FLIGHT = 1;
  localparam int SERVED_RETURNED = 2;
  localparam int SERVED_NO_READ = 3;

  // Find the line that holds the PT entry of a VPN in the live tables, without creating any table
  function automatic bit leaf_line_of(logic [35:0] vpn, output logic [45:0] line);
    page_memory memory;
    logic [39:0] table_ppn;
    logic [63:0] entry;
    memory = reference.live();
    table_ppn = reference.root();
    line = '0;
    for (int level = 3; level > 0; level--) begin
      entry = memory.read_word({table_ppn, vpn[9 * level +: 9]});
      if (!entry[0] || entry[7]) begin
        return 1'b0;
      end
      table_ppn = entry[51:12];
    end
    line = {table_ppn, vpn[8:3]};
    return 1'b1;
  endfunction

  // Page-table builder
  class page_tables;

    logic [39:0] next_table;
    bit table_pages [logic [39:0]];

    function new();
      next_table = 40'h100;
    endfunction

    function logic [39:0] allocate_table();
      logic [39:0] ppn;
      ppn = next_table;
      next_table = next_table + 1;
      table_pages[ppn] = 1'b1;
      return ppn;
    endfunction

    function bit is_table(logic [39:0] ppn);
      return table_pages.exists(ppn);
    endfunction

    // Random values in the bits the walker ignores
    function logic [63:0] ignored_bits(bit page_level);
      logic [63:0] noise;
      noise = random_word();
      noise[2:0] = 3'd0;
      noise[7] = page_level ? noise[7] : 1'b0;
      noise[51:12] = 40'd0;
      noise[63] = 1'b0;
      return noise;
    endfunction

    function logic [63:0] pointer_entry(logic [39:0] ppn, logic [2:0] perm);
      logic [63:0] entry;
      entry = ignored_bits(1'b0);
      entry[0] = 1'b1;
      entry[1] = perm[0];
      entry[2] = perm[1];
      entry[51:12] = ppn;
      entry[63] = perm[2];
      return entry;
    endfunction

    function logic [63:0] page_entry(logic [39:0] ppn, logic [2:0] perm);
      logic [63:0] entry;
      entry = ignored_bits(1'b1);
      entry[0] = 1'b1;
      entry[1] = perm[0];
      entry[2] = perm[1];
      entry[51:12] = ppn;
      entry[63] = perm[2];
      return entry;
    endfunction

    function logic [63:0] large_entry(logic [39:0] ppn, logic [2:0] perm);
      logic [63:0] entry;
      entry = ignored_bits(1'b0);
      entry[0] = 1'b1;
      entry[1] = perm[0];
      entry[2] = perm[1];
      entry[7] = 1'b1;
      entry[20:13] = 8'd0;
      entry[51:21] = ppn[39:9];
      entry[63] = perm[2];
      return entry;
    endfunction

    // Entry address (bits 51:3) of the entry at `level` for `vpn`, creating missing tables above it
    function logic [48:0] entry_address(page_memory memory, logic [39:0] root, int level, logic [35:0] vpn,
                                        logic [2:0] perm);
      logic [39:0] table_ppn;
      logic [48:0] address;
      logic [63:0] entry;
      table_ppn = root;
      for (int l = 3; l > level; l--) begin
        address = {table_ppn, vpn[9 * l +: 9]};
        entry = memory.read_word(address);
        if (!entry[0] || entry[7] || !is_table(entry[51:12])) begin
          table_ppn = allocate_table();
          memory.write_word(address, pointer_entry(table_ppn, perm));
        end else begin
          table_ppn = entry[51:12];
        end
      end
      return {table_ppn, vpn[9 * level +: 9]};
    endfunction

    function void set_entry(page_memory memory, logic [39:0] root, int level, logic [35:0] vpn,
                            logic [63:0] entry);
      memory.write_word(entry_address(memory, root, level, vpn, PERM_ALL), entry);
    endfunction

    // Map a 2 MB region in 4 KB pages through a fresh page table
    function logic [39:0] map_region(page_memory memory, logic [39:0] root, logic [35:0] vpn, int salt,
                                     logic [2:0] pd_perm);
      logic [39:0] table_ppn;
      logic [35:0] page;
      logic [2:0] perm;
      table_ppn = allocate_table();
      for (int i = 0; i < 512; i++) begin
        page = {vpn[35:9], i[8:0]};
        perm = random_word();
        perm[0] = perm[0] | random_chance(50);
        perm[2] = perm[2] & random_chance(50);
        memory.write_word({table_ppn, i[8:0]}, page_entry(page_frame(page, salt), perm));
      end
      set_entry(memory, root, 1, vpn, pointer_entry(table_ppn, pd_perm));
      return table_ppn;
    endfunction

    // Map one 2 MB page
    function void map_large(page_memory memory, logic [39:0] root, logic [35:0] vpn, int salt, logic [2:0] perm);
      set_entry(memory, root, 1, vpn, large_entry(large_frame(vpn, salt), perm));
    endfunction

  endclass

  page_tables tables;

  // One L1 TLB miss in flight
  typedef struct {
    logic [35:0] vpn;
    longint      accepted;
    int          since;
    bit          may_park;
    bit          parked;
    bit          abort;
    bit          retried;
    logic [1:0]  slice;
    logic [5:0]  walk;
    bit          has_line;
    logic [45:0] line;
  } miss_t;

  // Miss that a flush in progress must fill before FLUSH reads done
  typedef struct {
    int          port;
    int          tag;
    longint      accepted;
    logic [35:0] vpn;
  } guarded_t;

  localparam int ALLOCATE_CYCLES = 64;

  // Misses of the sixteen ports, checked against the model as their fills come back
  class miss_board;

    logic [35:0] queue [16][$];
    int limit [16];
    bit offering [16];
    bit busy [16][16];
    miss_t misses [16][16];
    int outstanding [16];
    longint last_accepted [16];

    longint fills_total;
    longint accepted_total;
    bit window_open;
    longint window_fills;
    longint window_round_trip_sum;
    longint window_round_trip_count;
    longint window_served [4];
    longint window_served_sum [4];
    longint window_short;
    longint window_before_read;
    longint window_in_l2;
    longint window_after_return;
    longint port_fills [16];
    longint port_round_trip_sum [16];
    int port_round_trip_max [16];
    int last_round_trip [16];
    longint slice_misses [4];
    int slice_outstanding [4];
    longint crowded_at [4];
    guarded_t flush_guard [$];
    int guard_last;

    function new();
      for (int p = 0; p < 16; p++) begin
        limit[p] = 16;
      end
    endfunction

    // Pick a free tag for the next miss of a port, counting a tag whose fill is taken at the next edge as free
    function int next_tag(int p, int freeing);
      int count;
      count = outstanding[p];
      if (freeing >= 0) begin
        count = count - 1;
      end
      if (queue[p].size() == 0 || count >= limit[p]) begin
        return -1;
      end
      for (int t = 0; t < 16; t++) begin
        if (!busy[p][t] || t == freeing) begin
          return t;
        end
      end
      return -1;
    endfunction

    function void accept(int p, int tag, logic [35:0] vpn, longint cycle);
      miss_t miss;
      walk_result_t results[$];
      if (busy[p][tag]) begin
        report_error($sformatf("bench reused port %0d tag %0d", p, tag));
      end
      miss = '{default: 0};
      miss.vpn = vpn;
      miss.accepted = cycle;
      miss.since = reference.settled_version;
      miss.has_line = leaf_line_of(vpn, miss.line);
      reference.outcomes(vpn, miss.since, results);
      foreach (results[i]) begin
        if (results[i].fault) begin
          miss.may_park = 1'b1;
        end
      end
      misses[p][tag] = miss;
      last_accepted[p] = cycle;
      busy[p][tag] = 1'b1;
      outstanding[p] = outstanding[p] + 1;
      slice_outstanding[slice_of(vpn)] = slice_outstanding[slice_of(vpn)] + 1;
      accepted_total = accepted_total + 1;
      slice_misses[slice_of(vpn)] = slice_misses[slice_of(vpn)] + 1;
    endfunction

    // Check a fill against the model
    function void take_fill(int p, int tag, walk_result_t seen, bit fault, longint cycle);
      miss_t miss;
      walk_result_t results[$];
      bit match;
      int round_trip;
      string expected_text;
      if (!busy[p][tag]) begin
        report_error($sformatf("port %0d fill with tag %0d, which has no miss outstanding (ppn %h)", p, tag,
                               seen.ppn));
        return;
      end
      miss = misses[p][tag];
      match = 1'b0;
      expected_text = "";
      if (miss.abort) begin
        match = fault && seen.ppn == 40'd0 && seen.size == 1'b0 && seen.perm == 3'd0;
        expected_text = " an aborted fill (fill_fault 1, ppn, size and perm 0)";
      end else if (fault) begin
        expected_text = " no fault fill, since no abort was sent";
      end else begin
        reference.outcomes(miss.vpn, miss.since, results);
        foreach (results[i]) begin
          if (!results[i].fault && results[i] == seen) begin
            match = 1'b1;
          end
          expected_text = {expected_text, $sformatf(" {fault %0d level %0d ppn %h size %0d perm %03b}",
                                                    results[i].fault, results[i].level, results[i].ppn,
                                                    results[i].size, results[i].perm)};
        end
      end
      if (!match) begin
        report_error($sformatf("port %0d tag %0d vpn %h: fill fault %0d ppn %h size %0d perm %03b, expected%s", p,
                               tag, miss.vpn, fault, seen.ppn, seen.size, seen.perm, expected_text));
      end

      // Record the round trip of first walks
      round_trip = int'(cycle - miss.accepted);
      if (!miss.retried && !miss.abort) begin
        last_round_trip[p] = round_trip;
        port_fills[p] = port_fills[p] + 1;
        port_round_trip_sum[p] = port_round_trip_sum[p] + round_trip;
        if (round_trip > port_round_trip_max[p]) begin
          port_round_trip_max[p] = round_trip;
        end
        if (window_open) begin
          window_round_trip_sum = window_round_trip_sum + round_trip;
          window_round_trip_count = window_round_trip_count + 1;
          count_served(miss, round_trip, cycle);
        end
      end
      if (window_open) begin
        window_fills = window_fills + 1;
      end
      fills_total = fills_total + 1;
      slice_outstanding[slice_of(miss.vpn)] = slice_outstanding[slice_of(miss.vpn)] - 1;
      busy[p][tag] = 1'b0;
      outstanding[p] = outstanding[p] - 1;
    endfunction

    // Sort a first walk by the L2 read that brought its line. A read taken at least READ_AFTER_ACCEPT edges after
    // the miss is its own, and anything else was shared with a miss taken earlier.
    function int served_by(miss_t miss, longint cycle, output line_read_t own);
      line_read_t read;
      int kind;
      own = '{0, 0};
      if (!miss.has_line || !line_reads.exists(miss.line)) begin
        return SERVED_NO_READ;
      end
      kind = SERVED_NO_READ;
      foreach (line_reads[miss.line][i]) begin
        read = line_reads[miss.line][i];
        if (read.returned + FILL_AFTER_RETURN <= cycle) begin
          if (read.taken >= miss.accepted + READ_AFTER_ACCEPT) begin
            own = read;
            return SERVED_OWN;
          end else if (read.returned > miss.accepted) begin
            kind = SERVED_IN_FLIGHT;
          end else if (kind == SERVED_NO_READ) begin
            kind = SERVED_RETURNED;
          end
        end
      end
      return kind;
    endfunction

    function void count_served(miss_t miss, int round_trip, longint cycle);
      int kind;
      line_read_t own;
      kind = served_by(miss, cycle, own);
      window_served[kind] = window_served[kind] + 1;
      window_served_sum[kind] = window_served_sum[kind] + round_trip;
      if (kind == SERVED_OWN) begin
        window_before_read = window_before_read + own.taken - miss.accepted;
        window_in_l2 = window_in_l2 + own.returned - own.taken;
        window_after_return = window_after_return + cycle - own.returned;
      end
      if (round_trip < ROUND_TRIP) begin
        window_short = window_short + 1;
      end
    endfunction

    // Print the window's first walks by how they got their line
    function void report_served(string what);
      string names [4] = '{"own read", "read in flight at the miss", "line returned before the miss", "no read"};
      real own;
      for (int k = 0; k < 4; k++) begin
        progress($sformatf("%s: %0d translations by %s, mean round trip %0.1f cycles", what, window_served[k],
                           names[k], (window_served[k] == 0) ? 0.0 :
                           real'(window_served_sum[k]) / real'(window_served[k])));
      end
      own = (window_served[SERVED_OWN] == 0) ? 1.0 : real'(window_served[SERVED_OWN]);
      progress($sformatf("%s: own reads split into %0.1f cycles to the read, %0.1f in the L2, %0.1f to the fill", what,
                         real'(window_before_read) / own, real'(window_in_l2) / own,
                         real'(window_after_return) / own));
      progress($sformatf("%s: %0d of %0d translations shorter than %0d cycles (%0.1f%%)", what, window_short,
                         window_round_trip_count, ROUND_TRIP,
                         100.0 * real'(window_short) / real'(window_round_trip_count)));
    endfunction

    // Forget every miss, as the TLBs do on a core reset
    function void drop_all();
      for (int p = 0; p < 16; p++) begin
        for (int t = 0; t < 16; t++) begin
          busy[p][t] = 1'b0;
        end
        outstanding[p] = 0;
      end
      for (int s = 0; s < 4; s++) begin
        slice_outstanding[s] = 0;
      end
    endfunction

    // Report misses that never came back
    function void check_ages(longint cycle, longint age_limit);
      for (int p = 0; p < 16; p++) begin
        for (int t = 0; t < 16; t++) begin
          if (busy[p][t] && !misses[p][t].may_park && !misses[p][t].parked &&
              cycle - misses[p][t].accepted > age_limit) begin
            report_error($sformatf("port %0d tag %0d vpn %h accepted at %0d has no fill", p, t, misses[p][t].vpn,
                                   misses[p][t].accepted));
            misses[p][t].accepted = cycle;
          end
        end
      end
    endfunction

    function void push(int p, logic [35:0] vpn);
      queue[p].push_back(vpn);
    endfunction

    function void clear_queues();
      for (int p = 0; p < 16; p++) begin
        queue[p].delete();
      end
    endfunction

    // Misses queued or offered and not yet taken
    function int pending();
      int total;
      total = 0;
      for (int p = 0; p < 16; p++) begin
        total = total + queue[p].size() + (offering[p] ? 1 : 0);
      end
      return total;
    endfunction

    // Misses taken that are expected to fill
    function int unfilled();
      int total;
      total = 0;
      for (int p = 0; p < 16; p++) begin
        for (int t = 0; t < 16; t++) begin
          if (busy[p][t] && !misses[p][t].parked) begin
            total = total + 1;
          end
        end
      end
      return total;
    endfunction

    function int parked_count();
      int total;
      total = 0;
      for (int p = 0; p < 16; p++) begin
        for (int t = 0; t < 16; t++) begin
          if (busy[p][t] && misses[p][t].parked) begin
            total = total + 1;
          end
        end
      end
      return total;
    endfunction

    // Walks behind every miss in flight are now current with this version
    function void settle_all(int version);
      for (int p = 0; p < 16; p++) begin
        for (int t = 0; t < 16; t++) begin
          if (busy[p][t] && misses[p][t].since < version) begin
            misses[p][t].since = version;
          end
        end
      end
    endfunction

    function int oldest_version();
      int oldest;
      oldest = reference.settled_version;
      for (int p = 0; p < 16; p++) begin
        for (int t = 0; t < 16; t++) begin
          if (busy[p][t] && misses[p][t].since < oldest) begin
            oldest = misses[p][t].since;
          end
        end
      end
      return oldest;
    endfunction

    // Check a fault record against the miss it names
    function bit fault_record(int p, int tag, logic [35:0] vpn, logic [1:0] reason, logic [1:0] level,
                              logic [1:0] slice, logic [5:0] walk);
      walk_result_t results[$];
      bit match;
      if (!busy[p][tag]) begin
        report_error($sformatf("fault record names port %0d tag %0d, which has no miss outstanding", p, tag));
        return 1'b0;
      end
      if (misses[p][tag].parked) begin
        report_error($sformatf("fault record for port %0d tag %0d was already reported", p, tag));
        return 1'b0;
      end
      if (misses[p][tag].vpn != vpn) begin
        report_error($sformatf("fault record port %0d tag %0d vpn %h, but the miss had vpn %h", p, tag, vpn,
                               misses[p][tag].vpn));
        return 1'b0;
      end
      if (slice != slice_of(vpn)) begin
        report_error($sformatf("fault record for vpn %h names slice %0d, expected %0d", vpn, slice,
                               slice_of(vpn)));
      end
      reference.outcomes(vpn, misses[p][tag].since, results);
      match = 1'b0;
      foreach (results[i]) begin
        if (results[i].fault && results[i].reason == reason && results[i].level == level) begin
          match = 1'b1;
        end
      end
      if (!match) begin
        report_error($sformatf("fault record for vpn %h: reason %0d level %0d, which the tables do not give", vpn,
                               reason, level));
      end
      misses[p][tag].parked = 1'b1;
      misses[p][tag].slice = slice;
      misses[p][tag].walk = walk;
      return 1'b1;
    endfunction

    // Let the misses of a port see tables from an older version, as a walk allocated between two flushes may
    function void allow_older(int p, int version);
      for (int t = 0; t < 16; t++) begin
        if (busy[p][t] && misses[p][t].since > version) begin
          misses[p][t].since = version;
        end
      end
    endfunction

    // Mark a parked miss as resumed
    function void resumed(int p, int tag, bit abort, longint cycle);
      misses[p][tag].parked = 1'b0;
      misses[p][tag].may_park = 1'b0;
      misses[p][tag].accepted = cycle;
      if (abort) begin
        misses[p][tag].abort = 1'b1;
      end else begin
        misses[p][tag].retried = 1'b1;
        misses[p][tag].since = reference.settled_version;
      end
    endfunction

    function void open_window();
      window_open = 1'b1;
      window_fills = 0;
      window_round_trip_sum = 0;
      window_round_trip_count = 0;
      window_short = 0;
      window_before_read = 0;
      window_in_l2 = 0;
      window_after_return = 0;
      for (int k = 0; k < 4; k++) begin
        window_served[k] = 0;
        window_served_sum[k] = 0;
      end
    endfunction

    function void clear_port_statistics();
      for (int p = 0; p < 16; p++) begin
        port_fills[p] = 0;
        port_round_trip_sum[p] = 0;
        port_round_trip_max[p] = 0;
      end
      for (int s = 0; s < 4; s++) begin
        slice_misses[s] = 0;
      end
    endfunction

    function void set_limits(int value);
      for (int p = 0; p < 16; p++) begin
        limit[p] = value;
      end
    endfunction

    // Note the misses that a flush about to start must fill before it is done. A miss counts only once it must hold
    // a walk: taken ALLOCATE_CYCLES ago into a slice that has had free walks since, and not able to park. A miss still
    // in the port register or an intake queue at the flush becomes a new walk, which flush done does not wait for.
    function void guard_flush(longint cycle);
      miss_t miss;
      guarded_t entry;
      for (int p = 0; p < 16; p++) begin
        for (int t = 0; t < 16; t++) begin
          miss = misses[p][t];
          if (busy[p][t] && !miss.may_park && !miss.parked && miss.accepted + ALLOCATE_CYCLES < cycle &&
              crowded_at[slice_of(miss.vpn)] < miss.accepted) begin
            entry.port = p;
            entry.tag = t;
            entry.accepted = miss.accepted;
            entry.vpn = miss.vpn;
            flush_guard.push_back(entry);
          end
        end
      end
    endfunction

    // Check, on a read that shows no flush pending, that every guarded miss has its fill
    function int check_guard(string what);
      guarded_t entry;
      guard_last = flush_guard.size();
      foreach (flush_guard[i]) begin
        entry = flush_guard[i];
        if (busy[entry.port][entry.tag] && misses[entry.port][entry.tag].accepted == entry.accepted &&
            !misses[entry.port][entry.tag].parked) begin
          report_error($sformatf("%s shows the flush done before port %0d tag %0d (vpn %h, slice %0d) has its fill",
                                 what, entry.port, entry.tag, entry.vpn, slice_of(entry.vpn)));
        end
      end
      flush_guard.delete();
      return guard_last;
    endfunction

  endclass

  miss_board board;

endpackage
