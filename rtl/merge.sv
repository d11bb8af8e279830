// Merge buffer of one accumulator bank and its term of the stall.
module merge #(
  parameter int LANES     = 4,
  parameter int ENTRIES   = 16,
  parameter int BANK      = 0,
  parameter int SLOT_BITS = 14,
  // The sums are as wide as the longest merge span needs.
  localparam int SUM_BITS = clutter_pkg::merge_sum_bits(LANES, ENTRIES)
) (
  input  logic                                 clk,
  input  logic                                 core_reset,
  input  logic                                 scan_en,

  input  logic [LANES-1:0][7:0]                request_word,
  input  logic [LANES-1:0][3:0]                next_bank,

  input  logic [LANES-1:0][3:0]                slot_bank,
  input  logic [LANES-1:0][7:0]                slot_word,
  input  logic [LANES-1:0][3:0][SLOT_BITS-1:0] slot_sum,

  input  logic [3:0]                           full_in,
  output logic                                 full,

  input  logic                                 select,
  input  logic                                 write_next,
  output logic                                 waiting,
  output logic [7:0]                           serve_word,
  output logic [3:0][SUM_BITS-1:0]             write_sum,
  output logic                                 empty
);

  localparam int LOW_BITS   = SLOT_BITS;
  localparam int HIGH_BITS  = SUM_BITS - LOW_BITS;
  localparam int LOWER_BITS = LOW_BITS / 2;
  localparam int UPPER_BITS = LOW_BITS - LOWER_BITS;
  localparam int FREE_BITS  = $clog2(ENTRIES + 1);

  // Entries form a ring: head is the oldest (the next written), serve the next selected, tail the next
  // allocated. Entries from head up to serve are in flight.
  logic [ENTRIES-1:0]                      entry_valid;
  logic [ENTRIES-1:0]                      open;
  logic [ENTRIES-1:0][7:0]                 entry_word;
  logic [ENTRIES-1:0][3:0][LOW_BITS-1:0]   entry_low;
  logic [ENTRIES-1:0][3:0][HIGH_BITS-1:0]  entry_high;
  logic [ENTRIES-1:0][3:0]                 entry_carry;
  logic [ENTRIES-1:0][3:0][HIGH_BITS-1:0]  high_settled;   // high part with its pending carry
  logic [ENTRIES-1:0]                      head;
  logic [ENTRIES-1:0]                      serve;
  logic [ENTRIES-1:0]                      tail;
  logic [FREE_BITS-1:0]                    free_count;
  logic [LANES:1]                          free_below;   // free_count < k, registered

  // MATCH
  // match[i][e] says that slot i asks this bank for the word of entry e. It is formed a cycle ahead
  // from the lane request words, which become the slot words at the same edge, so the stall decision
  // starts from registers. Words change only when taken, so match holds through a stall like the slots.
  logic [LANES-1:0][ENTRIES-1:0] match;
  logic [LANES-1:0][ENTRIES-1:0] hit;
  logic [LANES-1:0]              fresh;
  logic [ENTRIES-1:0]            hit_any;

  always_comb begin
    hit_any = '0;
    for (int i = 0; i < LANES; i++) begin
      hit[i]   = match[i] & open;
      fresh[i] = slot_bank[i][BANK] && !(|hit[i]);
      hit_any  = hit_any | hit[i];
    end
  end

  // RANK OF NEW WORDS
  logic [LANES-1:0][LANES-1:0] rank;
  logic [LANES:0]              fresh_at_least;

  always_comb begin
    logic [LANES:0] count;

    count = '0;
    count[0] = 1'b1;
    for (int i = 0; i < LANES; i++) begin
      rank[i] = count[LANES-1:0];
      if (fresh[i]) begin
        count = {count[LANES-1:0], 1'b0};
      end
    end
    fresh_at_least = '0;
    for (int k = 0; k <= LANES; k++) begin
      for (int m = k; m <= LANES; m++) begin
        fresh_at_least[k] = fresh_at_least[k] || count[m];
      end
    end
  end

  // STALL TERM
  always_comb begin
    full = 1'b0;
    for (int k = 1; k <= LANES; k++) begin
      full = full || (fresh_at_least[k] && free_below[k]);
    end
  end

  logic take;

  assign take = !(|full_in);

  // ALLOCATION
  // The k-th new word of the cycle goes to the entry k places past the tail. Its word and sums are
  // gathered once for the bank, so the rank logic reaches each entry through a final select and
  // never through an entry adder.
  logic [LANES:0][ENTRIES-1:0]          tail_ahead;
  logic [LANES-1:0][7:0]                new_word;
  logic [LANES-1:0][3:0][SLOT_BITS-1:0] new_sum;
  logic [ENTRIES-1:0]                   allocate;

  always_comb begin
    for (int k = 0; k <= LANES; k++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        tail_ahead[k][e] = tail[(e + ENTRIES - (k % ENTRIES)) % ENTRIES];
      end
    end

    // words and sums by rank
    for (int k = 0; k < LANES; k++) begin
      new_word[k] = '0;
      new_sum[k]  = '0;
      for (int i = 0; i < LANES; i++) begin
        if (fresh[i] && rank[i][k]) begin
          new_word[k] = new_word[k] | slot_word[i];
          new_sum[k]  = new_sum[k] | slot_sum[i];
        end
      end
    end

    // entries taken this cycle
    allocate = '0;
    for (int k = 0; k < LANES; k++) begin
      if (fresh_at_least[k + 1]) begin
        allocate = allocate | tail_ahead[k];
      end
    end
  end

  // NEXT MATCH
  logic [LANES-1:0][LANES-1:0]   new_equal;
  logic [LANES-1:0][ENTRIES-1:0] match_next;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      for (int k = 0; k < LANES; k++) begin
        new_equal[i][k] = 1'b0;
        for (int j = 0; j < LANES; j++) begin
          if (fresh[j] && rank[j][k] && (request_word[i] == slot_word[j])) begin
            new_equal[i][k] = 1'b1;
          end
        end
      end
      for (int e = 0; e < ENTRIES; e++) begin
        match_next[i][e] = request_word[i] == entry_word[e];
        if (allocate[e]) begin
          match_next[i][e] = 1'b0;
          for (int k = 0; k < LANES; k++) begin
            if (tail_ahead[k][e] && new_equal[i][k]) begin
              match_next[i][e] = 1'b1;
            end
          end
        end
        match_next[i][e] = match_next[i][e] && next_bank[i][BANK];
      end
    end
  end

  gated_register #(.WIDTH(LANES * ENTRIES)) u_match (
    .clk        (clk),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .enable     (take),
    .d          (match_next),
    .q          (match)
  );

  // ENTRY UPDATE
  // A partial sum is held as a low part as wide as one slot sum and a high part. A merge adds into
  // the low part only and keeps its carry, which the next merge adds into the high part, so the
  // adder is short. The sum of an entry is its settled high part above its low part. The addend
  // is picked by match, which is registered, and not by hit, so the open and stall terms reach
  // the entry only through its enable and the allocation select.
  for (genvar e = 0; e < ENTRIES; e++) begin : gen_entry
    logic [3:0][SLOT_BITS-1:0] merge_sum;
    logic [3:0][SLOT_BITS-1:0] start_sum;
    logic [7:0]                start_word;
    logic [7:0]                word_next;
    logic [3:0][LOW_BITS-1:0]  low_next;
    logic [3:0][HIGH_BITS-1:0] high_next;
    logic [3:0]                carry_next;

    // merged and starting sums
    always_comb begin
      merge_sum  = '0;
      start_sum  = '0;
      start_word = '0;
      for (int i = 0; i < LANES; i++) begin
        if (match[i][e]) begin
          merge_sum = merge_sum | slot_sum[i];
        end
      end
      for (int k = 0; k < LANES; k++) begin
        if (tail_ahead[k][e]) begin
          start_sum  = start_sum | new_sum[k];
          start_word = start_word | new_word[k];
        end
      end
    end

    assign word_next = allocate[e] ? start_word : entry_word[e];

    // Synthesis builds a narrow sum as a ripple chain of adder cells, too slow here once placed,
    // so the upper half of the low part is formed for both carries of the lower half.
    for (genvar b = 0; b < 4; b++) begin : gen_bin
      logic [LOW_BITS-1:0] low_part;
      logic [LOW_BITS-1:0] addend;
      logic [LOWER_BITS:0] lower_total;
      logic [UPPER_BITS:0] upper_plain;
      logic [UPPER_BITS:0] upper_raised;
      logic [LOW_BITS:0]   low_total;

      assign low_part     = entry_low[e][b];
      assign addend       = merge_sum[b];
      assign lower_total  = {1'b0, low_part[LOWER_BITS-1:0]} + {1'b0, addend[LOWER_BITS-1:0]};
      assign upper_plain  = {1'b0, low_part[LOW_BITS-1:LOWER_BITS]} + {1'b0, addend[LOW_BITS-1:LOWER_BITS]};
      assign upper_raised = {1'b0, low_part[LOW_BITS-1:LOWER_BITS]} + {1'b0, addend[LOW_BITS-1:LOWER_BITS]}
                            + 1'b1;
      assign low_total    = {lower_total[LOWER_BITS] ? upper_raised : upper_plain,
                             lower_total[LOWER_BITS-1:0]};

      assign low_next[b]        = allocate[e] ? start_sum[b] : low_total[LOW_BITS-1:0];
      assign carry_next[b]      = !allocate[e] && low_total[LOW_BITS];
      assign high_settled[e][b] = entry_high[e][b] + HIGH_BITS'(entry_carry[e][b]);
      assign high_next[b]       = allocate[e] ? '0 : high_settled[e][b];
    end

    gated_register #(.WIDTH(8 + 4 * (SUM_BITS + 1))) u_entry (
      .clk        (clk),
      .core_reset (core_reset),
      .scan_en    (scan_en),
      .enable     (take && (hit_any[e] || allocate[e])),
      .d          ({word_next, low_next, high_next, carry_next}),
      .q          ({entry_word[e], entry_low[e], entry_high[e], entry_carry[e]})
    );
  end

  // RING STATE
  logic [FREE_BITS-1:0] fresh_count;
  logic [FREE_BITS-1:0] free_next;
  logic [ENTRIES-1:0]   tail_next;

  always_comb begin
    fresh_count = '0;
    tail_next   = tail;
    for (int k = 1; k <= LANES; k++) begin
      if (fresh_at_least[k]) begin
        fresh_count = FREE_BITS'(k);
        tail_next   = tail_ahead[k];
      end
    end
  end

  // An entry takes merges up to and including the cycle in which its word is read, because the
  // bank registers its sums at the next edge, with the read data. A request for the word after
  // that takes a new entry. For either entry of a frame such a request comes in cycle 1 of the
  // frame or later, so the new entry is allocated after both selection edges of the frame. It is
  // read in a later frame, after the write of the closed entry in cycle 2 or 3 of this one.
  logic               writing;
  logic               selected;
  logic [ENTRIES-1:0] reading;
  logic [ENTRIES-1:0] valid_next;
  logic [ENTRIES-1:0] head_next;

  assign reading    = selected ? {serve[0], serve[ENTRIES-1:1]} : '0;
  assign valid_next = (entry_valid | (take ? allocate : '0)) & ~(writing ? head : '0);
  assign head_next  = writing ? {head[ENTRIES-2:0], head[ENTRIES-1]} : head;

  // The stall arrives late, so both free counts are formed ahead of it and it only selects.
  logic [FREE_BITS-1:0] free_taken;
  logic [FREE_BITS-1:0] free_held;
  logic [LANES:1]       below_taken;
  logic [LANES:1]       below_held;

  assign free_taken = free_count - fresh_count + FREE_BITS'(writing);
  assign free_held  = free_count + FREE_BITS'(writing);
  assign free_next  = take ? free_taken : free_held;

  always_comb begin
    for (int k = 1; k <= LANES; k++) begin
      below_taken[k] = free_taken < FREE_BITS'(k);
      below_held[k]  = free_held < FREE_BITS'(k);
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      entry_valid <= '0;
      open        <= '0;
      writing     <= 1'b0;
      selected    <= 1'b0;
      head        <= ENTRIES'(1);
      serve       <= ENTRIES'(1);
      tail        <= ENTRIES'(1);
      free_count  <= FREE_BITS'(ENTRIES);
      free_below  <= '0;
    end else begin
      entry_valid <= valid_next;
      open        <= (open | (take ? allocate : '0)) & ~reading;
      writing     <= write_next;
      selected    <= select;
      head        <= head_next;
      if (select) begin
        serve <= {serve[ENTRIES-2:0], serve[ENTRIES-1]};
      end
      if (take) begin
        tail <= tail_next;
      end
      free_count <= free_next;
      free_below  <= take ? below_taken : below_held;
    end
  end

  // BANK ENGINE VIEW
  // The entry written next cycle is the head after this cycle. Its sums are taken with the pending
  // carries added, and the bank registers them.
  logic [3:0][LOW_BITS-1:0]  write_low;
  logic [3:0][HIGH_BITS-1:0] write_high;

  always_comb begin
    serve_word = '0;
    write_low  = '0;
    write_high = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (serve[e]) begin
        serve_word = serve_word | entry_word[e];
      end
      if (head_next[e]) begin
        write_low  = write_low | entry_low[e];
        write_high = write_high | high_settled[e];
      end
    end
    for (int b = 0; b < 4; b++) begin
      write_sum[b] = {write_high[b], write_low[b]};
    end
  end

  assign waiting = |(entry_valid & serve);
  assign empty   = !(|entry_valid);

`ifndef SYNTHESIS
  // BOUND CHECKS, SIMULATION ONLY
  // Each entry counts its cycles from allocation and keeps the exact sums of its bins, adding whatever
  // its merge enable takes. An entry is open from its allocating edge through its read cycle, so an open
  // entry may not reach a cycle past the longest merge span, and no bin's sum may pass the width of the
  // sums (specification, section Merge sum width). The longest span and the largest bin sum of a written
  // entry are printed whenever they grow.
  localparam int          SPAN    = clutter_pkg::merge_span(LANES, ENTRIES);
  localparam int unsigned SUM_TOP = (1 << SUM_BITS) - 1;

  logic [ENTRIES-1:0][3:0][SLOT_BITS-1:0] check_start;
  logic [ENTRIES-1:0][3:0][SLOT_BITS-1:0] check_merge;
  int                                     check_age [ENTRIES];
  int unsigned                            check_sum [ENTRIES][4];
  int                                     longest_span = 0;
  int unsigned                            largest_sum  = 0;

  for (genvar e = 0; e < ENTRIES; e++) begin : gen_check
    assign check_start[e] = gen_entry[e].start_sum;
    assign check_merge[e] = gen_entry[e].merge_sum;
  end

  always @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (core_reset) begin
        check_age[e] <= 0;
        for (int b = 0; b < 4; b++) begin
          check_sum[e][b] <= 0;
        end
      end else if (take && allocate[e]) begin
        check_age[e] <= 1;
        for (int b = 0; b < 4; b++) begin
          check_sum[e][b] <= 32'(check_start[e][b]);
        end
      end else if (open[e]) begin
        assert (check_age[e] < SPAN)
          else $error("merge bank %0d entry %0d: open past the longest merge span of %0d cycles", BANK, e, SPAN);
        check_age[e] <= check_age[e] + 1;
        if (take && hit_any[e]) begin
          for (int b = 0; b < 4; b++) begin
            check_sum[e][b] <= check_sum[e][b] + 32'(check_merge[e][b]);
          end
        end
      end
      for (int b = 0; b < 4; b++) begin
        assert (check_sum[e][b] <= SUM_TOP)
          else $error("merge bank %0d entry %0d bin %0d: sum %0d passes the %0d-bit width", BANK, e, b,
                      check_sum[e][b], SUM_BITS);
      end
      if (!core_reset && writing && head[e]) begin
        for (int b = 0; b < 4; b++) begin
          if (check_sum[e][b] > largest_sum) begin
            largest_sum = check_sum[e][b];
            $display("NOTE merge bank %0d: largest bin sum %0d of %0d", BANK, largest_sum, SUM_TOP);
          end
        end
        if (check_age[e] > longest_span) begin
          longest_span = check_age[e];
          $display("NOTE merge bank %0d: longest span %0d of %0d cycles", BANK, longest_span, SPAN);
        end
      end
    end
  end
`endif

endmodule
