// Patch tables and the dealing of consecutive patches to the lanes.
module patch_fetch #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   core_reset,
  input  logic                   scan_en,

  input  logic [3:0]             full,

  input  logic                   load_mode,
  input  logic [1:0]             load_step,
  input  logic                   run_mode,
  output logic                   dealt_all,

  output logic [LANES-1:0]       deal_valid,
  output logic                   deal_first,
  output logic [2:0]             deal_path,
  output logic [LANES-1:0][63:0] deal_patch,

  input  logic                   tbl_request,
  input  logic                   tbl_write,
  input  logic [1:0]             tbl_select,
  input  logic [7:0]             tbl_address,
  input  logic [127:0]           tbl_wdata,
  output logic                   tbl_done,
  output logic [127:0]           tbl_rdata,
  output logic                   tbl_busy
);

  localparam int PATCHES = 2048;

  logic advance;

  assign advance = !(|full);

  // DEAL COUNTERS
  logic [11:0] patch_base;
  logic [2:0]  path;
  logic [11:0] base_next;
  logic [2:0]  path_next;

  always_comb begin
    base_next = patch_base;
    path_next = {path[1:0], path[2]};
    if (load_mode) begin
      base_next = '0;
      path_next = 3'b001;
    end else if (path[2]) begin
      base_next = patch_base + 12'(LANES);
    end
  end

  gated_register #(.WIDTH(15)) u_counters (
    .clk        (clk),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .enable     (load_mode || (run_mode && advance)),
    .d          ({base_next, path_next}),
    .q          ({patch_base, path})
  );

  assign dealt_all  = patch_base >= 12'(PATCHES);
  assign deal_first = path[0];
  assign deal_path  = path;

  // TABLE READS
  // A word is read when the next lane step crosses into the next word, at the edge that ends the first
  // path, so its data lands before that step begins. The window moves only when a read lands, so the
  // last crossing reads word 0 again to move word 255 down.
  logic [7:0] read_word;
  logic       crossing;
  logic       fetch_read;
  logic [7:0] fetch_address;

  assign crossing = run_mode && advance && path[0]
                    && (((patch_base + 12'(LANES)) >> 3) != (patch_base >> 3));

  always_comb begin
    fetch_read    = crossing;
    fetch_address = read_word;
    if (load_mode && !load_step[1]) begin
      fetch_read    = 1'b1;
      fetch_address = {7'b0, load_step[0]};
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_word <= '0;
    end else if (load_mode) begin
      read_word <= 8'd2;
    end else if (crossing) begin
      read_word <= read_word + 8'd1;
    end
  end

  // TABLE ACCESS PORT
  // The fetch reads first, and an access waits for a cycle without a fetch read.
  logic tbl_issue;
  logic tbl_wait;
  logic tbl_go;

  assign tbl_go   = tbl_request && !tbl_busy && !fetch_read;
  assign tbl_busy = tbl_issue || tbl_wait || tbl_done;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      tbl_issue <= 1'b0;
      tbl_wait  <= 1'b0;
      tbl_done  <= 1'b0;
    end else begin
      tbl_issue <= tbl_go;
      tbl_wait  <= tbl_issue;
      tbl_done  <= tbl_wait;
    end
  end

  // MEMORY COMMAND
  logic [3:0] table_ce;
  logic       table_we;
  logic [7:0] table_address;
  logic [1:0] access_table;
  logic       fetch_issue;
  logic       window_capture;
  logic       access_capture;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      table_ce       <= '0;
      table_we       <= 1'b0;
      table_address  <= '0;
      access_table   <= '0;
      fetch_issue    <= 1'b0;
      window_capture <= 1'b0;
      access_capture <= 1'b0;
    end else begin
      table_ce       <= '0;
      table_we       <= 1'b0;
      fetch_issue    <= fetch_read;
      window_capture <= fetch_issue;
      access_capture <= tbl_issue && !table_we;
      if (fetch_read) begin
        table_ce      <= 4'b1111;
        table_address <= fetch_address;
      end else if (tbl_go) begin
        table_ce[tbl_select] <= 1'b1;
        table_we             <= tbl_write;
        table_address        <= tbl_address;
        access_table         <= tbl_select;
      end
    end
  end

  logic [3:0][127:0] table_rdata;

  for (genvar t = 0; t < 4; t++) begin : gen_table
    sram_256x128 u_table (
      .clk   (clk),
      .ce    (table_ce[t]),
      .we    (table_we),
      .addr  (table_address),
      .wdata (tbl_wdata),
      .rdata (table_rdata[t])
    );
  end

  // WINDOW
  // Two words from every table, sixteen patches from 8w on. Every fetch read lands in the upper word
  // and moves the upper word down.
  logic [3:0][127:0] window_low;
  logic [3:0][127:0] window_high;

  gated_register #(.WIDTH(512)) u_window_low (
    .clk        (clk),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .enable     (window_capture),
    .d          (window_high),
    .q          (window_low)
  );

  gated_register #(.WIDTH(512)) u_window_high (
    .clk        (clk),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .enable     (window_capture),
    .d          (table_rdata),
    .q          (window_high)
  );

  gated_register #(.WIDTH(128)) u_access_read (
    .clk        (clk),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .enable     (access_capture),
    .d          (table_rdata[access_table]),
    .q          (tbl_rdata)
  );

  // DEALING
  // window patch q: table (q >> 1) & 3, half q & 1
  logic [15:0][63:0] window_patch;

  always_comb begin
    for (int q = 0; q < 16; q++) begin
      if (q < 8) begin
        window_patch[q] = window_low[(q >> 1) & 3][64 * (q & 1) +: 64];
      end else begin
        window_patch[q] = window_high[(q >> 1) & 3][64 * (q & 1) +: 64];
      end
    end
  end

  // lane i takes patch n + i
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      deal_patch[i] = window_patch[4'(patch_base[2:0]) + 4'(i)];
      deal_valid[i] = run_mode && (patch_base + 12'(i) < 12'(PATCHES));
    end
  end

endmodule
