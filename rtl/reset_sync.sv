// Core reset with asynchronous assertion and synchronous release.
module reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic scan_mode,
  output logic core_reset
);

  logic meta;
  logic held;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      meta <= 1'b1;
      held <= 1'b1;
    end else begin
      meta <= 1'b0;
      held <= meta;
    end
  end

  // Scan capture needs the reset asserted from the pin, so scan_mode adds the pin's level. A plain
  // select would be built with a consensus term that lets rst_n past the synchronizer in functional mode.
  assign core_reset = held || (scan_mode && !async_rst_n);

endmodule
