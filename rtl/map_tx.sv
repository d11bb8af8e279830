// Map stream master with output FIFO, skid register and read credit.
module map_tx (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         scan_en,

  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  input  logic         beat_last,
  output logic         beat_room,
  output logic         map_done,

  output logic         map_tvalid,
  output logic [255:0] map_tdata,
  output logic         map_tlast,
  input  logic         map_tready
);

  localparam int DEPTH  = 4;
  localparam int SLICES = 8;
  localparam int SLICE  = 256 / SLICES;
  localparam int STORE  = DEPTH + 2;  // FIFO, skid and output register

  logic             control_clk;
  logic [DEPTH-1:0] entry_last;
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic [2:0]       count;
  logic [2:0]       count_next;
  logic             fifo_empty;
  logic             head_valid;
  logic             head_last;
  logic             out_valid;
  logic             skid_valid;
  logic             skid_last;
  logic             take;
  logic             pop;
  logic             push;
  logic             room_before;  // beat_room one cycle earlier
  logic [3:0]       committed;

  // FIFO HEAD
  // The head leaves the FIFO whenever the skid register is empty, into the output register or else into
  // the skid, so map_tready reaches only the output register and the two valid flags.
  assign head_valid   = !fifo_empty;
  assign head_last    = entry_last[read_pointer];
  assign take         = !out_valid || map_tready;
  assign pop          = !skid_valid && !fifo_empty;
  assign push         = beat_valid;
  assign count_next   = count + {2'b0, push} - {2'b0, pop};

  // Beats already stored, the beat arriving now and up to two reads in flight must fit with one more.
  assign committed = {1'b0, count} + {3'b0, skid_valid} + {3'b0, out_valid} + {3'b0, beat_valid}
                   + {3'b0, room_before} + {3'b0, beat_room};

  // CONTROL
  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (core_reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      fifo_empty    <= 1'b1;
      skid_valid    <= 1'b0;
      out_valid     <= 1'b0;
      map_tlast     <= 1'b0;
      beat_room     <= 1'b0;
      room_before   <= 1'b0;
      map_done      <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count      <= count_next;
      fifo_empty <= (count_next == 3'd0);

      if (take) begin
        out_valid  <= skid_valid || head_valid;
        map_tlast  <= skid_valid ? skid_last : head_last;
        skid_valid <= 1'b0;
      end else if (!skid_valid) begin
        skid_valid <= head_valid;
      end

      beat_room   <= (committed < 4'(STORE));
      room_before <= beat_room;
      map_done    <= out_valid && map_tlast && map_tready;
    end
  end

  // LAST FLAGS
  always_ff @(posedge control_clk) begin
    if (beat_valid) begin
      entry_last[write_pointer] <= beat_last;
    end
    if (!skid_valid) begin
      skid_last <= head_last;
    end
  end

  // DATA SLICES
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic [SLICE-1:0] entry [DEPTH];
    logic [SLICE-1:0] head;
    logic [SLICE-1:0] skid;
    logic [SLICE-1:0] out;
    logic             skid_clk;
    logic             out_clk;

    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      logic [SLICE-1:0] word;
      logic             entry_clk;

      clock_gate u_entry_gate (
        .clk         (clk),
        .enable      ((beat_valid && write_pointer == 2'(e)) || core_reset),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        word <= beat_data[s*SLICE +: SLICE];
      end

      assign entry[e] = word;
    end

    assign head = entry[read_pointer];

    clock_gate u_skid_gate (
      .clk         (clk),
      .enable      ((!skid_valid && head_valid) || core_reset),
      .test_enable (scan_en),
      .gated_clk   (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      skid <= head;
    end

    clock_gate u_out_gate (
      .clk         (clk),
      .enable      (out_valid || skid_valid || head_valid || core_reset),
      .test_enable (scan_en),
      .gated_clk   (out_clk)
    );

    always_ff @(posedge out_clk) begin
      if (take) begin
        out <= skid_valid ? skid : head;
      end
    end

    assign map_tdata[s*SLICE +: SLICE] = out;
  end

  // The valid drops as soon as rst_n falls, so that no beat is offered by a core in reset.
  assign map_tvalid = out_valid && !core_reset;

endmodule
