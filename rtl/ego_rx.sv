// Ego-motion stream slave into the ego shadow registers.
module ego_rx (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,
  input  logic        ego_tvalid,
  input  logic [63:0] ego_tdata,
  output logic        ego_tready,
  output logic [15:0] ego_vx,
  output logic [15:0] ego_vy,
  output logic [15:0] ego_yaw
);

  logic        port_clk;
  logic        shadow_clk;
  logic        ready;
  logic        port_valid;
  logic        port_ready;
  logic [47:0] port_data;
  logic        accepted;

  // PORT REGISTERS
  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (core_reset) begin
      ready      <= 1'b0;
      port_ready <= 1'b0;
      port_valid <= 1'b0;
    end else begin
      ready      <= 1'b1;
      port_ready <= ready;
      port_valid <= ego_tvalid;
    end
  end

  // The ready drops as soon as rst_n falls, because a beat taken at the next edge would be lost in reset.
  assign ego_tready = ready && !core_reset;

  always_ff @(posedge port_clk) begin
    port_data <= ego_tdata[47:0];
  end

  assign accepted = port_valid && port_ready;

  // SHADOWS
  clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (accepted || core_reset),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (core_reset) begin
      ego_vx  <= '0;
      ego_vy  <= '0;
      ego_yaw <= '0;
    end else begin
      ego_vx  <= port_data[15:0];
      ego_vy  <= port_data[31:16];
      ego_yaw <= port_data[47:32];
    end
  end

endmodule
