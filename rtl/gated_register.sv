// Register clocked through leaf clock gates of bounded fan-out.
module gated_register #(
  parameter int WIDTH = 8,
  parameter int GROUP = 32
) (
  input  logic             clk,
  input  logic             core_reset,
  input  logic             scan_en,
  input  logic             enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  localparam int GROUPS = (WIDTH + GROUP - 1) / GROUP;
  localparam int SIZE   = (WIDTH + GROUPS - 1) / GROUPS;

  for (genvar g = 0; g < GROUPS; g++) begin : gen_group
    localparam int LOW  = g * SIZE;
    localparam int HIGH = (LOW + SIZE < WIDTH) ? LOW + SIZE - 1 : WIDTH - 1;

    logic                group_clk;
    logic [HIGH:LOW]     group_q;

    // The gate opens during reset so that the synchronous reset reaches the flops.
    clock_gate u_gate (
      .clk         (clk),
      .enable      (enable || core_reset),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      if (core_reset) begin
        group_q <= '0;
      end else begin
        group_q <= d[HIGH:LOW];
      end
    end

    assign q[HIGH:LOW] = group_q;
  end

endmodule
