// ============================================================================
// event_builder.sv : chamber event assembly with CRC-16
// ============================================================================

module event_builder
  import conc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Partition readout
  input  logic [3:0]       sl_evt_valid,
  input  logic [3:0][31:0] sl_evt_data,
  input  logic [3:0]       sl_evt_last,
  output logic [3:0]       sl_evt_credit,

  // Admitted triggers
  input  logic             trigger_valid,
  output logic             trigger_pop,
  input  logic [10:0]      trigger_number,
  input  logic [11:0]      trigger_bx,
  input  logic [3:0]       trigger_withheld,

  // Event buffer
  input  logic [10:0]      read_pointer,
  output logic             write_en,
  output logic [9:0]       write_addr,
  output logic [31:0]      write_data,
  output logic             commit_valid,
  output logic [10:0]      commit_pointer,

  // Completion
  output logic             event_done,
  output logic             event_truncated
);

  localparam logic [10:0] USED_LIMIT = 11'd1022;

  typedef enum logic [1:0] {
    BUILD_IDLE,
    BUILD_BLOCKS,
    BUILD_TRAILER
  } build_state_t;

  typedef enum logic [1:0] {
    ITEM_HEADER,
    ITEM_WORD,
    ITEM_TRAILER
  } item_kind_t;

  // Station chains, index 0 at the builder
  logic [1:0]       chain_valid_0;
  logic [1:0][31:0] chain_data_0;
  logic [1:0]       chain_last_0;
  logic [1:0]       chain_credit_0;
  logic [2:0]       chain_valid_1;
  logic [2:0][31:0] chain_data_1;
  logic [2:0]       chain_last_1;
  logic [2:0]       chain_credit_1;
  logic [3:0]       chain_valid_2;
  logic [3:0][31:0] chain_data_2;
  logic [3:0]       chain_last_2;
  logic [3:0]       chain_credit_2;
  logic [4:0]       chain_valid_3;
  logic [4:0][31:0] chain_data_3;
  logic [4:0]       chain_last_3;
  logic [4:0]       chain_credit_3;

  logic [3:0]       fifo_push;
  logic [3:0][32:0] fifo_data;
  logic [3:0]       fifo_pop;
  logic [3:0]       fifo_valid;
  logic [3:0][32:0] fifo_head;

  build_state_t     state;
  logic [1:0]       block;
  logic [32:0]      block_word;
  logic [31:0]      block_filled;
  logic [10:0]      used;
  logic             room;
  logic             start;

  logic             item_valid;
  item_kind_t       item_kind;
  logic [31:0]      item_data;

  logic [10:0]      write_pointer;
  logic [10:0]      header_pointer;
  logic [15:0]      crc;
  logic [15:0]      crc_header;
  logic [15:0]      crc_seed;
  logic [15:0]      crc_next;
  logic [9:0]       word_count;
  logic             truncated;

  // Partition 0, one station
  assign chain_valid_0[1] = sl_evt_valid[0];
  assign chain_data_0[1]  = sl_evt_data[0];
  assign chain_last_0[1]  = sl_evt_last[0];
  assign chain_credit_0[0] = fifo_pop[0];
  assign sl_evt_credit[0]  = chain_credit_0[1];

  evt_station u_evt_station_0_0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (chain_valid_0[1]),
    .in_data    (chain_data_0[1]),
    .in_last    (chain_last_0[1]),
    .out_valid  (chain_valid_0[0]),
    .out_data   (chain_data_0[0]),
    .out_last   (chain_last_0[0]),
    .credit_in  (chain_credit_0[0]),
    .credit_out (chain_credit_0[1])
  );

  // Partition 1, two stations
  assign chain_valid_1[2] = sl_evt_valid[1];
  assign chain_data_1[2]  = sl_evt_data[1];
  assign chain_last_1[2]  = sl_evt_last[1];
  assign chain_credit_1[0] = fifo_pop[1];
  assign sl_evt_credit[1]  = chain_credit_1[2];

  evt_station u_evt_station_1_1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (chain_valid_1[2]),
    .in_data    (chain_data_1[2]),
    .in_last    (chain_last_1[2]),
    .out_valid  (chain_valid_1[1]),
    .out_data   (chain_data_1[1]),
    .out_last   (chain_last_1[1]),
    .credit_in  (chain_credit_1[1]),
    .credit_out (chain_credit_1[2])
  );

  evt_station u_evt_station_1_0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (chain_valid_1[1]),
    .in_data    (chain_data_1[1]),
    .in_last    (chain_last_1[1]),
    .out_valid  (chain_valid_1[0]),
    .out_data   (chain_data_1[0]),
    .out_last   (chain_last_1[0]),
    .credit_in  (chain_credit_1[0]),
    .credit_out (chain_credit_1[1])
  );

  // Partition 2, three stations
  assign chain_valid_2[3] = sl_evt_valid[2];
  assign chain_data_2[3]  = sl_evt_data[2];
  assign chain_last_2[3]  = sl_evt_last[2];
  assign chain_credit_2[0] = fifo_pop[2];
  assign sl_evt_credit[2]  = chain_credit_2[3];

  evt_station u_evt_station_2_2 (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (chain_valid_2[3]),
    .in_data    (chain_data_2[3]),
    .in_last    (chain_last_2[3]),
    .out_valid  (chain_valid_2[2]),
    .out_data   (chain_data_2[2]),
    .out_last   (chain_last_2[2]),
    .credit_in  (chain_credit_2[2]),
    .credit_out (chain_credit_2[3])
  );

  evt_station u_evt_station_2_1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (chain_valid_2[2]),
    .in_data    (chain_data_2[2]),
    .in_last    (chain_last_2[2]),
    .out_valid  (chain_valid_2[1]),
    .out_data   (chain_data_2[1]),
    .out_last   (chain_last_2[1]),
    .credit_in  (chain_credit_2[1]),
    .credit_out (chain_credit_2[2])
  );

  evt_station u_evt_station_2_0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (chain_valid_2[1]),
    .in_data    (chain_data_2[1]),
    .in_last    (chain_last_2[1]),
    .out_valid  (chain_valid_2[0]),
    .out_data   (chain_data_2[0]),
    .out_last   (chain_last_2[0]),
    .credit_in  (chain_credit_2[0]),
    .credit_out (chain_credit_2[1])
  );

  // Partition 3, four stations
  assign chain_valid_3[4] = sl_evt_valid[3];
  assign chain_data_3[4]  = sl_evt_data[3];
  assign chain_last_3[4]  = sl_evt_last[3];
  assign chain_credit_3[0] = fifo_pop[3];
  assign sl_evt_credit[3]  = chain_credit_3[4];

  evt_station u_evt_station_3_3 (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (chain_valid_3[4]),
    .in_data    (chain_data_3[4]),
    .in_last    (chain_last_3[4]),
    .out_valid  (chain_valid_3[3]),
    .out_data   (chain_data_3[3]),
    .out_last   (chain_last_3[3]),
    .credit_in  (chain_credit_3[3]),
    .credit_out (chain_credit_3[4])
  );

  evt_station u_evt_station_3_2 (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (chain_valid_3[3]),
    .in_data    (chain_data_3[3]),
    .in_last    (chain_last_3[3]),
    .out_valid  (chain_valid_3[2]),
    .out_data   (chain_data_3[2]),
    .out_last   (chain_last_3[2]),
    .credit_in  (chain_credit_3[2]),
    .credit_out (chain_credit_3[3])
  );

  evt_station u_evt_station_3_1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (chain_valid_3[2]),
    .in_data    (chain_data_3[2]),
    .in_last    (chain_last_3[2]),
    .out_valid  (chain_valid_3[1]),
    .out_data   (chain_data_3[1]),
    .out_last   (chain_last_3[1]),
    .credit_in  (chain_credit_3[1]),
    .credit_out (chain_credit_3[2])
  );

  evt_station u_evt_station_3_0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (chain_valid_3[1]),
    .in_data    (chain_data_3[1]),
    .in_last    (chain_last_3[1]),
    .out_valid  (chain_valid_3[0]),
    .out_data   (chain_data_3[0]),
    .out_last   (chain_last_3[0]),
    .credit_in  (chain_credit_3[0]),
    .credit_out (chain_credit_3[1])
  );

  // Credit FIFOs
  // Sixteen words match the partition's sixteen credits, so a push never
  // meets a full FIFO. Every pop returns one credit.
  assign fifo_push[0] = chain_valid_0[0];
  assign fifo_push[1] = chain_valid_1[0];
  assign fifo_push[2] = chain_valid_2[0];
  assign fifo_push[3] = chain_valid_3[0];
  assign fifo_data[0] = {chain_last_0[0], chain_data_0[0]};
  assign fifo_data[1] = {chain_last_1[0], chain_data_1[0]};
  assign fifo_data[2] = {chain_last_2[0], chain_data_2[0]};
  assign fifo_data[3] = {chain_last_3[0], chain_data_3[0]};

  for (genvar sl = 0; sl < 4; sl++) begin : g_fifo
    sync_fifo #(.WIDTH(33), .DEPTH(EVT_CREDITS)) u_credit_fifo (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .push      (fifo_push[sl]),
      .push_data (fifo_data[sl]),
      .pop       (fifo_pop[sl]),
      .valid     (fifo_valid[sl]),
      .head      (fifo_head[sl])
    );

    assign fifo_pop[sl] = (state == BUILD_BLOCKS) && (block == 2'(sl)) && fifo_valid[sl];
  end

  // Superlayer field of layer headers and trailers
  assign block_word = fifo_head[block];

  always_comb begin
    block_filled = block_word[31:0];
    if ((block_word[31:27] == TYPE_LAYER_HEADER) || (block_word[31:27] == TYPE_SL_TRAILER)) begin
      block_filled[26:25] = block;
    end
  end

  // Buffer room
  // A word is written only if the trailer still fits behind it.
  assign used  = write_pointer - read_pointer;
  assign room  = (used <= USED_LIMIT);
  assign start = (state == BUILD_IDLE) && trigger_valid && !item_valid && room;

  assign trigger_pop = start;

  // Sequencer: header, blocks 0 to 3, trailer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= BUILD_IDLE;
      block      <= '0;
      item_valid <= 1'b0;
      item_kind  <= ITEM_HEADER;
      item_data  <= '0;
    end else begin
      item_valid <= 1'b0;
      case (state)
        BUILD_IDLE: begin
          if (start) begin
            item_valid <= 1'b1;
            item_kind  <= ITEM_HEADER;
            item_data  <= {TYPE_EVENT_HEADER, trigger_number, trigger_bx, trigger_withheld};
            block      <= '0;
            state      <= BUILD_BLOCKS;
          end
        end

        BUILD_BLOCKS: begin
          if (fifo_valid[block]) begin
            item_valid <= 1'b1;
            item_kind  <= ITEM_WORD;
            item_data  <= block_filled;
            if (block_word[32]) begin
              if (block == 2'd3) begin
                state <= BUILD_TRAILER;
              end else begin
                block <= block + 2'd1;
              end
            end
          end
        end

        BUILD_TRAILER: begin
          item_valid <= 1'b1;
          item_kind  <= ITEM_TRAILER;
          item_data  <= '0;
          state      <= BUILD_IDLE;
        end

        default: begin
          state <= BUILD_IDLE;
        end
      endcase
    end
  end

  // CRC of the word in hand
  assign crc_seed = (item_kind == ITEM_HEADER) ? 16'hFFFF : crc;

  crc16_word u_crc (
    .crc_in  (crc_seed),
    .data    (item_data),
    .crc_out (crc_next)
  );

  // Writer
  // A word that does not fit turns the event into header and trailer alone.
  // The pointer goes back behind the header and later words are dropped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer   <= '0;
      header_pointer  <= '0;
      crc             <= '0;
      crc_header      <= '0;
      word_count      <= '0;
      truncated       <= 1'b0;
      write_en        <= 1'b0;
      write_addr      <= '0;
      write_data      <= '0;
      commit_valid    <= 1'b0;
      commit_pointer  <= '0;
      event_done      <= 1'b0;
      event_truncated <= 1'b0;
    end else begin
      write_en        <= 1'b0;
      commit_valid    <= 1'b0;
      event_done      <= 1'b0;
      event_truncated <= 1'b0;
      if (item_valid) begin
        case (item_kind)
          ITEM_HEADER: begin
            write_en       <= 1'b1;
            write_addr     <= write_pointer[9:0];
            write_data     <= item_data;
            header_pointer <= write_pointer;
            write_pointer  <= write_pointer + 11'd1;
            crc            <= crc_next;
            crc_header     <= crc_next;
            word_count     <= '0;
            truncated      <= 1'b0;
          end

          ITEM_WORD: begin
            if (!truncated && room) begin
              write_en      <= 1'b1;
              write_addr    <= write_pointer[9:0];
              write_data    <= item_data;
              write_pointer <= write_pointer + 11'd1;
              crc           <= crc_next;
              word_count    <= word_count + 10'd1;
            end else if (!truncated) begin
              truncated     <= 1'b1;
              write_pointer <= header_pointer + 11'd1;
              crc           <= crc_header;
              word_count    <= '0;
            end
          end

          default: begin
            write_en        <= 1'b1;
            write_addr      <= write_pointer[9:0];
            write_data      <= {TYPE_EVENT_TRAILER, truncated, word_count, crc};
            write_pointer   <= write_pointer + 11'd1;
            commit_valid    <= 1'b1;
            commit_pointer  <= write_pointer + 11'd1;
            event_done      <= 1'b1;
            event_truncated <= truncated;
          end
        endcase
      end
    end
  end

endmodule
