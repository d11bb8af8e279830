// Chirp state machine with the post-reset clear, map read-out order and chirp statistics.
module sequencer
  import clutter_pkg::*;
(
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,

  input  logic        chirp_start,
  input  logic        arm,
  input  logic        dealt_all,
  input  logic        pipeline_busy,
  input  logic        beat_room,
  input  logic        map_done,

  output logic        state_clear,
  output logic        state_load,
  output logic        state_run,
  output logic        state_drain,
  output logic        state_out,
  output logic        strobe,

  output logic        load_settings,
  output logic        load_ego,
  output logic [1:0]  load_step,
  output logic [7:0]  clear_address,

  output logic [1:0]  out_read,
  output logic [7:0]  out_address,
  output logic        beat_valid,
  output logic        beat_pair,
  output logic        beat_last,

  output logic        seq_idle,
  output logic        seq_clear,
  output logic [2:0]  seq_state,
  output logic        overrun_pulse,
  output logic [15:0] chirp_length,
  output logic [15:0] chirp_count,
  output logic [15:0] overrun_count
);

  logic state_idle;
  logic drained;

  // STATE
  logic start;
  logic overrun;
  logic clear_done;
  logic load_done;
  logic run_done;
  logic drain_done;
  logic out_done;

  assign start      = state_idle && strobe && arm;
  assign overrun    = strobe && !state_idle;
  assign clear_done = state_clear && (clear_address == 8'hFF);
  assign load_done  = state_load && (load_step == 2'd3);
  assign run_done   = state_run && dealt_all;
  assign drain_done = state_drain && drained;
  assign out_done   = state_out && map_done;

  // next state and status code
  logic [5:0] state_next;
  logic [2:0] code_next;

  always_comb begin
    state_next = {state_out, state_drain, state_run, state_load, state_idle, state_clear};
    if (clear_done) begin
      state_next = 6'b000010;
    end
    if (start) begin
      state_next = 6'b000100;
    end
    if (load_done) begin
      state_next = 6'b001000;
    end
    if (run_done) begin
      state_next = 6'b010000;
    end
    if (drain_done) begin
      state_next = 6'b100000;
    end
    if (out_done) begin
      state_next = 6'b000010;
    end

    code_next = STATE_CLEAR;
    if (state_next[1]) begin
      code_next = STATE_IDLE;
    end
    if (state_next[2]) begin
      code_next = STATE_LOAD;
    end
    if (state_next[3]) begin
      code_next = STATE_RUN;
    end
    if (state_next[4]) begin
      code_next = STATE_DRAIN;
    end
    if (state_next[5]) begin
      code_next = STATE_OUT;
    end
  end

  // The strobe register, the state and the chirp cycle counter run on the free clock.
  logic [15:0] chirp_cycles;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      strobe       <= 1'b0;
      state_clear  <= 1'b1;
      state_idle   <= 1'b0;
      state_load   <= 1'b0;
      state_run    <= 1'b0;
      state_drain  <= 1'b0;
      state_out    <= 1'b0;
      seq_state    <= STATE_CLEAR;
      chirp_cycles <= '0;
    end else begin
      strobe <= chirp_start;
      {state_out, state_drain, state_run, state_load, state_idle, state_clear} <= state_next;
      seq_state <= code_next;
      if (start) begin
        chirp_cycles <= 16'd2;
      end else if (!state_idle && !state_clear && (chirp_cycles != 16'hFFFF)) begin
        chirp_cycles <= chirp_cycles + 16'd1;
      end
    end
  end

  assign seq_idle  = state_idle;
  assign seq_clear = state_clear;

  // CLEAR AND LOAD STEPS
  gated_register #(.WIDTH(8)) u_clear_address (
    .clk        (clk),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .enable     (state_clear),
    .d          (clear_address + 8'd1),
    .q          (clear_address)
  );

  gated_register #(.WIDTH(2)) u_load_step (
    .clk        (clk),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .enable     (state_load),
    .d          (load_step + 2'd1),
    .q          (load_step)
  );

  // Bin factor and reflectors are taken one cycle before the ego shadows, so that both follow the
  // strobe at the same port cycle.
  assign load_settings = start;
  assign load_ego      = state_load && (load_step == 2'd0);

  // DRAIN
  gated_register #(.WIDTH(1)) u_drained (
    .clk        (clk),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .enable     (state_drain || drained),
    .d          (state_drain && !pipeline_busy),
    .q          (drained)
  );

  // MAP READ-OUT
  // A pair of banks writes zero to its word in the cycle after the read, while the other pair reads.
  logic [9:0] beat_count;
  logic       out_go;

  assign out_go      = state_out && !beat_count[9] && beat_room;
  assign out_read    = {out_go && beat_count[0], out_go && !beat_count[0]};
  assign out_address = beat_count[8:1];

  gated_register #(.WIDTH(10)) u_beat_count (
    .clk        (clk),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .enable     (out_go || state_load),
    .d          (state_out ? beat_count + 10'd1 : 10'd0),
    .q          (beat_count)
  );

  gated_register #(.WIDTH(3)) u_beat (
    .clk        (clk),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .enable     (state_out || beat_valid),
    .d          ({out_go, beat_count[0], out_go && (beat_count == 10'd511)}),
    .q          ({beat_valid, beat_pair, beat_last})
  );

  // STATISTICS
  // map_done follows the acceptance of the last beat by one cycle, and so does the count.
  gated_register #(.WIDTH(32)) u_chirp_statistics (
    .clk        (clk),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .enable     (out_done),
    .d          ({chirp_count + 16'd1, chirp_cycles}),
    .q          ({chirp_count, chirp_length})
  );

  // overrun pulse and count
  gated_register #(.WIDTH(17)) u_overrun (
    .clk        (clk),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .enable     (overrun || overrun_pulse),
    .d          ({overrun, overrun_count + (overrun ? 16'd1 : 16'd0)}),
    .q          ({overrun_pulse, overrun_count})
  );

endmodule
