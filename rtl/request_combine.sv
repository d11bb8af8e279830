// Bank request register that adds together the lane requests for one word.
module request_combine #(
  parameter int LANES     = 4,
  parameter int SLOT_BITS = 14
) (
  input  logic                                 clk,
  input  logic                                 core_reset,
  input  logic                                 scan_en,

  input  logic [3:0]                           full,

  input  logic [LANES-1:0][3:0]                request_bank,
  input  logic [LANES-1:0][7:0]                request_word,
  input  logic [LANES-1:0][1:0]                request_bin,
  input  logic [LANES-1:0][11:0]               request_amplitude,

  output logic [LANES-1:0][3:0]                next_bank,
  output logic [LANES-1:0][3:0]                slot_bank,
  output logic [LANES-1:0][7:0]                slot_word,
  output logic [LANES-1:0][3:0][SLOT_BITS-1:0] slot_sum,
  output logic                                 busy
);

  logic advance;

  assign advance = !(|full);

  // SAME WORD
  logic [LANES-1:0][LANES-1:0] same;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      for (int j = 0; j < LANES; j++) begin
        same[i][j] = (|(request_bank[i] & request_bank[j])) && (request_word[i] == request_word[j]);
      end
    end
  end

  // SLOTS
  // Slot i carries lane i's word when no lower lane asks for it, with the sums of every lane that does.
  logic [LANES-1:0][3:0]                first_bank;
  logic [LANES-1:0][3:0][SLOT_BITS-1:0] first_sum;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      logic repeated;

      repeated = 1'b0;
      for (int j = 0; j < i; j++) begin
        repeated = repeated || same[j][i];
      end
      first_bank[i] = repeated ? 4'b0000 : request_bank[i];

      for (int b = 0; b < 4; b++) begin
        first_sum[i][b] = '0;
        for (int j = i; j < LANES; j++) begin
          if (same[i][j] && (request_bin[j] == b[1:0])) begin
            first_sum[i][b] = first_sum[i][b] + SLOT_BITS'(request_amplitude[j]);
          end
        end
      end
    end
  end

  gated_register #(.WIDTH(LANES * (4 + 8 + 4 * SLOT_BITS))) u_slots (
    .clk        (clk),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .enable     (advance),
    .d          ({first_bank, request_word, first_sum}),
    .q          ({slot_bank, slot_word, slot_sum})
  );

  assign next_bank = first_bank;
  assign busy      = |slot_bank;

endmodule
