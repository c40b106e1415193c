// Line staging and buffer
module ptw_slice_line_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        wake,

  // Returned line
  input  logic        accept,
  input  logic [511:0] line_data,
  output logic [3:0]  accept_slot,
  output logic        line_credit,

  // Batch words
  input  logic [7:0]  member_words,
  input  logic        add_valid,
  input  logic [2:0]  add_word,

  // Write in progress
  output logic        write_valid,
  output logic [2:0]  write_word,
  output logic [3:0]  write_slot,
  output logic [7:0]  written_words,
  output logic        staging_valid,
  output logic [3:0]  staging_slot,

  // Slot scan
  output logic [3:0]  scan_slot,
  input  logic        scan_busy,

  // Word read
  input  logic        read_enable,
  input  logic [6:0]  read_addr,
  output logic [63:0] read_data,
  output logic        busy
);

  logic [511:0] staging_data;
  logic [7:0]   word_mask;
  logic [7:0]   write_bit;
  logic [7:0]   add_bit;
  logic [7:0]   mask_next;
  logic [15:0]  slot_used;
  logic [15:0]  slot_free_first;
  logic         slot_free_any;
  logic         credit_held;
  logic         credit_give;
  logic         staging_clk;

  // Capture the line only while the staging register is empty and the slice was woken
  ptw_clock_gate u_staging_gate (
    .clk(clk),
    .enable((wake && !staging_valid && !accept) || !rst_n),
    .scan_en(scan_en),
    .gated_clk(staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    staging_data <= line_data;
  end

  // Write the lowest needed word
  always_comb begin
    write_bit = word_mask & ~(word_mask - 8'd1);
    if (!staging_valid) begin
      write_bit = '0;
    end
    write_word = '0;
    for (int i = 0; i < 8; i++) begin
      if (write_bit[i]) begin
        write_word = 3'(i);
      end
    end
  end

  assign write_valid = (write_bit != '0);
  assign write_slot = staging_slot;

  ptw_regfile #(.DEPTH(128)) u_words (
    .clk(clk),
    .read_enable(read_enable),
    .read_addr(read_addr),
    .read_data(read_data),
    .write_enable(write_valid),
    .write_addr({staging_slot, write_word}),
    .write_data(staging_data[64 * write_word +: 64])
  );

  // Track the words still to write
  assign add_bit = add_valid ? (8'd1 << add_word) : 8'd0;
  assign mask_next = accept ? (member_words | add_bit) : ((word_mask & ~write_bit) | add_bit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staging_valid <= 1'b0;
      word_mask <= '0;
      written_words <= '0;
    end else begin
      staging_valid <= accept || (staging_valid && (mask_next != '0));
      word_mask <= mask_next;
      written_words <= accept ? 8'd0 : (written_words | write_bit);
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      staging_slot <= accept_slot;
    end
  end

  // Allocate the lowest free slot
  assign slot_free_first = ~slot_used & (slot_used + 16'd1);
  assign slot_free_any = (slot_used != 16'hffff);

  always_comb begin
    accept_slot = '0;
    for (int s = 0; s < 16; s++) begin
      if (slot_free_first[s]) begin
        accept_slot = 4'(s);
      end
    end
  end

  // Free one slot a cycle once no staged walk refers to it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_used <= '0;
      scan_slot <= '0;
    end else begin
      scan_slot <= scan_slot + 4'd1;
      for (int s = 0; s < 16; s++) begin
        if (accept && (accept_slot == 4'(s))) begin
          slot_used[s] <= 1'b1;
        end else if ((scan_slot == 4'(s)) && !scan_busy && !(staging_valid && (staging_slot == 4'(s)))) begin
          slot_used[s] <= 1'b0;
        end
      end
    end
  end

  // Return the line credit when staging is empty and a slot is free
  assign credit_give = !credit_held && !staging_valid && !accept && slot_free_any;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_held <= 1'b1;
      line_credit <= 1'b0;
    end else begin
      line_credit <= credit_give;
      if (accept) begin
        credit_held <= 1'b0;
      end else if (credit_give) begin
        credit_held <= 1'b1;
      end
    end
  end

  assign busy = staging_valid || !credit_held || line_credit;

endmodule
