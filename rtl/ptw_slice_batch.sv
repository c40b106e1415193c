// Read batching and issue
module ptw_slice_batch
  import ptw_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Pick and line-buffer read
  input  logic [WALKS-1:0]     pick_onehot,
  output logic [3:0]           pick_slot,
  output logic [2:0]           pick_word,
  input  logic                 read_valid,
  input  logic [5:0]           read_index,

  // Compare stage
  input  logic [LINE_BITS-1:0] compare_line,

  // Decide stage
  input  logic                 request_valid,
  input  logic [5:0]           request_index,
  input  logic [LINE_BITS-1:0] request_line,
  input  logic [2:0]           request_word,
  input  logic                 request_old,
  input  logic [WALKS-1:0]     old,
  output logic                 request_woken,
  output logic                 add_valid,
  output logic [2:0]           add_word,

  // Line acceptance
  input  logic                 accept,
  input  logic [5:0]           accept_walk,
  input  logic [3:0]           accept_slot,
  output logic [7:0]           member_words,

  // Line-buffer write in progress
  input  logic                 write_valid,
  input  logic [2:0]           write_word,
  input  logic [3:0]           write_slot,
  input  logic [7:0]           written_words,
  input  logic                 staging_valid,
  input  logic [3:0]           staging_slot,
  output logic [WALKS-1:0]     wake,

  // Slot scan
  input  logic [3:0]           scan_slot,
  output logic                 scan_busy,

  // L2 reads
  input  logic                 rd_credit,
  output logic                 rd_valid,
  output logic [LINE_BITS-1:0] rd_line,
  output logic [5:0]           rd_walk,
  output logic                 busy
);

  localparam int READ_CREDITS = 2;

  // Per-walk batch state
  logic [WALKS-1:0]     waiting;
  logic [WALKS-1:0]     staged;
  logic [WALKS-1:0]     open;
  logic [WALKS-1:0]     pending_read;
  logic [3:0]           slot [WALKS];
  logic [2:0]           word [WALKS];
  logic [5:0]           head [WALKS];
  logic [LINE_BITS-1:0] select_term [WALKS];

  logic [WALKS-1:0]     line_match;
  logic [WALKS-1:0]     match;
  logic                 bypass_match;
  logic                 loaded_valid;
  logic [5:0]           loaded_index;

  logic [WALKS-1:0]     request_onehot;
  logic [WALKS-1:0]     read_onehot;
  logic [WALKS-1:0]     accept_onehot;
  logic [WALKS-1:0]     effective_match;
  logic [WALKS-1:0]     same_old;
  logic [WALKS-1:0]     join_open;
  logic [WALKS-1:0]     join_first;
  logic [WALKS-1:0]     join_accept;
  logic [WALKS-1:0]     join_staged;
  logic [WALKS-1:0]     member;
  logic                 any_open;
  logic                 any_accept;
  logic                 any_staged;
  logic [5:0]           join_head;
  logic                 decide_join;
  logic                 decide_accept;
  logic                 decide_staged;
  logic                 decide_head;
  logic                 word_written;

  // Decode event targets
  always_comb begin
    for (int w = 0; w < WALKS; w++) begin
      request_onehot[w] = request_valid && (request_index == 6'(w));
      read_onehot[w] = read_valid && (read_index == 6'(w));
      accept_onehot[w] = accept && (accept_walk == 6'(w));
    end
  end

  // Select the picked walk's slot and word
  logic [WALKS-1:0] pick_column;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int w = 0; w < WALKS; w++) begin
        pick_column[w] = pick_onehot[w] && slot[w][b];
      end
      pick_slot[b] = |pick_column;
    end
    for (int b = 0; b < 3; b++) begin
      for (int w = 0; w < WALKS; w++) begin
        pick_column[w] = pick_onehot[w] && word[w][b];
      end
      pick_word[b] = |pick_column;
    end
  end

  // Hold each walk's pending line behind its own gate and compare it with the next line
  logic [WALKS-1:0] select_onehot;

  for (genvar w = 0; w < WALKS; w++) begin : g_line
    logic                 line_clk;
    logic [LINE_BITS-1:0] pending_line;

    ptw_clock_gate u_gate (
      .clk(clk),
      .enable(request_onehot[w] || !rst_n),
      .scan_en(scan_en),
      .gated_clk(line_clk)
    );

    always_ff @(posedge line_clk) begin
      pending_line <= request_line;
    end

    assign line_match[w] = (pending_line == compare_line);
    assign select_term[w] = select_onehot[w] ? pending_line : '0;
  end

  // The walk in the decide stage loads its line at this edge, so its compare goes through the bypass bit instead.
  always_ff @(posedge clk) begin
    match <= line_match;
    bypass_match <= (compare_line == request_line);
    loaded_index <= request_index;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded_valid <= 1'b0;
    end else begin
      loaded_valid <= request_valid;
    end
  end

  // Qualify matches for the decide stage. A match on the head whose line is accepted in this cycle joins the closing
  // batch, because its members are collected in this same cycle. A staged walk still holds the staged line in its own
  // register until it reads its word, so the staged walks stand in for the staging register's address.
  always_comb begin
    for (int w = 0; w < WALKS; w++) begin
      if (loaded_valid && (loaded_index == 6'(w))) begin
        effective_match[w] = bypass_match;
      end else begin
        effective_match[w] = match[w];
      end
      same_old[w] = (old[w] == request_old);
      join_open[w] = effective_match[w] && open[w] && same_old[w] && !accept_onehot[w];
      join_accept[w] = effective_match[w] && open[w] && same_old[w] && accept_onehot[w];
      join_staged[w] = effective_match[w] && staged[w] && same_old[w] && staging_valid && (slot[w] == staging_slot);
    end
  end

  assign any_open = (join_open != '0);
  assign any_accept = (join_accept != '0);
  assign any_staged = (join_staged != '0);
  // Name one head only: after two close flushes a line can have two open heads with the same old bit
  assign join_first = join_open & ~below(join_open);
  assign join_head = encode(join_first);

  // Join an open read, join the line being accepted, add a word to the staged line, or become a head
  assign decide_join = request_valid && any_open;
  assign decide_accept = request_valid && !any_open && any_accept;
  assign decide_staged = request_valid && !any_open && !any_accept && any_staged;
  assign decide_head = request_valid && !any_open && !any_accept && !any_staged;

  // Wake a walk that joins the staged line at once when its word is written already or in this cycle
  assign word_written = written_words[request_word] || (write_valid && (write_word == request_word));
  assign request_woken = decide_staged && word_written;
  assign add_valid = decide_accept || (decide_staged && !word_written);
  assign add_word = request_word;

  // Close the batch of the accepted line
  logic [WALKS-1:0] word_column;

  always_comb begin
    for (int w = 0; w < WALKS; w++) begin
      member[w] = accept && waiting[w] && !staged[w] && (head[w] == accept_walk);
    end
    for (int i = 0; i < 8; i++) begin
      for (int w = 0; w < WALKS; w++) begin
        word_column[w] = member[w] && (word[w] == 3'(i));
      end
      member_words[i] = |word_column;
    end
  end

  // Wake walks whose word is written
  always_comb begin
    for (int w = 0; w < WALKS; w++) begin
      wake[w] = write_valid && waiting[w] && staged[w] && (slot[w] == write_slot) && (word[w] == write_word);
    end
  end

  // Update batch flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= '0;
      staged <= '0;
      open <= '0;
    end else begin
      for (int w = 0; w < WALKS; w++) begin
        if (request_onehot[w]) begin
          waiting[w] <= !request_woken;
          staged[w] <= decide_accept || decide_staged;
          open[w] <= decide_head;
        end else begin
          if (wake[w]) begin
            waiting[w] <= 1'b0;
          end
          if (member[w]) begin
            staged[w] <= 1'b1;
          end else if (read_onehot[w]) begin
            staged[w] <= 1'b0;
          end
          if (accept_onehot[w]) begin
            open[w] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < WALKS; w++) begin
      if (request_onehot[w]) begin
        word[w] <= request_word;
        if (decide_join) begin
          head[w] <= join_head;
        end else begin
          head[w] <= 6'(w);
        end
        if (decide_accept) begin
          slot[w] <= accept_slot;
        end else begin
          slot[w] <= staging_slot;
        end
      end else if (member[w]) begin
        slot[w] <= accept_slot;
      end
    end
  end

  // Report slot references for the scan
  logic [WALKS-1:0] scan_column;

  always_comb begin
    for (int w = 0; w < WALKS; w++) begin
      scan_column[w] = staged[w] && (slot[w] == scan_slot);
    end
  end

  assign scan_busy = |scan_column;

  // Pick an open read round robin while a read credit is held
  logic [WALKS-1:0] read_request;
  logic [WALKS-1:0] read_upper;
  logic [WALKS-1:0] read_below_upper;
  logic [WALKS-1:0] read_below_all;
  logic [WALKS-1:0] read_grant;
  logic [WALKS-1:0] read_pointer;
  logic [5:0]       select_index;
  logic             select_valid;
  logic [1:0]       read_credits;
  logic             read_pick;

  // Take the previous pick off the credit here and from the count one cycle later, out of the pick loop
  assign read_request = (read_credits != 2'(select_valid)) ? pending_read : '0;
  assign read_upper = read_request & read_pointer;
  assign read_below_upper = below(read_upper);
  assign read_below_all = below(read_request);
  assign read_grant = (read_upper != '0) ? (read_upper & ~read_below_upper) : (read_request & ~read_below_all);
  assign read_pick = (read_request != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_read <= '0;
      read_pointer <= '0;
      read_credits <= 2'(READ_CREDITS);
      select_valid <= 1'b0;
    end else begin
      for (int w = 0; w < WALKS; w++) begin
        if (request_onehot[w]) begin
          pending_read[w] <= decide_head;
        end else if (read_grant[w]) begin
          pending_read[w] <= 1'b0;
        end
      end
      if (read_pick) begin
        read_pointer <= (read_upper != '0) ? read_below_upper : read_below_all;
      end
      read_credits <= read_credits - 2'(select_valid) + 2'(rd_credit);
      select_valid <= read_pick;
    end
  end

  always_ff @(posedge clk) begin
    select_onehot <= read_grant;
    select_index <= encode(read_grant);
  end

  // Drive the read from the selected head's line
  logic [LINE_BITS-1:0] select_line;
  logic [WALKS-1:0]     line_column;

  always_comb begin
    for (int b = 0; b < LINE_BITS; b++) begin
      for (int w = 0; w < WALKS; w++) begin
        line_column[w] = select_term[w][b];
      end
      select_line[b] = |line_column;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    rd_line <= select_line;
    rd_walk <= select_index;
  end

  assign busy = select_valid || rd_valid || (read_credits != 2'(READ_CREDITS));

endmodule
