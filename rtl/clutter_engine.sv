// Road-clutter and multipath echo engine.
module clutter_engine #(
  parameter  int LANES       = 3,
  parameter  int ENTRIES     = 28,
  localparam int SCAN_CHAINS = 24
) (
  input  logic                   clk,
  input  logic                   hclk,
  input  logic                   rst_n,
  input  logic                   hresetn,

  input  logic                   ahb_hsel,
  input  logic [15:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic [2:0]             ahb_hburst,
  input  logic [3:0]             ahb_hprot,
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
  output logic                   ahb_hreadyout,
  output logic                   ahb_hresp,
  output logic [31:0]            ahb_hrdata,

  input  logic                   ego_tvalid,
  input  logic [63:0]            ego_tdata,
  output logic                   ego_tready,

  input  logic                   chirp_start,

  output logic                   map_tvalid,
  output logic [255:0]           map_tdata,
  output logic                   map_tlast,
  input  logic                   map_tready,

  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int SLOT_BITS = $clog2(LANES * clutter_pkg::AMPLITUDE_MAX + 1);
  localparam int SUM_BITS  = clutter_pkg::merge_sum_bits(LANES, ENTRIES);

  // Chains are stitched after placement.
  assign scan_out = '0;

  // RESET
  logic core_reset;

  reset_sync u_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .scan_mode   (scan_mode),
    .core_reset  (core_reset)
  );

  // The two outputs that are not straight from a register fall with rst_n, before core_reset
  // reaches their units, so no transfer is taken once the reset has begun.
  logic ego_ready_core;
  logic map_valid_core;

  assign ego_tready = ego_ready_core && rst_n;
  assign map_tvalid = map_valid_core && rst_n;

  // SEQUENCER
  logic        state_clear;
  logic        state_load;
  logic        state_run;
  logic        state_drain;
  logic        state_out;
  logic        strobe;
  logic        load_settings;
  logic        load_ego;
  logic [1:0]  load_step;
  logic [7:0]  clear_address;
  logic [1:0]  out_read;
  logic [7:0]  out_address;
  logic        beat_valid;
  logic        beat_pair;
  logic        beat_last;
  logic        beat_room;
  logic        map_done;
  logic        dealt_all;
  logic        pipeline_busy;
  logic        arm;
  logic        seq_idle;
  logic        seq_clear;
  logic [2:0]  seq_state;
  logic        overrun_pulse;
  logic [15:0] chirp_length;
  logic [15:0] chirp_count;
  logic [15:0] overrun_count;

  sequencer u_sequencer (
    .clk           (clk),
    .core_reset    (core_reset),
    .scan_en       (scan_en),
    .chirp_start   (chirp_start),
    .arm           (arm),
    .dealt_all     (dealt_all),
    .pipeline_busy (pipeline_busy),
    .beat_room     (beat_room),
    .map_done      (map_done),
    .state_clear   (state_clear),
    .state_load    (state_load),
    .state_run     (state_run),
    .state_drain   (state_drain),
    .state_out     (state_out),
    .strobe        (strobe),
    .load_settings (load_settings),
    .load_ego      (load_ego),
    .load_step     (load_step),
    .clear_address (clear_address),
    .out_read      (out_read),
    .out_address   (out_address),
    .beat_valid    (beat_valid),
    .beat_pair     (beat_pair),
    .beat_last     (beat_last),
    .seq_idle      (seq_idle),
    .seq_clear     (seq_clear),
    .seq_state     (seq_state),
    .overrun_pulse (overrun_pulse),
    .chirp_length  (chirp_length),
    .chirp_count   (chirp_count),
    .overrun_count (overrun_count)
  );

  // ROOT CLOCK GATES
  logic       access_pending;
  logic       table_busy;
  logic [3:0] bank_access_busy;
  logic       control_clk;
  logic       lanes_clk;
  logic       fetch_clk;
  logic       banks_clk;
  logic       map_clk;

  clock_gate u_control_root (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  // The lanes wake on the strobe register, one cycle before LOAD, to take the bin factor and reflectors.
  clock_gate u_lanes_root (
    .clk         (clk),
    .enable      (strobe || state_load || state_run || state_drain || core_reset),
    .test_enable (scan_en),
    .gated_clk   (lanes_clk)
  );

  clock_gate u_fetch_root (
    .clk         (clk),
    .enable      (state_load || state_run || access_pending || table_busy || core_reset),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  clock_gate u_banks_root (
    .clk         (clk),
    .enable      (state_clear || state_run || state_drain || state_out || access_pending
                  || (|bank_access_busy) || core_reset),
    .test_enable (scan_en),
    .gated_clk   (banks_clk)
  );

  // The drain opens the map group so that the credit is settled before the first read.
  clock_gate u_map_root (
    .clk         (clk),
    .enable      (state_drain || state_out || core_reset),
    .test_enable (scan_en),
    .gated_clk   (map_clk)
  );

  // BUS AND REGISTERS
  logic         cmd_valid;
  logic         cmd_write;
  logic [15:2]  cmd_addr;
  logic [31:0]  cmd_wdata;
  logic         rsp_done;
  logic         rsp_error;
  logic [31:0]  rsp_rdata;
  logic         tbl_request;
  logic         tbl_write;
  logic [1:0]   tbl_select;
  logic [7:0]   tbl_address;
  logic [127:0] tbl_wdata;
  logic         tbl_done;
  logic [127:0] tbl_rdata;
  logic         acc_request;
  logic         acc_write;
  logic [1:0]   acc_bank;
  logic [7:0]   acc_address;
  logic [127:0] acc_wdata;
  logic         acc_done;
  logic [127:0] acc_rdata;
  logic [15:0]  bin_factor;
  logic [24:0]  reflector0;
  logic [24:0]  reflector1;
  logic [15:0]  ego_vx;
  logic [15:0]  ego_vy;
  logic [15:0]  ego_yaw;

  bus_bridge u_bus_bridge (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .clk           (control_clk),
    .core_reset    (core_reset),
    .scan_en       (scan_en),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .cmd_valid     (cmd_valid),
    .cmd_write     (cmd_write),
    .cmd_addr      (cmd_addr),
    .cmd_wdata     (cmd_wdata),
    .rsp_done      (rsp_done),
    .rsp_error     (rsp_error),
    .rsp_rdata     (rsp_rdata)
  );

  regs u_regs (
    .clk            (control_clk),
    .core_reset     (core_reset),
    .scan_en        (scan_en),
    .cmd_valid      (cmd_valid),
    .cmd_write      (cmd_write),
    .cmd_addr       (cmd_addr),
    .cmd_wdata      (cmd_wdata),
    .rsp_done       (rsp_done),
    .rsp_error      (rsp_error),
    .rsp_rdata      (rsp_rdata),
    .tbl_request    (tbl_request),
    .tbl_write      (tbl_write),
    .tbl_select     (tbl_select),
    .tbl_address    (tbl_address),
    .tbl_wdata      (tbl_wdata),
    .tbl_done       (tbl_done),
    .tbl_rdata      (tbl_rdata),
    .acc_request    (acc_request),
    .acc_write      (acc_write),
    .acc_bank       (acc_bank),
    .acc_address    (acc_address),
    .acc_wdata      (acc_wdata),
    .acc_done       (acc_done),
    .acc_rdata      (acc_rdata),
    .access_pending (access_pending),
    .arm            (arm),
    .bin_factor     (bin_factor),
    .reflector0     (reflector0),
    .reflector1     (reflector1),
    .ego_vx         (ego_vx),
    .ego_vy         (ego_vy),
    .ego_yaw        (ego_yaw),
    .seq_idle       (seq_idle),
    .seq_clear      (seq_clear),
    .seq_state      (seq_state),
    .overrun_pulse  (overrun_pulse),
    .chirp_length   (chirp_length),
    .chirp_count    (chirp_count),
    .overrun_count  (overrun_count)
  );

  ego_rx u_ego_rx (
    .clk        (control_clk),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .ego_tvalid (ego_tvalid),
    .ego_tdata  (ego_tdata),
    .ego_tready (ego_ready_core),
    .ego_vx     (ego_vx),
    .ego_vy     (ego_vy),
    .ego_yaw    (ego_yaw)
  );

  // STALL
  logic [3:0] full;

  // FETCH
  logic [LANES-1:0]       deal_valid;
  logic                   deal_first;
  logic [2:0]             deal_path;
  logic [LANES-1:0][63:0] deal_patch;

  patch_fetch #(.LANES(LANES)) u_patch_fetch (
    .clk         (fetch_clk),
    .core_reset  (core_reset),
    .scan_en     (scan_en),
    .full        (full),
    .load_mode   (state_load),
    .load_step   (load_step),
    .run_mode    (state_run),
    .dealt_all   (dealt_all),
    .deal_valid  (deal_valid),
    .deal_first  (deal_first),
    .deal_path   (deal_path),
    .deal_patch  (deal_patch),
    .tbl_request (tbl_request),
    .tbl_write   (tbl_write),
    .tbl_select  (tbl_select),
    .tbl_address (tbl_address),
    .tbl_wdata   (tbl_wdata),
    .tbl_done    (tbl_done),
    .tbl_rdata   (tbl_rdata),
    .tbl_busy    (table_busy)
  );

  // LANES
  logic [LANES-1:0][3:0]  request_bank;
  logic [LANES-1:0][7:0]  request_word;
  logic [LANES-1:0][1:0]  request_bin;
  logic [LANES-1:0][11:0] request_amplitude;
  logic [LANES-1:0]       lane_busy;

  for (genvar i = 0; i < LANES; i++) begin : gen_lane
    lane u_lane (
      .clk               (lanes_clk),
      .core_reset        (core_reset),
      .scan_en           (scan_en),
      .full              (full),
      .load_settings     (load_settings),
      .load_ego          (load_ego),
      .bin_factor        (bin_factor),
      .reflector0        (reflector0),
      .reflector1        (reflector1),
      .ego_vx            (ego_vx),
      .ego_vy            (ego_vy),
      .ego_yaw           (ego_yaw),
      .deal_valid        (deal_valid[i]),
      .deal_first        (deal_first),
      .deal_path         (deal_path),
      .deal_patch        (deal_patch[i]),
      .request_bank      (request_bank[i]),
      .request_word      (request_word[i]),
      .request_bin       (request_bin[i]),
      .request_amplitude (request_amplitude[i]),
      .busy              (lane_busy[i])
    );
  end

  // BANK REQUESTS
  logic [LANES-1:0][3:0]                next_bank;
  logic [LANES-1:0][3:0]                slot_bank;
  logic [LANES-1:0][7:0]                slot_word;
  logic [LANES-1:0][3:0][SLOT_BITS-1:0] slot_sum;
  logic                                 combine_busy;

  request_combine #(.LANES(LANES), .SLOT_BITS(SLOT_BITS)) u_request_combine (
    .clk               (lanes_clk),
    .core_reset        (core_reset),
    .scan_en           (scan_en),
    .full              (full),
    .request_bank      (request_bank),
    .request_word      (request_word),
    .request_bin       (request_bin),
    .request_amplitude (request_amplitude),
    .next_bank         (next_bank),
    .slot_bank         (slot_bank),
    .slot_word         (slot_word),
    .slot_sum          (slot_sum),
    .busy              (combine_busy)
  );

  // MERGE BUFFERS AND BANKS
  logic [3:0]          merge_empty;
  logic [3:0]          bank_acc_done;
  logic [3:0][127:0]   bank_acc_rdata;
  logic [3:0][127:0]   bank_read_data;

  for (genvar b = 0; b < 4; b++) begin : gen_bank
    logic             select;
    logic             write_next;
    logic             waiting;
    logic [7:0]       serve_word;
    logic [3:0][SUM_BITS-1:0] write_sum;

    merge #(
      .LANES     (LANES),
      .ENTRIES   (ENTRIES),
      .BANK      (b),
      .SLOT_BITS (SLOT_BITS)
    ) u_merge (
      .clk          (banks_clk),
      .core_reset   (core_reset),
      .scan_en      (scan_en),
      .request_word (request_word),
      .next_bank    (next_bank),
      .slot_bank    (slot_bank),
      .slot_word    (slot_word),
      .slot_sum     (slot_sum),
      .full_in      (full),
      .full         (full[b]),
      .select       (select),
      .write_next   (write_next),
      .waiting      (waiting),
      .serve_word   (serve_word),
      .write_sum    (write_sum),
      .empty        (merge_empty[b])
    );

    bank #(
      .BANK     (b),
      .SUM_BITS (SUM_BITS)
    ) u_bank (
      .clk           (banks_clk),
      .core_reset    (core_reset),
      .scan_en       (scan_en),
      .clear_mode    (state_clear),
      .clear_address (clear_address),
      .update_mode   (state_run || state_drain),
      .out_mode      (state_out),
      .out_read      (out_read[b >> 1]),
      .out_address   (out_address),
      .waiting       (waiting),
      .serve_word    (serve_word),
      .write_sum     (write_sum),
      .select        (select),
      .write_next    (write_next),
      .acc_request   (acc_request),
      .acc_write     (acc_write),
      .acc_bank      (acc_bank),
      .acc_address   (acc_address),
      .acc_wdata     (acc_wdata),
      .acc_done      (bank_acc_done[b]),
      .acc_rdata     (bank_acc_rdata[b]),
      .acc_busy      (bank_access_busy[b]),
      .read_data     (bank_read_data[b])
    );
  end

  assign acc_done      = |bank_acc_done;
  assign acc_rdata     = bank_acc_rdata[acc_bank];
  assign pipeline_busy = (|lane_busy) || combine_busy || !(&merge_empty);

  // MAP OUT
  logic [255:0] beat_data;

  assign beat_data = beat_pair ? {bank_read_data[3], bank_read_data[2]}
                               : {bank_read_data[1], bank_read_data[0]};

  map_tx u_map_tx (
    .clk        (map_clk),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .beat_last  (beat_last),
    .beat_room  (beat_room),
    .map_done   (map_done),
    .map_tvalid (map_valid_core),
    .map_tdata  (map_tdata),
    .map_tlast  (map_tlast),
    .map_tready (map_tready)
  );

endmodule
