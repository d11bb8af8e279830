// Core reset, asserted and released on clk edges.
module reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic scan_mode,
  output logic core_reset
);

  // Both flops sample the pin without an asynchronous set, so core_reset changes only just after
  // a clk edge and reaches every register it resets before the same next edge. A reset that rose
  // within a cycle could meet some registers at one edge and others at the next.
  logic meta;
  logic held;

  always_ff @(posedge clk) begin
    meta <= !async_rst_n;
    held <= meta;
  end

  // Scan capture needs the reset asserted from the pin, so scan_mode adds the pin's level. A plain
  // select would be built with a consensus term that lets rst_n past the synchronizer in functional mode.
  assign core_reset = held || (scan_mode && !async_rst_n);

endmodule
