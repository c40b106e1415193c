// Page walk reference model
package ptw_ref_model;

  import ptw_pkg::*;

  // Outcome of one walk
  typedef struct packed {
    logic        fault;
    logic [1:0]  reason;
    logic [1:0]  level;
    logic [39:0] ppn;
    logic        size;
    logic [2:0]  perm;
  } walk_result_t;

  // Page-table memory, one word per entry address (physical address bits 51:3)
  class page_memory;

    logic [63:0] words [logic [48:0]];

    function logic [63:0] read_word(logic [48:0] address);
      if (words.exists(address)) begin
        return words[address];
      end
      return 64'd0;
    endfunction

    function void write_word(logic [48:0] address, logic [63:0] value);
      words[address] = value;
    endfunction

    function logic [511:0] read_line(logic [45:0] line);
      logic [511:0] data;
      for (int w = 0; w < 8; w++) begin
        data[64 * w +: 64] = read_word({line, w[2:0]});
      end
      return data;
    endfunction

    function page_memory copy();
      page_memory duplicate;
      duplicate = new();
      duplicate.words = words;
      return duplicate;
    endfunction

  endclass

  // Build a fault outcome
  function automatic walk_result_t fault_result(logic [1:0] reason, int level);
    walk_result_t result;
    result = '0;
    result.fault = 1'b1;
    result.reason = reason;
    result.level = level[1:0];
    return result;
  endfunction

  // Walk four levels, reading each level from its own memory
  function automatic walk_result_t walk_levels(page_memory memory_pml4, page_memory memory_pdpt,
                                               page_memory memory_pd, page_memory memory_pt,
                                               logic [39:0] root, logic [35:0] vpn);
    walk_result_t result;
    logic [39:0] table_ppn;
    logic [63:0] entry;
    logic [8:0] index;
    logic write;
    logic user;
    logic no_execute;
    page_memory memory;

    result = '0;
    table_ppn = root;
    write = 1'b1;
    user = 1'b1;
    no_execute = 1'b0;

    for (int level = 3; level >= 0; level--) begin
      case (level)
        3: memory = memory_pml4;
        2: memory = memory_pdpt;
        1: memory = memory_pd;
        default: memory = memory_pt;
      endcase
      index = vpn[9 * level +: 9];
      entry = memory.read_word({table_ppn, index});

      // Check the entry
      if (!entry[0]) begin
        return fault_result(FAULT_NOT_PRESENT, level);
      end
      if (level == 3 && entry[7]) begin
        return fault_result(FAULT_RESERVED, level);
      end
      if (level == 2 && entry[7]) begin
        return fault_result(FAULT_HUGE_PAGE, level);
      end
      if (level == 1 && entry[7] && (entry[20:13] != 8'd0)) begin
        return fault_result(FAULT_RESERVED, level);
      end

      // Combine permissions
      write = write & entry[1];
      user = user & entry[2];
      no_execute = no_execute | entry[63];

      // Finish on a leaf
      if (level == 1 && entry[7]) begin
        result.ppn = {entry[51:21], 9'd0};
        result.size = 1'b1;
        result.perm = {no_execute, user, write};
        return result;
      end
      if (level == 0) begin
        result.ppn = entry[51:12];
        result.size = 1'b0;
        result.perm = {no_execute, user, write};
        return result;
      end
      table_ppn = entry[51:12];
    end
    return result;
  endfunction

  // Walk one memory
  function automatic walk_result_t walk(page_memory memory, logic [39:0] root, logic [35:0] vpn);
    return walk_levels(memory, memory, memory, memory, root, vpn);
  endfunction

  // Versions of the tables that walks in flight may still see
  class walk_reference;

    page_memory memories[$];
    logic [39:0] roots[$];
    int first_version;
    int settled_version;

    function new();
      page_memory memory;
      memory = new();
      memories.push_back(memory);
      roots.push_back(40'd0);
      first_version = 0;
      settled_version = 0;
    endfunction

    function int current_version();
      return first_version + memories.size() - 1;
    endfunction

    function page_memory live();
      return memories[memories.size() - 1];
    endfunction

    function logic [39:0] root();
      return roots[roots.size() - 1];
    endfunction

    // Freeze the live tables and open a new version, optionally with a new root
    function int open_version(logic [39:0] new_root);
      page_memory frozen;
      frozen = live().copy();
      memories.insert(memories.size() - 1, frozen);
      roots.insert(roots.size() - 1, root());
      roots[roots.size() - 1] = new_root;
      return current_version();
    endfunction

    // Change the root and the tables together, with no older version kept (after a reset)
    function void restart(logic [39:0] new_root);
      page_memory memory;
      memory = live();
      memories.delete();
      roots.delete();
      memories.push_back(memory);
      roots.push_back(new_root);
      first_version = first_version + 1;
      settled_version = first_version;
    endfunction

    // Change the root of the live version to a table that maps exactly the same pages
    function void replace_root(logic [39:0] new_root);
      roots[roots.size() - 1] = new_root;
    endfunction

    // Misses accepted from now on see only this version or later
    function void settle(int version);
      if (version > settled_version) begin
        settled_version = version;
      end
    endfunction

    // Drop versions that no miss can see any more
    function void prune(int oldest_needed);
      while (first_version < oldest_needed && first_version < settled_version && memories.size() > 1) begin
        void'(memories.pop_front());
        void'(roots.pop_front());
        first_version = first_version + 1;
      end
    endfunction

    function walk_result_t expected(logic [35:0] vpn);
      return walk(live(), root(), vpn);
    endfunction

    // Every outcome a walk can have if each level may read any version from `since` on
    function void outcomes(logic [35:0] vpn, int since, ref walk_result_t results[$]);
      int low;
      int count;
      walk_result_t result;
      bit seen;

      results.delete();
      low = since - first_version;
      if (low < 0) begin
        low = 0;
      end
      count = memories.size();
      for (int r = low; r < count; r++) begin
        for (int a = low; a < count; a++) begin
          for (int b = low; b < count; b++) begin
            for (int c = low; c < count; c++) begin
              for (int d = low; d < count; d++) begin
                result = walk_levels(memories[a], memories[b], memories[c], memories[d], roots[r], vpn);
                seen = 1'b0;
                foreach (results[i]) begin
                  if (results[i] == result) begin
                    seen = 1'b1;
                  end
                end
                if (!seen) begin
                  results.push_back(result);
                end
              end
            end
          end
        end
      end
    endfunction

  endclass

endpackage
