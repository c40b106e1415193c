// Walk scheduler
module ptw_slice_scheduler
  import ptw_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // Allocation
  input  logic             allocate,
  output logic             free_valid,
  output logic [5:0]       free_index,

  // Flush and resume
  input  logic             flush,
  input  logic             resume_valid,
  input  logic [5:0]       resume_walk,
  input  logic             resume_abort,

  // Wake-up from the line-buffer write
  input  logic [WALKS-1:0] wake,

  // Step write-back
  input  logic             step_valid,
  input  logic [5:0]       step_index,
  input  logic             step_free,
  input  logic             step_kind_write,
  input  logic [2:0]       step_kind,
  input  logic             step_ready,
  input  logic             step_release,

  // Credits and holds
  input  logic             done_credit,
  input  logic             fault_credit,
  input  logic             lookup_block,

  // Pick
  output logic             pick_valid,
  output logic [5:0]       pick_index,
  output logic [WALKS-1:0] pick_onehot,
  output logic [2:0]       pick_kind,
  output logic             pick_old,

  // Status
  output logic [WALKS-1:0] old,
  output logic             live_any,
  output logic             old_any,
  output logic             credit_owed
);

  // Encode the step kinds as the step pipeline does. Lookups are 000, 001 and 010, completions 10x, reports 110.
  localparam logic [2:0] KIND_LOOKUP_PD = 3'b000;
  localparam logic [2:0] KIND_ABORT = 3'b101;
  localparam logic [2:0] KIND_REPORT = 3'b110;
  localparam logic [2:0] KIND_PARKED = 3'b111;

  localparam int DONE_CREDITS = 4;

  logic [WALKS-1:0] live;
  logic [WALKS-1:0] ready;
  logic [2:0]       kind [WALKS];
  logic [WALKS-1:0] pointer;
  logic [2:0]       done_credits;
  logic             fault_credit_held;

  logic [WALKS-1:0] allocate_onehot;
  logic [WALKS-1:0] step_onehot;
  logic [WALKS-1:0] resume_onehot;
  logic [WALKS-1:0] request;
  logic [WALKS-1:0] request_upper;
  logic [WALKS-1:0] below_upper;
  logic [WALKS-1:0] below_all;
  logic [WALKS-1:0] grant_upper;
  logic [WALKS-1:0] grant_all;
  logic [WALKS-1:0] parked;
  logic [WALKS-1:0] candidate;
  logic [WALKS-1:0] candidate_first;
  logic [WALKS-1:0] lookup_kind;
  logic [WALKS-1:0] done_kind;
  logic [WALKS-1:0] report_kind;
  logic [WALKS-1:0] kind_column;
  logic [WALKS-1:0] request_lookup;
  logic [WALKS-1:0] request_done;
  logic [WALKS-1:0] request_report;
  logic [2:0]       done_credits_next;
  logic             done_ok;
  logic             report_ok;
  logic             pick_done;
  logic             pick_report;
  logic             reserved_done;
  logic             reserved_report;

  // Decode event targets
  always_comb begin
    for (int w = 0; w < WALKS; w++) begin
      allocate_onehot[w] = allocate && free_valid && (free_index == 6'(w));
      step_onehot[w] = step_valid && (step_index == 6'(w));
      resume_onehot[w] = resume_valid && (resume_walk == 6'(w)) && live[w] && (kind[w] == KIND_PARKED);
    end
  end

  // Gate requests by kind. A pick is taken off the credit count one cycle later, so the count update stays out of
  // the pick loop, and the completion credit check is registered with that pick already taken off.

  always_comb begin
    for (int w = 0; w < WALKS; w++) begin
      lookup_kind[w] = !kind[w][2] && !(kind[w][1] && kind[w][0]);
      done_kind[w] = kind[w][2] && !kind[w][1];
      report_kind[w] = kind[w][2] && kind[w][1] && !kind[w][0];
    end
  end

  assign request_lookup = lookup_kind & {WALKS{!lookup_block}};
  assign request_done = done_kind & {WALKS{done_ok}};
  assign request_report = report_kind & {WALKS{report_ok}};
  assign request = ready & (request_lookup | request_done | request_report);
  assign report_ok = fault_credit_held && !reserved_report;

  // Pick round robin, first above the last grant. The prefix that finds the first request also marks every
  // position above it, so it gives the next pointer without a second prefix.
  assign request_upper = request & pointer;
  assign below_upper = below(request_upper);
  assign below_all = below(request);
  assign grant_upper = request_upper & ~below_upper;
  assign grant_all = request & ~below_all;
  assign pick_onehot = (request_upper != '0) ? grant_upper : grant_all;
  assign pick_valid = (request != '0);
  assign pick_index = encode(pick_onehot);

  // Select the picked walk's kind and old bit
  always_comb begin
    for (int b = 0; b < 3; b++) begin
      for (int w = 0; w < WALKS; w++) begin
        kind_column[w] = pick_onehot[w] && kind[w][b];
      end
      pick_kind[b] = |kind_column;
    end
  end

  assign pick_old = |(pick_onehot & old);

  assign pick_done = |(pick_onehot & done_kind);
  assign pick_report = |(pick_onehot & report_kind);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (pick_valid) begin
      pointer <= (request_upper != '0) ? below_upper : below_all;
    end
  end

  // Track live and ready bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live <= '0;
      ready <= '0;
    end else begin
      for (int w = 0; w < WALKS; w++) begin
        if (allocate_onehot[w]) begin
          live[w] <= 1'b1;
          ready[w] <= 1'b1;
        end else if (step_onehot[w]) begin
          live[w] <= !step_free;
          ready[w] <= step_ready && !step_free;
        end else if (resume_onehot[w]) begin
          ready[w] <= 1'b1;
        end else if (wake[w]) begin
          ready[w] <= 1'b1;
        end else if (pick_onehot[w]) begin
          ready[w] <= 1'b0;
        end
      end
    end
  end

  // Track step kinds and old bits
  always_ff @(posedge clk) begin
    for (int w = 0; w < WALKS; w++) begin
      if (allocate_onehot[w]) begin
        kind[w] <= KIND_LOOKUP_PD;
        old[w] <= 1'b0;
      end else if (resume_onehot[w]) begin
        kind[w] <= resume_abort ? KIND_ABORT : KIND_LOOKUP_PD;
        old[w] <= resume_abort ? (old[w] || flush) : 1'b0;
      end else begin
        if (step_onehot[w] && step_kind_write) begin
          kind[w] <= step_kind;
        end
        if (flush) begin
          old[w] <= 1'b1;
        end
      end
    end
  end

  // Find the next free walk
  assign candidate = ~live & ~allocate_onehot;
  assign candidate_first = candidate & ~below(candidate);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid <= 1'b0;
      free_index <= '0;
    end else begin
      free_valid <= (candidate != '0);
      free_index <= encode(candidate_first);
    end
  end

  // Count completion and fault credits
  assign done_credits_next = done_credits - 3'(reserved_done) + 3'(step_release) + 3'(done_credit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved_done <= 1'b0;
      reserved_report <= 1'b0;
      done_credits <= 3'(DONE_CREDITS);
      done_ok <= 1'b1;
      fault_credit_held <= 1'b1;
    end else begin
      reserved_done <= pick_done;
      reserved_report <= pick_report;
      done_credits <= done_credits_next;
      done_ok <= (done_credits_next != 3'(pick_done));
      if (reserved_report) begin
        fault_credit_held <= 1'b0;
      end else if (fault_credit) begin
        fault_credit_held <= 1'b1;
      end
    end
  end

  // Summarize status
  always_comb begin
    for (int w = 0; w < WALKS; w++) begin
      parked[w] = (kind[w] == KIND_REPORT) || (kind[w] == KIND_PARKED);
    end
  end

  assign live_any = (live != '0);
  assign old_any = ((live & old & ~parked) != '0);
  assign credit_owed = (done_credits != 3'(DONE_CREDITS)) || !fault_credit_held || reserved_done || reserved_report;

endmodule
