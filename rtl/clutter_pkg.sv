// Sequencer state codes and register word indices of the road-clutter engine.
package clutter_pkg;

  // SEQUENCER STATE CODES
  localparam logic [2:0] STATE_IDLE  = 3'd0;
  localparam logic [2:0] STATE_CLEAR = 3'd1;
  localparam logic [2:0] STATE_LOAD  = 3'd2;
  localparam logic [2:0] STATE_RUN   = 3'd3;
  localparam logic [2:0] STATE_DRAIN = 3'd4;
  localparam logic [2:0] STATE_OUT   = 3'd5;

  // REGISTER WORD INDEX ABOVE 0x8000
  localparam logic [3:0] REG_CTRL          = 4'd0;
  localparam logic [3:0] REG_STATUS        = 4'd1;
  localparam logic [3:0] REG_CHIRP_LENGTH  = 4'd2;
  localparam logic [3:0] REG_CHIRP_COUNT   = 4'd3;
  localparam logic [3:0] REG_OVERRUN_COUNT = 4'd4;
  localparam logic [3:0] REG_BIN_FACTOR    = 4'd5;
  localparam logic [3:0] REG_REFLECTOR0    = 4'd6;
  localparam logic [3:0] REG_REFLECTOR1    = 4'd7;
  localparam logic [3:0] REG_EGO_VELOCITY  = 4'd8;
  localparam logic [3:0] REG_EGO_YAW       = 4'd9;

  // MERGE SUM WIDTH
  // The largest amplitude of one request: a direct path's 12-bit amplitude. A reflector path's product
  // is scaled back to 12 bits and is smaller.
  localparam int AMPLITUDE_MAX = 4095;

  // The longest merge span of an entry in cycles, from the cycle that allocates it up to and including
  // its read cycle (specification, section Merge sum width). The bank selects two entries in each frame
  // of four cycles, on adjacent edges. With both selections of the last pair taken, an entry waits for
  // at most ENTRIES - 2 of them; with one of them idle, the ring refilled in the last four edges and it
  // waits for at most 4 LANES - 1.
  function automatic int merge_span(int lanes, int entries);
    int full_ring;
    int refilled;
    full_ring = 2 * entries - 2 + entries % 2;
    refilled  = 8 * lanes - 1;
    return (full_ring > refilled) ? full_ring : refilled;
  endfunction

  // The bits of one bin of an entry's sum: every lane at the largest amplitude on the same bin in every
  // cycle of the longest span.
  function automatic int merge_sum_bits(int lanes, int entries);
    return $clog2(merge_span(lanes, entries) * lanes * AMPLITUDE_MAX + 1);
  endfunction

endpackage
