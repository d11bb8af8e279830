// Velocity, Doppler bin and path of one patch a cycle, ending in a bank request.
module lane (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,

  input  logic [3:0]  full,

  input  logic        load_settings,
  input  logic        load_ego,
  input  logic [15:0] bin_factor,
  input  logic [24:0] reflector0,
  input  logic [24:0] reflector1,
  input  logic [15:0] ego_vx,
  input  logic [15:0] ego_vy,
  input  logic [15:0] ego_yaw,

  input  logic        deal_valid,
  input  logic        deal_first,
  input  logic [2:0]  deal_path,
  input  logic [63:0] deal_patch,

  output logic [3:0]  request_bank,
  output logic [7:0]  request_word,
  output logic [1:0]  request_bin,
  output logic [11:0] request_amplitude,
  output logic        busy
);

  logic advance;

  // The stall is formed here again from the bank terms so that it fans out to this lane's gates only.
  assign advance = !(|full);

  // CARRY-SAVE TREE
  // Reduces 21 words of 34 bits, three words to two at each level, keeping the sum modulo 2^34 in
  // the first words of the result. Four levels take 19 words to four, and six take 16 to two.
  function automatic logic [20:0][33:0] carry_save(input logic [20:0][33:0] words, input int levels);
    logic [20:0][33:0] rows;
    logic [20:0][33:0] reduced;

    rows = words;
    for (int level = 0; level < levels; level++) begin
      reduced = '0;
      for (int g = 0; g < 7; g++) begin
        reduced[2 * g]     = rows[3 * g] ^ rows[3 * g + 1] ^ rows[3 * g + 2];
        reduced[2 * g + 1] = ((rows[3 * g] & rows[3 * g + 1]) | (rows[3 * g] & rows[3 * g + 2])
                              | (rows[3 * g + 1] & rows[3 * g + 2])) << 1;
      end
      rows = reduced;
    end
    return rows;
  endfunction

  // ACTIVE COPY
  logic [59:0] settings;
  logic [47:0] motion;

  gated_register #(.WIDTH(60)) u_settings (
    .clk        (clk),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .enable     (load_settings),
    .d          ({reflector1[24:16], reflector1[12:0], reflector0[24:16], reflector0[12:0], bin_factor}),
    .q          (settings)
  );

  gated_register #(.WIDTH(48)) u_motion (
    .clk        (clk),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .enable     (load_ego),
    .d          ({ego_yaw, ego_vy, ego_vx}),
    .q          (motion)
  );

  logic [15:0] factor;
  logic [7:0]  range_offset0;
  logic [7:0]  range_offset1;
  logic [4:0]  doppler_offset0;
  logic [4:0]  doppler_offset1;
  logic [7:0]  coefficient0;
  logic [7:0]  coefficient1;
  logic        enable0;
  logic        enable1;
  logic [15:0] vx;
  logic [15:0] vy;
  logic [15:0] yaw;

  assign factor          = settings[15:0];
  assign range_offset0   = settings[23:16];
  assign doppler_offset0 = settings[28:24];
  assign coefficient0    = settings[36:29];
  assign enable0         = settings[37];
  assign range_offset1   = settings[45:38];
  assign doppler_offset1 = settings[50:46];
  assign coefficient1    = settings[58:51];
  assign enable1         = settings[59];
  assign vx              = motion[15:0];
  assign vy              = motion[31:16];
  assign yaw             = motion[47:32];

  // STAGE 1: INPUT
  logic       s1_valid;
  logic [2:0] s1_path;

  gated_register #(.WIDTH(4)) u_s1_control (
    .clk        (clk),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .enable     (advance),
    .d          ({deal_path, deal_valid}),
    .q          ({s1_path, s1_valid})
  );

  // A patch stays for its three paths, so the patch fields load on the first path only.
  logic [56:0] s1_patch;

  gated_register #(.WIDTH(57)) u_s1_patch (
    .clk        (clk),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .enable     (advance && deal_first),
    .d          (deal_patch[56:0]),
    .q          (s1_patch)
  );

  logic [6:0]  s1_range;
  logic [11:0] s1_amplitude;
  logic [11:0] s1_ux;
  logic [11:0] s1_uy;
  logic [11:0] s1_lever;
  logic [1:0]  s1_bounce;

  assign s1_range     = s1_patch[6:0];
  assign s1_amplitude = s1_patch[18:7];
  assign s1_ux        = s1_patch[30:19];
  assign s1_uy        = s1_patch[42:31];
  assign s1_lever     = s1_patch[54:43];
  assign s1_bounce    = s1_patch[56:55];

  // STAGE 2: PRODUCTS AND PATH
  // The three products are formed as radix-4 rows of one carry-save tree, which stops at four
  // words, and stage 3 adds these, so no carry runs the length of a product in this stage.
  logic [20:0][33:0] velocity_rows;
  logic [3:0][33:0]  velocity_words;

  always_comb begin
    logic [2:0] last_negative;

    velocity_rows = '0;
    for (int t = 0; t < 3; t++) begin
      logic [33:0] multiplicand;
      logic [11:0] multiplier;

      multiplicand = (t == 0) ? {{18{vx[15]}}, vx} : (t == 1) ? {{18{vy[15]}}, vy} : {{18{yaw[15]}}, yaw};
      multiplier   = (t == 0) ? s1_ux : (t == 1) ? s1_uy : s1_lever;
      for (int j = 0; j < 6; j++) begin
        logic        high;
        logic        middle;
        logic        low;
        logic [33:0] magnitude;

        // digit -2 .. 2 from bits 2j+1, 2j and 2j-1
        high      = multiplier[2 * j + 1];
        middle    = multiplier[2 * j];
        low       = (j == 0) ? 1'b0 : multiplier[2 * j - 1];
        magnitude = '0;
        if (middle != low) begin
          magnitude = multiplicand;
        end
        if ((high && !middle && !low) || (!high && middle && low)) begin
          magnitude = multiplicand << 1;
        end
        // A negative digit is the inverted row plus one, and the one sits in the free low bits of
        // the next row.
        velocity_rows[6 * t + j] = (high ? ~magnitude : magnitude) << (2 * j);
        if (j > 0) begin
          velocity_rows[6 * t + j][2 * j - 2] = multiplier[2 * j - 1];
        end
      end
      last_negative[t] = multiplier[11];
    end
    velocity_rows[18] = (34'(last_negative[0]) + 34'(last_negative[1]) + 34'(last_negative[2])) << 10;
    velocity_words = 136'(carry_save(velocity_rows, 4));
  end

  // path offsets and coefficient
  logic        path_exists;
  logic [7:0]  path_range_offset;
  logic [4:0]  path_doppler_offset;
  logic [7:0]  path_coefficient;
  logic [19:0] scaled_amplitude;
  logic [11:0] path_amplitude;
  logic [8:0]  path_range;

  assign path_exists = s1_valid && (s1_path[0]
                                    || (s1_path[1] && enable0 && s1_bounce[0])
                                    || (s1_path[2] && enable1 && s1_bounce[1]));

  always_comb begin
    path_range_offset   = '0;
    path_doppler_offset = '0;
    path_coefficient    = '0;
    if (s1_path[1]) begin
      path_range_offset   = range_offset0;
      path_doppler_offset = doppler_offset0;
      path_coefficient    = coefficient0;
    end
    if (s1_path[2]) begin
      path_range_offset   = range_offset1;
      path_doppler_offset = doppler_offset1;
      path_coefficient    = coefficient1;
    end
  end

  // path amplitude and range
  assign scaled_amplitude = s1_amplitude * path_coefficient;
  assign path_amplitude   = s1_path[0] ? s1_amplitude : scaled_amplitude[19:8];
  assign path_range       = {2'b00, s1_range} + {path_range_offset[7], path_range_offset};

  logic             s2_valid;
  logic [8:0]       s2_range;
  logic [11:0]      s2_amplitude;
  logic [4:0]       s2_doppler_offset;
  logic [3:0][29:0] s2_velocity;

  gated_register #(.WIDTH(1 + 9 + 12 + 5 + 4 * 30)) u_s2 (
    .clk        (clk),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .enable     (advance),
    .d          ({path_exists, path_range, path_amplitude, path_doppler_offset,
                  velocity_words[3][29:0], velocity_words[2][29:0],
                  velocity_words[1][29:0], velocity_words[0][29:0]}),
    .q          ({s2_valid, s2_range, s2_amplitude, s2_doppler_offset, s2_velocity})
  );

  // STAGE 3: NEGATED VELOCITY SUM
  // -(a + b + c + d) is formed as ~a + ~b + ~c + ~d + 4, so the negation joins the one sum.
  logic signed [29:0] negated_sum;
  logic               keep;

  assign negated_sum = ~s2_velocity[0] + ~s2_velocity[1] + ~s2_velocity[2] + ~s2_velocity[3] + 30'd4;

  // range window and zero amplitude
  assign keep = s2_valid && (s2_range[8:7] == 2'b00) && (s2_amplitude != '0);

  logic               s3_valid;
  logic [6:0]         s3_range;
  logic [11:0]        s3_amplitude;
  logic [4:0]         s3_doppler_offset;
  logic signed [29:0] s3_negated_sum;

  gated_register #(.WIDTH(1 + 7 + 12 + 5 + 30)) u_s3 (
    .clk        (clk),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .enable     (advance),
    .d          ({keep, s2_range[6:0], s2_amplitude, s2_doppler_offset, negated_sum}),
    .q          ({s3_valid, s3_range, s3_amplitude, s3_doppler_offset, s3_negated_sum})
  );

  // STAGE 4: SCALED PRODUCT IN CARRY-SAVE FORM
  // Only the low 34 bits of the scaled product reach the bin, so its rows are taken modulo 2^34.
  // The rows of the factor bits end in a carry-save tree, and stage 5 adds its two words.
  logic [20:0][33:0] scaled_rows;
  logic [1:0][33:0]  scaled_words;

  always_comb begin
    scaled_rows = '0;
    for (int j = 0; j < 16; j++) begin
      if (factor[j]) begin
        scaled_rows[j] = {{4{s3_negated_sum[29]}}, s3_negated_sum} << j;
      end
    end
    scaled_words = 68'(carry_save(scaled_rows, 6));
  end

  logic        s4_valid;
  logic [6:0]  s4_range;
  logic [11:0] s4_amplitude;
  logic [4:0]  s4_doppler_offset;
  logic [33:0] s4_scaled_sum;
  logic [33:0] s4_scaled_carry;

  gated_register #(.WIDTH(1 + 7 + 12 + 5 + 2 * 34)) u_s4 (
    .clk        (clk),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .enable     (advance),
    .d          ({s3_valid, s3_range, s3_amplitude, s3_doppler_offset, scaled_words[0], scaled_words[1]}),
    .q          ({s4_valid, s4_range, s4_amplitude, s4_doppler_offset, s4_scaled_sum, s4_scaled_carry})
  );

  // STAGE 5: DOPPLER BIN AND BANK REQUEST
  // The Doppler offset and the half-bin rounding join the sum at bits 29 and 28, so the wrap
  // modulo 32 falls out of the top five bits. Below bit 28 only the carry counts. It is formed in
  // groups of seven bits, each for both carries of the group below, because synthesis builds a
  // long sum as a ripple chain.
  logic       low_carry;
  logic [5:0] bin_sum;
  logic [4:0] doppler;
  logic [3:0] bank_select;

  always_comb begin
    low_carry = 1'b0;
    for (int k = 0; k < 4; k++) begin
      logic plain;
      logic raised;

      plain     = 1'(({1'b0, s4_scaled_sum[7 * k +: 7]} + {1'b0, s4_scaled_carry[7 * k +: 7]}) >> 7);
      raised    = 1'(({1'b0, s4_scaled_sum[7 * k +: 7]} + {1'b0, s4_scaled_carry[7 * k +: 7]} + 8'd1) >> 7);
      low_carry = low_carry ? raised : plain;
    end
  end

  assign bin_sum = s4_scaled_sum[33:28] + s4_scaled_carry[33:28] + 6'(low_carry) + {s4_doppler_offset, 1'b1};
  assign doppler = bin_sum[5:1];

  // bank, word and bin
  always_comb begin
    bank_select = '0;
    bank_select[s4_range[1:0]] = s4_valid;
  end

  gated_register #(.WIDTH(4 + 8 + 2 + 12)) u_request (
    .clk        (clk),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .enable     (advance),
    .d          ({bank_select, s4_range[6:2], doppler[4:2], doppler[1:0], s4_amplitude}),
    .q          ({request_bank, request_word, request_bin, request_amplitude})
  );

  assign busy = s1_valid || s2_valid || s3_valid || s4_valid || (|request_bank);

endmodule
