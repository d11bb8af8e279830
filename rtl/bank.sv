// Accumulator bank with its read-modify-write engine, clear, map read-out and access port.
module bank #(
  parameter int BANK     = 0,
  parameter int SUM_BITS = 19
) (
  input  logic                clk,
  input  logic                core_reset,
  input  logic                scan_en,

  input  logic                clear_mode,
  input  logic [7:0]          clear_address,
  input  logic                update_mode,
  input  logic                out_mode,
  input  logic                out_read,
  input  logic [7:0]          out_address,

  input  logic                waiting,
  input  logic [7:0]          serve_word,
  input  logic [3:0][SUM_BITS-1:0] write_sum,
  output logic                select,
  output logic                write_next,

  input  logic                acc_request,
  input  logic                acc_write,
  input  logic [1:0]          acc_bank,
  input  logic [7:0]          acc_address,
  input  logic [127:0]        acc_wdata,
  output logic                acc_done,
  output logic [127:0]        acc_rdata,
  output logic                acc_busy,

  output logic [127:0]        read_data
);

  // FRAME
  // Frames of four cycles read entries a and b, then write a and b. Phase 0 starts with the first
  // cycle of the run, which the chirp length figures assume.
  logic [3:0] phase;
  logic       slot_a_valid;
  logic       slot_b_valid;
  logic [7:0] slot_a_word;
  logic [7:0] slot_b_word;

  assign select = update_mode && (phase[3] || phase[0]) && waiting;

  always_ff @(posedge clk) begin
    if (core_reset || !update_mode) begin
      phase        <= 4'b0001;
      slot_a_valid <= 1'b0;
      slot_b_valid <= 1'b0;
      slot_a_word  <= '0;
      slot_b_word  <= '0;
    end else begin
      phase <= {phase[2:0], phase[3]};
      if (phase[3]) begin
        slot_a_valid <= waiting;
        slot_a_word  <= serve_word;
      end
      if (phase[0]) begin
        slot_b_valid <= waiting;
        slot_b_word  <= serve_word;
      end
    end
  end

  // reads and writes of the frame
  logic       update_read;
  logic       writing;
  logic [7:0] update_address;

  assign update_read    = (phase[0] && slot_a_valid) || (phase[1] && slot_b_valid);
  assign writing        = (phase[2] && slot_a_valid) || (phase[3] && slot_b_valid);
  assign write_next     = update_mode && ((phase[1] && slot_a_valid) || (phase[2] && slot_b_valid));
  assign update_address = (phase[0] || phase[2]) ? slot_a_word : slot_b_word;

  // ACCESS PORT
  // An access takes the port in any cycle that the update engine leaves free, so one that was accepted
  // while idle still ends early in the run, before the first entry reaches the memory.
  logic acc_issue;
  logic acc_wait;
  logic port_free;

  assign port_free = !(clear_mode || out_mode || select || write_next);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      acc_issue <= 1'b0;
      acc_wait  <= 1'b0;
      acc_done  <= 1'b0;
    end else begin
      acc_issue <= acc_request && (acc_bank == BANK[1:0]) && port_free && !acc_busy;
      acc_wait  <= acc_issue;
      acc_done  <= acc_wait;
    end
  end

  assign acc_busy = acc_issue || acc_wait || acc_done;

  // MAP ZERO WRITE
  logic       zero_pending;
  logic [7:0] zero_address;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      zero_pending <= 1'b0;
      zero_address <= '0;
    end else begin
      zero_pending <= out_read;
      zero_address <= out_address;
    end
  end

  // READ CAPTURE
  // The memory drives unknown data after an edge without a read, so data is taken on the edge
  // after each read only.
  logic         read_done;
  logic [127:0] read_register;
  logic [127:0] memory_rdata;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_done <= 1'b0;
    end else begin
      read_done <= update_read || (acc_issue && !acc_write);
    end
  end

  gated_register #(.WIDTH(128)) u_read (
    .clk        (clk),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .enable     (read_done),
    .d          (memory_rdata),
    .q          (read_register)
  );

  assign acc_rdata = read_register;
  assign read_data = memory_rdata;

  // WRITE DATA
  // The partial sums of the entry are registered at the edge that registers its read data, so the
  // write cycle only adds and saturates.
  logic [3:0][SUM_BITS-1:0] entry_sum;
  logic [127:0]             update_data;

  gated_register #(.WIDTH(4 * SUM_BITS)) u_write_sum (
    .clk        (clk),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .enable     (write_next),
    .d          (write_sum),
    .q          (entry_sum)
  );

  // saturating sum per bin
  // Synthesis builds a sum of early inputs as a ripple chain, which misses at the memory pins once
  // placed. The sum is formed by bytes instead, each upper byte for both carries, and the carries
  // only select.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [31:0] addend;
      logic [32:0] total;
      logic        carry;

      addend = 32'(entry_sum[b]);
      carry  = 1'b0;
      for (int k = 0; k < 4; k++) begin
        logic [8:0] plain;
        logic [8:0] raised;

        plain  = {1'b0, read_register[32 * b + 8 * k +: 8]} + {1'b0, addend[8 * k +: 8]};
        raised = {1'b0, read_register[32 * b + 8 * k +: 8]} + {1'b0, addend[8 * k +: 8]} + 9'd1;
        total[8 * k +: 8] = carry ? raised[7:0] : plain[7:0];
        carry = carry ? raised[8] : plain[8];
      end
      total[32] = carry;
      update_data[32 * b +: 32] = total[32] ? 32'hFFFF_FFFF : total[31:0];
    end
  end

  // MEMORY PORT
  logic         memory_ce;
  logic         memory_we;
  logic [7:0]   memory_address;
  logic [127:0] memory_wdata;

  always_comb begin
    memory_ce      = 1'b0;
    memory_we      = 1'b0;
    memory_address = update_address;
    memory_wdata   = '0;
    if (clear_mode) begin
      memory_ce      = 1'b1;
      memory_we      = 1'b1;
      memory_address = clear_address;
    end else if (out_read) begin
      memory_ce      = 1'b1;
      memory_address = out_address;
    end else if (zero_pending) begin
      memory_ce      = 1'b1;
      memory_we      = 1'b1;
      memory_address = zero_address;
    end else if (acc_issue) begin
      memory_ce      = 1'b1;
      memory_we      = acc_write;
      memory_address = acc_address;
      memory_wdata   = acc_wdata;
    end else if (update_read || writing) begin
      memory_ce      = 1'b1;
      memory_we      = writing;
      memory_wdata   = update_data;
    end
  end

  sram_256x128 u_memory (
    .clk   (clk),
    .ce    (memory_ce),
    .we    (memory_we),
    .addr  (memory_address),
    .wdata (memory_wdata),
    .rdata (memory_rdata)
  );

endmodule
