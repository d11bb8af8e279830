// Register file, shadow registers and AHB access port to tables and accumulators.
module regs
  import clutter_pkg::*;
(
  input  logic         clk,
  input  logic         core_reset,
  input  logic         scan_en,

  input  logic         cmd_valid,
  input  logic         cmd_write,
  input  logic [15:2]  cmd_addr,
  input  logic [31:0]  cmd_wdata,
  output logic         rsp_done,
  output logic         rsp_error,
  output logic [31:0]  rsp_rdata,

  output logic         tbl_request,
  output logic         tbl_write,
  output logic [1:0]   tbl_select,
  output logic [7:0]   tbl_address,
  output logic [127:0] tbl_wdata,
  input  logic         tbl_done,
  input  logic [127:0] tbl_rdata,

  output logic         acc_request,
  output logic         acc_write,
  output logic [1:0]   acc_bank,
  output logic [7:0]   acc_address,
  output logic [127:0] acc_wdata,
  input  logic         acc_done,
  input  logic [127:0] acc_rdata,

  output logic         access_pending,

  output logic         arm,
  output logic [15:0]  bin_factor,
  output logic [24:0]  reflector0,
  output logic [24:0]  reflector1,

  input  logic [15:0]  ego_vx,
  input  logic [15:0]  ego_vy,
  input  logic [15:0]  ego_yaw,

  input  logic         seq_idle,
  input  logic         seq_clear,
  input  logic [2:0]   seq_state,
  input  logic         overrun_pulse,
  input  logic [15:0]  chirp_length,
  input  logic [15:0]  chirp_count,
  input  logic [15:0]  overrun_count
);

  typedef enum logic [2:0] {
    ACCESS_IDLE,
    ACCESS_REGISTER,
    ACCESS_PENDING,
    ACCESS_READ,
    ACCESS_WRITE
  } access_state_t;

  logic          control_clk;
  logic          response_clk;
  logic          status_clk;
  logic          bin_factor_clk;
  logic          reflector0_clk;
  logic          reflector1_clk;
  access_state_t state;
  logic          to_table;
  logic          fault;
  logic          overrun;
  logic          table_space;
  logic          accumulator_space;
  logic          register_space;
  logic [3:0]    register_index;
  logic          register_mapped;
  logic          memory_done;
  logic [127:0]  memory_rdata;
  logic [1:0]    lane;
  logic          read_done;
  logic          load_response;
  logic          register_write;
  logic          write_ctrl;
  logic          write_status;
  logic          write_bin_factor;
  logic          write_reflector0;
  logic          write_reflector1;
  logic [22:0]   reflector0_fields;  // bits 24:16 and 13:0, the rest reserved
  logic [22:0]   reflector1_fields;
  logic [31:0]   register_rdata;
  logic [127:0]  word;

  // ADDRESS DECODE
  assign table_space       = (cmd_addr[15:14] == 2'b00);
  assign accumulator_space = (cmd_addr[15:14] == 2'b01);
  assign register_space    = cmd_addr[15];
  assign register_index    = cmd_addr[5:2];
  assign register_mapped   = (cmd_addr[14:6] == '0) && (register_index <= REG_EGO_YAW);
  assign lane              = cmd_addr[3:2];

  assign tbl_select  = cmd_addr[5:4];
  assign tbl_address = cmd_addr[13:6];
  assign acc_bank    = cmd_addr[8:7];
  assign acc_address = {cmd_addr[13:9], cmd_addr[6:4]};
  assign tbl_wdata   = word;
  assign acc_wdata   = word;

  assign memory_done  = to_table ? tbl_done : acc_done;
  assign memory_rdata = to_table ? tbl_rdata : acc_rdata;
  assign read_done    = (state == ACCESS_READ) && memory_done;

  // CONTROL
  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (cmd_valid || (state != ACCESS_IDLE) || rsp_done || core_reset),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (core_reset) begin
      state          <= ACCESS_IDLE;
      to_table       <= 1'b0;
      fault          <= 1'b0;
      access_pending <= 1'b0;
      tbl_request    <= 1'b0;
      tbl_write      <= 1'b0;
      acc_request    <= 1'b0;
      acc_write      <= 1'b0;
      rsp_done       <= 1'b0;
      rsp_error      <= 1'b0;
    end else begin
      rsp_done <= 1'b0;

      case (state)
        // Accumulators are reachable only from an idle sequencer, which keeps a chirp's clear and sums intact.
        ACCESS_IDLE: begin
          if (cmd_valid) begin
            to_table <= table_space;
            if (register_space || (accumulator_space && !seq_idle)) begin
              fault <= !(register_space && register_mapped);
              state <= ACCESS_REGISTER;
            end else begin
              fault          <= 1'b0;
              access_pending <= 1'b1;
              state          <= ACCESS_PENDING;
            end
          end
        end

        ACCESS_REGISTER: begin
          rsp_done  <= 1'b1;
          rsp_error <= fault;
          state     <= ACCESS_IDLE;
        end

        ACCESS_PENDING: begin
          tbl_request <= to_table;
          acc_request <= !to_table;
          state       <= ACCESS_READ;
        end

        // The write half of a read-modify-write follows its read with no idle cycle, because the
        // table and bank ports take a new request in the cycle after done.
        ACCESS_READ: begin
          if (memory_done) begin
            if (cmd_write) begin
              tbl_write <= to_table;
              acc_write <= !to_table;
              state     <= ACCESS_WRITE;
            end else begin
              tbl_request    <= 1'b0;
              acc_request    <= 1'b0;
              access_pending <= 1'b0;
              rsp_done       <= 1'b1;
              rsp_error      <= 1'b0;
              state          <= ACCESS_IDLE;
            end
          end
        end

        ACCESS_WRITE: begin
          if (memory_done) begin
            tbl_request    <= 1'b0;
            tbl_write      <= 1'b0;
            acc_request    <= 1'b0;
            acc_write      <= 1'b0;
            access_pending <= 1'b0;
            rsp_done       <= 1'b1;
            rsp_error      <= 1'b0;
            state          <= ACCESS_IDLE;
          end
        end

        default: begin
          state <= ACCESS_IDLE;
        end
      endcase
    end
  end

  // READ-MODIFY-WRITE WORD
  for (genvar i = 0; i < 4; i++) begin : g_lane
    logic [31:0] part;
    logic        lane_clk;

    clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (read_done || core_reset),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      if (cmd_write && lane == 2'(i)) begin
        part <= cmd_wdata;
      end else begin
        part <= memory_rdata[32*i +: 32];
      end
    end

    assign word[32*i +: 32] = part;
  end

  // REGISTER READ
  always_comb begin
    register_rdata = '0;
    case (register_index)
      REG_CTRL:          register_rdata[0]    = arm;
      REG_STATUS:        register_rdata[6:0]  = {seq_state, 1'b0, overrun, seq_clear, !seq_idle};
      REG_CHIRP_LENGTH:  register_rdata[15:0] = chirp_length;
      REG_CHIRP_COUNT:   register_rdata[15:0] = chirp_count;
      REG_OVERRUN_COUNT: register_rdata[15:0] = overrun_count;
      REG_BIN_FACTOR:    register_rdata[15:0] = bin_factor;
      REG_REFLECTOR0:    register_rdata[24:0] = reflector0;
      REG_REFLECTOR1:    register_rdata[24:0] = reflector1;
      REG_EGO_VELOCITY:  register_rdata       = {ego_vy, ego_vx};
      REG_EGO_YAW:       register_rdata[15:0] = ego_yaw;
      default:           register_rdata       = '0;
    endcase
  end

  // RESPONSE DATA
  assign load_response = (state == ACCESS_REGISTER) || read_done;

  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (load_response || core_reset),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (core_reset) begin
      rsp_rdata <= '0;
    end else if (state == ACCESS_REGISTER) begin
      rsp_rdata <= fault ? '0 : register_rdata;
    end else begin
      rsp_rdata <= memory_rdata[32*lane +: 32];
    end
  end

  // REGISTER WRITES
  assign register_write   = (state == ACCESS_REGISTER) && cmd_write && !fault;
  assign write_ctrl       = register_write && (register_index == REG_CTRL);
  assign write_status     = register_write && (register_index == REG_STATUS);
  assign write_bin_factor = register_write && (register_index == REG_BIN_FACTOR);
  assign write_reflector0 = register_write && (register_index == REG_REFLECTOR0);
  assign write_reflector1 = register_write && (register_index == REG_REFLECTOR1);

  // ARM AND STICKY OVERRUN
  clock_gate u_status_gate (
    .clk         (clk),
    .enable      (write_ctrl || write_status || overrun_pulse || core_reset),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (core_reset) begin
      arm     <= 1'b0;
      overrun <= 1'b0;
    end else begin
      if (write_ctrl) begin
        arm <= cmd_wdata[0];
      end
      if (overrun_pulse) begin
        overrun <= 1'b1;
      end else if (write_status && cmd_wdata[2]) begin
        overrun <= 1'b0;
      end
    end
  end

  // SHADOWS
  clock_gate u_bin_factor_gate (
    .clk         (clk),
    .enable      (write_bin_factor || core_reset),
    .test_enable (scan_en),
    .gated_clk   (bin_factor_clk)
  );

  always_ff @(posedge bin_factor_clk) begin
    if (core_reset) begin
      bin_factor <= '0;
    end else begin
      bin_factor <= cmd_wdata[15:0];
    end
  end

  clock_gate u_reflector0_gate (
    .clk         (clk),
    .enable      (write_reflector0 || core_reset),
    .test_enable (scan_en),
    .gated_clk   (reflector0_clk)
  );

  always_ff @(posedge reflector0_clk) begin
    if (core_reset) begin
      reflector0_fields <= '0;
    end else begin
      reflector0_fields <= {cmd_wdata[24:16], cmd_wdata[13:0]};
    end
  end

  assign reflector0 = {reflector0_fields[22:14], 2'b00, reflector0_fields[13:0]};

  clock_gate u_reflector1_gate (
    .clk         (clk),
    .enable      (write_reflector1 || core_reset),
    .test_enable (scan_en),
    .gated_clk   (reflector1_clk)
  );

  always_ff @(posedge reflector1_clk) begin
    if (core_reset) begin
      reflector1_fields <= '0;
    end else begin
      reflector1_fields <= {cmd_wdata[24:16], cmd_wdata[13:0]};
    end
  end

  assign reflector1 = {reflector1_fields[22:14], 2'b00, reflector1_fields[13:0]};

endmodule
