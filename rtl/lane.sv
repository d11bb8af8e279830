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
  logic signed [27:0] product_x;
  logic signed [27:0] product_y;
  logic signed [27:0] product_yaw;

  assign product_x   = $signed(vx) * $signed(s1_ux);
  assign product_y   = $signed(vy) * $signed(s1_uy);
  assign product_yaw = $signed(yaw) * $signed(s1_lever);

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

  logic               s2_valid;
  logic [8:0]         s2_range;
  logic [11:0]        s2_amplitude;
  logic [4:0]         s2_doppler_offset;
  logic signed [27:0] s2_product_x;
  logic signed [27:0] s2_product_y;
  logic signed [27:0] s2_product_yaw;

  gated_register #(.WIDTH(1 + 9 + 12 + 5 + 3 * 28)) u_s2 (
    .clk        (clk),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .enable     (advance),
    .d          ({path_exists, path_range, path_amplitude, path_doppler_offset,
                  product_x, product_y, product_yaw}),
    .q          ({s2_valid, s2_range, s2_amplitude, s2_doppler_offset,
                  s2_product_x, s2_product_y, s2_product_yaw})
  );

  // STAGE 3: NEGATED VELOCITY SUM
  logic signed [29:0] negated_sum;
  logic               keep;

  assign negated_sum = -(30'(s2_product_x) + 30'(s2_product_y) + 30'(s2_product_yaw));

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

  // STAGE 4: SCALED PRODUCT HALVES
  // Only the low 34 bits of the scaled product reach the bin, so both halves are taken modulo.
  logic [33:0] scaled_low;
  logic [25:0] scaled_high;

  assign scaled_low  = {{4{s3_negated_sum[29]}}, s3_negated_sum} * factor[7:0];
  assign scaled_high = s3_negated_sum[25:0] * factor[15:8];

  logic        s4_valid;
  logic [6:0]  s4_range;
  logic [11:0] s4_amplitude;
  logic [4:0]  s4_doppler_offset;
  logic [25:0] s4_scaled_low;
  logic [25:0] s4_scaled_high;

  gated_register #(.WIDTH(1 + 7 + 12 + 5 + 26 + 26)) u_s4 (
    .clk        (clk),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .enable     (advance),
    .d          ({s3_valid, s3_range, s3_amplitude, s3_doppler_offset, scaled_low[33:8], scaled_high}),
    .q          ({s4_valid, s4_range, s4_amplitude, s4_doppler_offset, s4_scaled_low, s4_scaled_high})
  );

  // STAGE 5: DOPPLER BIN AND BANK REQUEST
  // The Doppler offset and the half-bin rounding join the sum at bits 29 and 28, so the wrap
  // modulo 32 falls out of the top five bits.
  logic [25:0] bin_sum;
  logic [4:0]  doppler;
  logic [3:0]  bank_select;

  assign bin_sum = s4_scaled_low + s4_scaled_high + {s4_doppler_offset, 21'b0} + 26'h0100000;
  assign doppler = bin_sum[25:21];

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
