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

endpackage
