// Page walk cache
module ptw_slice_walk_cache
  import ptw_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                flush,

  // Lookup, read stage
  input  logic                lookup_valid,
  input  logic [1:0]          lookup_level,
  input  logic [VPN_BITS-1:0] lookup_vpn,

  // Lookup result, entry stage
  output logic                hit,
  output logic [63:0]         hit_entry,

  // Insert from the decide stage
  input  logic                insert_valid,
  input  logic [1:0]          insert_level,
  input  logic [VPN_BITS-1:0] insert_vpn,
  input  logic [63:0]         insert_entry,

  output logic                lookup_block,
  output logic                busy
);

  localparam int SETS = 64;
  localparam int WAYS = 4;

  // Index and tag each level by its own VPN bits
  function automatic logic [5:0] set_of(input logic [1:0] level, input logic [VPN_BITS-1:0] vpn);
    case (level)
      LEVEL_PD: return vpn[14:9];
      LEVEL_PDPT: return vpn[23:18];
      default: return vpn[32:27];
    endcase
  endfunction

  function automatic logic [27:0] tag_of(input logic [1:0] level, input logic [VPN_BITS-1:0] vpn);
    case (level)
      LEVEL_PD: return {5'd0, level, vpn[35:15]};
      LEVEL_PDPT: return {5'd0, level, 9'd0, vpn[35:24]};
      default: return {5'd0, level, 18'd0, vpn[35:33]};
    endcase
  endfunction

  logic [WAYS-1:0]  valid [SETS];
  logic [2:0]       lru [SETS];

  logic [5:0]       lookup_set;
  logic             entry_lookup;
  logic [27:0]      entry_tag;
  logic [5:0]       entry_set;
  logic [WAYS-1:0]  entry_valid;
  logic [WAYS-1:0]  way_hit;
  logic [1:0]       hit_way;
  logic             touch_valid;
  logic [5:0]       touch_set;
  logic [1:0]       touch_way;

  localparam int QUEUE = 4;

  logic [5:0]       queue_set [QUEUE];
  logic [27:0]      queue_tag [QUEUE];
  logic [63:0]      queue_data [QUEUE];
  logic [1:0]       queue_head;
  logic [1:0]       queue_tail;
  logic [2:0]       queue_count;
  logic [2:0]       queue_count_next;
  logic             queue_full;

  logic             insert_pending;
  logic             insert_writing;
  logic [5:0]       insert_set;
  logic [27:0]      insert_tag;
  logic [63:0]      insert_data;
  logic             insert_read;
  logic             insert_take;
  logic [WAYS-1:0]  insert_valid_ways;
  logic [WAYS-1:0]  insert_way_hit;
  logic [WAYS-1:0]  insert_invalid_first;
  logic [1:0]       victim;
  logic             insert_write;

  logic [WAYS-1:0]  tag_enable;
  logic [WAYS-1:0]  tag_write;
  logic [5:0]       ram_addr;
  logic [27:0]      tag_rdata [WAYS];
  logic [255:0]     data_rdata;
  logic [255:0]     data_wdata;

  // Share the port between lookups and the insert
  assign lookup_set = set_of(lookup_level, lookup_vpn);
  assign ram_addr = (insert_read || insert_writing) ? insert_set : lookup_set;

  always_comb begin
    for (int i = 0; i < WAYS; i++) begin
      tag_write[i] = insert_write && (victim == 2'(i));
      tag_enable[i] = lookup_valid || insert_read || tag_write[i];
    end
  end

  for (genvar i = 0; i < WAYS; i++) begin : g_tag
    ptw_ram #(.DEPTH(64), .WIDTH(28)) u_tag (
      .clk(clk),
      .enable(tag_enable[i]),
      .write(tag_write[i]),
      .addr(ram_addr),
      .wdata(insert_tag),
      .rdata(tag_rdata[i])
    );
  end

  ptw_ram #(.DEPTH(64), .WIDTH(256)) u_data (
    .clk(clk),
    .enable(lookup_valid || insert_read || insert_write),
    .write(insert_write),
    .addr(ram_addr),
    .wdata(data_wdata),
    .rdata(data_rdata)
  );

  // Register the lookup key
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_lookup <= 1'b0;
    end else begin
      entry_lookup <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    entry_tag <= tag_of(lookup_level, lookup_vpn);
    entry_set <= lookup_set;
    entry_valid <= valid[lookup_set];
  end

  // Compare tags
  always_comb begin
    hit_way = '0;
    hit_entry = '0;
    for (int i = 0; i < WAYS; i++) begin
      way_hit[i] = entry_valid[i] && (tag_rdata[i] == entry_tag);
      if (way_hit[i]) begin
        hit_way = hit_way | 2'(i);
        hit_entry = hit_entry | data_rdata[64 * i +: 64];
      end
    end
  end

  assign hit = entry_lookup && (way_hit != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      touch_valid <= 1'b0;
    end else begin
      touch_valid <= hit;
    end
  end

  always_ff @(posedge clk) begin
    touch_set <= entry_set;
    touch_way <= hit_way;
  end

  // Queue inserts, since a batch can wake one walk a cycle and each may insert. Lookups are not picked while the
  // queue holds an entry, so every read-modify-write owns the port for both cycles and no later access reads the set
  // before the write lands. An insert that finds the queue full is dropped.
  assign queue_full = (queue_count == 3'(QUEUE));
  assign insert_pending = (queue_count != '0);
  assign insert_take = insert_valid && !queue_full && !flush;
  assign insert_read = insert_pending && !insert_writing && !lookup_valid && !flush;
  assign queue_count_next = queue_count + 3'(insert_take) - 3'(insert_writing);

  assign insert_set = queue_set[queue_head];
  assign insert_tag = queue_tag[queue_head];
  assign insert_data = queue_data[queue_head];

  // Register the lookup hold as one flop, since it gates every walk's request in the pick loop
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      insert_writing <= 1'b0;
      lookup_block <= 1'b0;
    end else begin
      queue_count <= queue_count_next;
      insert_writing <= insert_read;
      lookup_block <= (queue_count_next != '0) || insert_read;
      if (insert_take) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (insert_writing) begin
        queue_head <= queue_head + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (insert_take) begin
      queue_set[queue_tail] <= set_of(insert_level, insert_vpn);
      queue_tag[queue_tail] <= tag_of(insert_level, insert_vpn);
      queue_data[queue_tail] <= insert_entry;
    end
  end

  // Drop the insert on a tag hit, else fill the first invalid way or the pseudo-LRU victim
  always_comb begin
    insert_valid_ways = valid[insert_set];
    for (int i = 0; i < WAYS; i++) begin
      insert_way_hit[i] = insert_valid_ways[i] && (tag_rdata[i] == insert_tag);
    end
    insert_invalid_first = ~insert_valid_ways & (insert_valid_ways + 4'd1);
    if (insert_invalid_first[0]) begin
      victim = 2'd0;
    end else if (insert_invalid_first[1]) begin
      victim = 2'd1;
    end else if (insert_invalid_first[2]) begin
      victim = 2'd2;
    end else if (insert_invalid_first[3]) begin
      victim = 2'd3;
    end else if (lru[insert_set][0]) begin
      victim = lru[insert_set][2] ? 2'd3 : 2'd2;
    end else begin
      victim = lru[insert_set][1] ? 2'd1 : 2'd0;
    end
  end

  assign insert_write = insert_writing && (insert_way_hit == '0) && !flush;

  // Merge the new way into the whole data word
  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      if (victim == 2'(way)) begin
        data_wdata[64 * way +: 64] = insert_data;
      end else begin
        data_wdata[64 * way +: 64] = data_rdata[64 * way +: 64];
      end
    end
  end

  // Update valid and pseudo-LRU bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SETS; s++) begin
        valid[s] <= '0;
        lru[s] <= '0;
      end
    end else begin
      for (int s = 0; s < SETS; s++) begin
        if (flush) begin
          valid[s] <= '0;
        end else if (insert_write && (insert_set == 6'(s))) begin
          valid[s][victim] <= 1'b1;
        end
        if (insert_write && (insert_set == 6'(s))) begin
          lru[s][0] <= !victim[1];
          if (victim[1]) begin
            lru[s][2] <= !victim[0];
          end else begin
            lru[s][1] <= !victim[0];
          end
        end else if (touch_valid && (touch_set == 6'(s))) begin
          lru[s][0] <= !touch_way[1];
          if (touch_way[1]) begin
            lru[s][2] <= !touch_way[0];
          end else begin
            lru[s][1] <= !touch_way[0];
          end
        end
      end
    end
  end

  assign busy = insert_pending || insert_writing || entry_lookup || touch_valid;

endmodule
