// ============================================================================
// dl_decoder.sv : downlink frame decoder and configuration packets
// ============================================================================

module dl_decoder
  import conc_pkg::*;
(
  input  logic        bx_clk,
  input  logic        bx_rst_n,
  input  logic        core_clk,
  input  logic        fifo_bx_rst_n,
  input  logic        fifo_core_rst_n,
  input  logic        scan_en,
  input  logic [15:0] dl_frame,

  // Commands of the crossing, bx_clk
  output logic        trigger,
  output logic        bcr,
  output logic        ecr,
  output logic        reserved,

  // Configuration requests, core_clk
  output logic        request_valid,
  input  logic        request_pop,
  output logic        request_write,
  output logic [2:0]  request_target,
  output logic [7:0]  request_addr,
  output logic [15:0] request_data
);

  logic [15:0] frame;
  logic [2:0]  command;
  logic        cfg_head;
  logic        cfg_data;
  logic        write_waiting;
  logic        high_received;
  logic [2:0]  waiting_target;
  logic [7:0]  waiting_addr;
  logic [7:0]  high_byte;
  logic        push;
  logic [27:0] push_word;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        push_ready;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [27:0] pop_word;

  // Pin register
  always_ff @(posedge bx_clk or negedge bx_rst_n) begin
    if (!bx_rst_n) begin
      frame <= '0;
    end else begin
      frame <= dl_frame;
    end
  end

  // Command decode
  assign command  = frame[14:12];
  assign trigger  = frame[15];
  assign bcr      = (command == CMD_BCR);
  assign ecr      = (command == CMD_ECR);
  assign cfg_head = (command == CMD_CFG_HEAD);
  assign cfg_data = (command == CMD_CFG_DATA);
  assign reserved = (command > CMD_CFG_DATA);

  // Packet assembly
  // A new head always ends a write that still waits for its data.
  always_ff @(posedge bx_clk or negedge bx_rst_n) begin
    if (!bx_rst_n) begin
      write_waiting  <= 1'b0;
      high_received  <= 1'b0;
      waiting_target <= '0;
      waiting_addr   <= '0;
      high_byte      <= '0;
    end else if (cfg_head) begin
      write_waiting  <= frame[11];
      high_received  <= 1'b0;
      waiting_target <= frame[10:8];
      waiting_addr   <= frame[7:0];
    end else if (cfg_data && write_waiting) begin
      if (high_received) begin
        write_waiting <= 1'b0;
        high_received <= 1'b0;
      end else begin
        high_received <= 1'b1;
        high_byte     <= frame[7:0];
      end
    end
  end

  always_comb begin
    push      = 1'b0;
    push_word = '0;
    if (cfg_head && !frame[11]) begin
      push      = 1'b1;
      push_word = {1'b0, frame[10:8], frame[7:0], 16'h0000};
    end else if (cfg_data && write_waiting && high_received) begin
      push      = 1'b1;
      push_word = {1'b1, waiting_target, waiting_addr, high_byte, frame[7:0]};
    end
  end

  // Request crossing
  // A request that finds the FIFO full is dropped. Eight requests fit, and
  // the core side takes one every few cycles, so this needs a stalled master.
  async_fifo #(.WIDTH(28), .READ_SYNC_STAGES(3)) u_request_fifo (
    .write_clk   (bx_clk),
    .write_rst_n (fifo_bx_rst_n),
    .write_valid (push),
    .write_ready (push_ready),
    .write_data  (push_word),
    .read_clk    (core_clk),
    .read_rst_n  (fifo_core_rst_n),
    .read_valid  (request_valid),
    .read_pop    (request_pop),
    .read_data   (pop_word),
    .scan_en     (scan_en)
  );

  assign request_write  = pop_word[27];
  assign request_target = pop_word[26:24];
  assign request_addr   = pop_word[23:16];
  assign request_data   = pop_word[15:0];

endmodule
