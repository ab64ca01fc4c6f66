// Egress scheduler

module ptm_sched #(
  parameter logic PORT = 1'b0,
  parameter int NUM_SERVICES = 1024
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       core_ready,

  // bitmap update
  input  logic       upd_valid,
  input  logic       upd_set,
  input  logic       upd_port,
  input  logic       upd_class,
  input  logic [9:0] upd_service,

  // credits back from the queue manager
  input  logic [1:0] credit_return,

  // dequeue request
  output logic       deq_valid,
  output logic [9:0] deq_service,
  output logic       deq_class,
  input  logic       deq_ready
);

  localparam int WORDS = (NUM_SERVICES + 31) / 32;
  localparam logic [3:0] CREDITS = 4'd8;
  localparam int RECENT = 4;

  // lowest set bit, as a 4 x 8 search
  function automatic logic [4:0] first_set(input logic [31:0] bits);
    logic [3:0]      group_any;
    logic [3:0][2:0] group_low;
    logic [1:0]      group;
    for (int g = 0; g < 4; g++) begin
      group_any[g] = |bits[g*8 +: 8];
      group_low[g] = 3'd7;
      for (int b = 7; b >= 0; b--) begin
        if (bits[g*8 + b]) begin
          group_low[g] = 3'(b);
        end
      end
    end
    group = 2'd3;
    for (int g = 3; g >= 0; g--) begin
      if (group_any[g]) begin
        group = 2'(g);
      end
    end
    return {group, group_low[group]};
  endfunction

  // at least two bits set
  function automatic logic several_set(input logic [31:0] bits);
    logic [31:0] any;
    logic [31:0] two;
    any = bits;
    two = '0;
    for (int span = 1; span < 32; span = span * 2) begin
      for (int i = 0; i < 32; i += 2 * span) begin
        two[i] = two[i] | two[i + span] | (any[i] & any[i + span]);
        any[i] = any[i] | any[i + span];
      end
    end
    return two[0];
  endfunction

  logic core_ready_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ready_q <= 1'b0;
    end else begin
      core_ready_q <= core_ready;
    end
  end

  // ------------------------------------------------------------------
  // Bitmap update input register

  // Register the update on arrival. It comes from the queue manager's
  // pipeline across the die, which leaves no time for the word and summary
  // update in the same cycle.
  logic       update_valid;
  logic       update_set;
  logic       update_class;
  logic [9:0] update_service;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
      update_set <= 1'b0;
      update_class <= 1'b0;
      update_service <= '0;
    end else begin
      update_valid <= upd_valid;
      update_set <= upd_set;
      update_class <= upd_class;
      update_service <= upd_service;
    end
  end

  // ------------------------------------------------------------------
  // Occupancy bitmaps

  // Clear a picked bit here a cycle after the pick, ahead of the clear that
  // its dequeue sends back. Otherwise the summary keeps showing a word whose
  // only bits are in flight, and the empty picks that follow can hold off
  // class 1. The dequeue always clears the bit, so the bitmap ends the same.
  // The early clear waits while updates take the write port and is dropped
  // after three tries, well before the dequeue's own clear can arrive.
  logic        pick_clear;
  logic [1:0]  pick_clear_tries;
  logic        pick_clear_class;
  logic [9:0]  pick_clear_service;
  logic        write_valid;
  logic        write_set;
  logic        write_class;
  logic [9:0]  write_service;

  assign write_valid = update_valid || pick_clear;
  assign write_set = update_valid && update_set;
  assign write_class = update_valid ? update_class : pick_clear_class;
  assign write_service = update_valid ? update_service : pick_clear_service;

  logic [31:0] touch;
  logic [1:0][31:0] summary;
  logic [1:0][31:0] summary_next;
  logic [1:0][WORDS-1:0][31:0] bitmap;

  assign touch = 32'd1 << write_service[4:0];

  for (genvar c = 0; c < 2; c++) begin : g_class
    for (genvar w = 0; w < WORDS; w++) begin : g_word
      logic        hit;
      logic        word_clk;
      logic [31:0] word_q;
      logic [31:0] word_next;

      // Only the word that is hit gets a clock, so one mux a bit suffices.
      assign hit = write_valid && write_class == 1'(c) && write_service[9:5] == 5'(w);

      for (genvar b = 0; b < 32; b++) begin : g_bit
        assign word_next[b] = touch[b] ? write_set : word_q[b];
      end

      ptm_clock_gate u_gate (
        .clk(clk),
        .enable(hit),
        .scan_en(scan_en),
        .gated_clk(word_clk)
      );

      always_ff @(posedge word_clk or negedge rst_n) begin
        if (!rst_n) begin
          word_q <= '0;
        end else begin
          word_q <= word_next;
        end
      end

      assign bitmap[c][w] = word_q;
      assign summary_next[c][w] = hit ? |word_next : summary[c][w];
    end

    if (WORDS < 32) begin : g_unused
      assign summary_next[c][31:WORDS] = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      summary <= '0;
    end else begin
      summary <= summary_next;
    end
  end

  // ------------------------------------------------------------------
  // Pick in three steps

  typedef enum logic [1:0] {
    FIND_WORD,
    READ_WORD,
    FIND_BIT
  } step_t;

  step_t       step;
  logic [3:0]  credits;
  logic [4:0]  pointer_word [2];
  logic [4:0]  pointer_bit [2];
  logic [31:0] pointer_from [2];
  logic        search_found;
  logic        search_class;
  logic [4:0]  search_word;
  logic        search_start;
  logic        pick_class;
  logic [4:0]  pick_word;
  logic [4:0]  pick_start;
  logic [31:0] pick_bits;
  logic [31:0] word_from;
  logic [31:0] start_from;
  logic [30:0] word_from_low;
  logic [30:0] start_from_low;
  logic        pick_found;
  logic [4:0]  pick_bit;
  logic        pick_more;
  logic        pick_load;

  // Search the summary from the pointer word up; failing that, from word 0,
  // which wraps round to the pointer word's lower bits.
  always_comb begin
    logic [1:0]  found;
    logic [4:0]  word [2];
    logic [1:0]  upper_hit;
    logic [1:0]  at_pointer;
    for (int c = 0; c < 2; c++) begin
      logic [31:0] upper;
      upper = summary[c] & pointer_from[c];
      found[c] = |summary[c];
      upper_hit[c] = |upper;
      word[c] = upper_hit[c] ? first_set(upper) : first_set(summary[c]);
      at_pointer[c] = upper_hit[c] && word[c] == pointer_word[c];
    end
    search_found = |found;
    search_class = !found[0];
    search_word = word[search_class];
    search_start = at_pointer[search_class];
  end

  // Take the first bit at or above the start; if it went stale, the lowest.
  always_comb begin
    logic [31:0] masked;
    logic        masked_hit;
    masked = pick_bits & start_from;
    masked_hit = |masked;
    pick_found = |pick_bits;
    pick_bit = masked_hit ? first_set(masked) : first_set(pick_bits);
    pick_more = masked_hit ? several_set(masked) : several_set(pick_bits);
  end

  assign pick_load = step == FIND_BIT && pick_found && (!deq_valid || deq_ready);

  // ------------------------------------------------------------------
  // Picks in flight

  // Mask a queue from the moment it is picked until its dequeue's clear comes
  // back, so that a queue is not picked twice before the bitmap catches up.
  logic [RECENT-1:0]       recent_valid;
  logic [RECENT-1:0]       recent_class;
  logic [RECENT-1:0][9:0]  recent_service;
  logic                    recent_room;
  logic [RECENT-1:0]       recent_free;
  logic [31:0]             recent_mask;

  assign recent_room = !(&recent_valid);

  always_comb begin
    recent_free = '0;
    for (int i = RECENT - 1; i >= 0; i--) begin
      if (!recent_valid[i]) begin
        recent_free = '0;
        recent_free[i] = 1'b1;
      end
    end
  end

  always_comb begin
    recent_mask = '0;
    for (int i = 0; i < RECENT; i++) begin
      if (recent_valid[i] && recent_class[i] == pick_class && recent_service[i][9:5] == pick_word) begin
        recent_mask[recent_service[i][4:0]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recent_valid <= '0;
      recent_class <= '0;
      recent_service <= '0;
    end else begin
      for (int i = 0; i < RECENT; i++) begin
        if (update_valid && !update_set && recent_class[i] == update_class && recent_service[i] == update_service) begin
          recent_valid[i] <= 1'b0;
        end
        if (pick_load && recent_free[i]) begin
          recent_valid[i] <= 1'b1;
          recent_class[i] <= pick_class;
          recent_service[i] <= {pick_word, pick_bit};
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= FIND_WORD;
      credits <= CREDITS;
      pick_class <= 1'b0;
      pick_word <= '0;
      pick_start <= '0;
      deq_valid <= 1'b0;
      deq_service <= '0;
      deq_class <= 1'b0;
      for (int c = 0; c < 2; c++) begin
        pointer_word[c] <= '0;
        pointer_bit[c] <= '0;
        pointer_from[c] <= '1;
      end
    end else begin
      credits <= credits + 4'(credit_return) - 4'(pick_load);
      assert (credits <= CREDITS);
      assert (!upd_valid || upd_port == PORT);
      if (deq_ready) begin
        deq_valid <= 1'b0;
      end

      case (step)
        FIND_WORD: begin
          if (core_ready_q && (credits != 4'd0 || credit_return != 2'd0) && recent_room && search_found) begin
            step <= READ_WORD;
            pick_class <= search_class;
            pick_word <= search_word;
            pick_start <= search_start ? pointer_bit[search_class] : 5'd0;
          end
        end
        READ_WORD: begin
          step <= FIND_BIT;
        end
        default: begin
          // hold the pick while the previous one waits for the queue manager
          if (pick_load || !pick_found) begin
            step <= FIND_WORD;
          end
          if (pick_load) begin
            deq_valid <= 1'b1;
            deq_service <= {pick_word, pick_bit};
            deq_class <= pick_class;
            if (pick_more) begin
              pointer_word[pick_class] <= pick_word;
              pointer_bit[pick_class] <= pick_bit + 5'd1;
              pointer_from[pick_class] <= word_from;
            end else begin
              pointer_word[pick_class] <= pick_word + 5'd1;
              pointer_bit[pick_class] <= 5'd0;
              pointer_from[pick_class] <= {word_from[30:0], 1'b0};
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_clear <= 1'b0;
      pick_clear_tries <= '0;
      pick_clear_class <= 1'b0;
      pick_clear_service <= '0;
    end else if (pick_load) begin
      pick_clear <= 1'b1;
      pick_clear_tries <= '0;
      pick_clear_class <= pick_class;
      pick_clear_service <= {pick_word, pick_bit};
    end else if (pick_clear) begin
      pick_clear <= update_valid && pick_clear_tries != 2'd2;
      pick_clear_tries <= pick_clear_tries + 2'd1;
    end
  end

  // Read the chosen word, with the masks the next step needs.
  logic read_clk;

  ptm_clock_gate u_read_gate (
    .clk(clk),
    .enable(step == READ_WORD),
    .scan_en(scan_en),
    .gated_clk(read_clk)
  );

  logic [31:0] chosen_word;

  if (WORDS == 32) begin : g_full
    assign chosen_word = bitmap[pick_class][pick_word];
  end else begin : g_partial
    assign chosen_word = (int'(pick_word) < WORDS) ? bitmap[pick_class][pick_word] : '0;
  end

  // Register only the low bits of the masks. Bit 31 of a mask from any
  // position is always set, and a register with a constant input and no
  // reset would leave synthesis free to drop it.
  always_ff @(posedge read_clk) begin
    pick_bits <= chosen_word & ~recent_mask;
    word_from_low <= 31'({32{1'b1}} << pick_word);
    start_from_low <= 31'({32{1'b1}} << pick_start);
  end

  assign word_from = {1'b1, word_from_low};
  assign start_from = {1'b1, start_from_low};

endmodule
