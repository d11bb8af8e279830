// AHB-Lite slave that carries each access into the core by a four-phase handshake.
module bus_bridge (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,

  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  output logic        cmd_valid,
  output logic        cmd_write,
  output logic [15:2] cmd_addr,
  output logic [31:0] cmd_wdata,
  input  logic        rsp_done,
  input  logic        rsp_error,
  input  logic [31:0] rsp_rdata
);

  typedef enum logic [1:0] {
    BUS_IDLE,
    BUS_DATA,
    BUS_WAIT,
    BUS_ERROR
  } bus_state_t;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_BUSY,
    CORE_HOLD
  } core_state_t;

  // HCLK SIDE
  logic        hclk_reset;
  logic        bus_control_clk;
  logic        bus_port_clk;
  logic        bus_command_clk;
  logic        bus_read_clk;
  bus_state_t  bus_state;
  logic [15:0] port_addr;
  logic        port_write;
  logic [2:0]  port_size;
  logic        accept;
  logic        bad_request;
  logic        launch;
  logic        complete;
  logic        request;
  logic        link_clear;
  logic        ack_seen;
  logic        link_down_seen;
  logic [15:2] command_addr;  // held, never reset
  logic        command_write;
  logic [31:0] command_wdata;

  // CLK SIDE
  logic        core_control_clk;
  logic        core_command_clk;
  logic        core_response_clk;
  core_state_t core_state;
  logic        request_seen;
  logic        link_clear_seen;
  logic        link_down;
  logic        request_dropped;
  logic        ack;
  logic        capture;
  logic        response_error;  // held, never reset
  logic [31:0] response_rdata;

  assign hclk_reset = !hresetn;

  // HCLK CLOCK GATES
  clock_gate u_bus_control_gate (
    .clk         (hclk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (bus_control_clk)
  );

  clock_gate u_bus_port_gate (
    .clk         (hclk),
    .enable      ((bus_state == BUS_IDLE) || hclk_reset),
    .test_enable (scan_en),
    .gated_clk   (bus_port_clk)
  );

  clock_gate u_bus_command_gate (
    .clk         (hclk),
    .enable      (launch || hclk_reset),
    .test_enable (scan_en),
    .gated_clk   (bus_command_clk)
  );

  clock_gate u_bus_read_gate (
    .clk         (hclk),
    .enable      (complete || hclk_reset),
    .test_enable (scan_en),
    .gated_clk   (bus_read_clk)
  );

  // ADDRESS PHASE PORT REGISTERS
  always_ff @(posedge bus_port_clk) begin
    port_addr  <= ahb_haddr;
    port_write <= ahb_hwrite;
    port_size  <= ahb_hsize;
  end

  // HANDSHAKE SYNCHRONIZERS INTO HCLK
  sync_cell u_ack_sync (
    .clk   (bus_control_clk),
    .reset (hclk_reset),
    .d     (ack),
    .q     (ack_seen)
  );

  sync_cell u_link_down_sync (
    .clk   (bus_control_clk),
    .reset (hclk_reset),
    .d     (link_down),
    .q     (link_down_seen)
  );

  // BUS STATE
  assign accept      = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign bad_request = (port_size != 3'b010) || (port_addr[1:0] != 2'b00);
  assign complete    = (bus_state == BUS_WAIT) && ack_seen;

  // A request rises at the earliest two hclk cycles after the last one fell (accept, then launch), which is
  // longer than the core needs at 1 GHz to capture the held command or to see the request low.
  assign launch = hresetn && (bus_state == BUS_DATA) && !bad_request && !link_down_seen && !ack_seen;

  always_ff @(posedge bus_control_clk) begin
    if (hclk_reset) begin
      bus_state     <= BUS_IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
      request       <= 1'b0;
      link_clear    <= 1'b0;
    end else begin
      case (bus_state)
        BUS_IDLE: begin
          ahb_hresp     <= 1'b0;
          ahb_hreadyout <= !accept;
          if (accept) begin
            bus_state <= BUS_DATA;
          end
        end

        BUS_DATA: begin
          if (bad_request || link_down_seen) begin
            ahb_hresp <= 1'b1;
            bus_state <= BUS_ERROR;
          end else if (launch) begin
            request   <= 1'b1;
            bus_state <= BUS_WAIT;
          end
        end

        BUS_WAIT: begin
          if (complete) begin
            request <= 1'b0;
            if (response_error) begin
              ahb_hresp <= 1'b1;
              bus_state <= BUS_ERROR;
            end else begin
              ahb_hreadyout <= 1'b1;
              bus_state     <= BUS_IDLE;
            end
          end else if (link_down_seen) begin
            request   <= 1'b0;
            ahb_hresp <= 1'b1;
            bus_state <= BUS_ERROR;
          end
        end

        BUS_ERROR: begin
          ahb_hreadyout <= 1'b1;
          bus_state     <= BUS_IDLE;
        end
      endcase

      link_clear <= link_down_seen && !request;
    end
  end

  // HELD COMMAND
  always_ff @(posedge bus_command_clk) begin
    if (launch) begin
      command_addr  <= port_addr[15:2];
      command_write <= port_write;
      command_wdata <= ahb_hwdata;
    end
  end

  // READ DATA
  always_ff @(posedge bus_read_clk) begin
    if (hclk_reset) begin
      ahb_hrdata <= '0;
    end else begin
      ahb_hrdata <= response_rdata;
    end
  end

  // CLK CLOCK GATES
  clock_gate u_core_control_gate (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (core_control_clk)
  );

  clock_gate u_core_command_gate (
    .clk         (clk),
    .enable      (capture || core_reset),
    .test_enable (scan_en),
    .gated_clk   (core_command_clk)
  );

  clock_gate u_core_response_gate (
    .clk         (clk),
    .enable      (rsp_done || core_reset),
    .test_enable (scan_en),
    .gated_clk   (core_response_clk)
  );

  // HANDSHAKE SYNCHRONIZERS INTO CLK
  sync_cell u_request_sync (
    .clk   (core_control_clk),
    .reset (core_reset),
    .d     (request),
    .q     (request_seen)
  );

  sync_cell u_link_clear_sync (
    .clk   (core_control_clk),
    .reset (core_reset),
    .d     (link_clear),
    .q     (link_clear_seen)
  );

  // CORE STATE
  // After a core reset no request is taken until the hclk side has dropped it and cleared the link.
  assign capture = (core_state == CORE_IDLE) && request_seen && !link_down;

  always_ff @(posedge core_control_clk) begin
    if (core_reset) begin
      core_state      <= CORE_IDLE;
      cmd_valid       <= 1'b0;
      ack             <= 1'b0;
      link_down       <= 1'b1;
      request_dropped <= 1'b0;
    end else begin
      cmd_valid <= capture;

      if (link_down && link_clear_seen && !request_seen) begin
        link_down <= 1'b0;
      end

      case (core_state)
        CORE_IDLE: begin
          if (capture) begin
            request_dropped <= 1'b0;
            core_state      <= CORE_BUSY;
          end
        end

        // A request that fell during the access was abandoned by a fabric reset, so its response is dropped.
        CORE_BUSY: begin
          if (!request_seen) begin
            request_dropped <= 1'b1;
          end
          if (rsp_done) begin
            if (request_dropped || !request_seen) begin
              core_state <= CORE_IDLE;
            end else begin
              ack        <= 1'b1;
              core_state <= CORE_HOLD;
            end
          end
        end

        CORE_HOLD: begin
          if (!request_seen) begin
            ack        <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end

        default: begin
          core_state <= CORE_IDLE;
        end
      endcase
    end
  end

  // COMMAND CAPTURE
  always_ff @(posedge core_command_clk) begin
    if (capture) begin
      cmd_addr  <= command_addr;
      cmd_write <= command_write;
      cmd_wdata <= command_wdata;
    end
  end

  // RESPONSE HOLD
  always_ff @(posedge core_response_clk) begin
    if (rsp_done) begin
      response_error <= rsp_error;
      response_rdata <= rsp_rdata;
    end
  end

endmodule
