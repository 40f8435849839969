// ============================================================================
// sl_readout.sv : superlayer block readout with credits
// ============================================================================

module sl_readout
  import sl_pkg::*;
(
  input  logic                                               clk,
  input  logic                                               rst_n,
  input  logic                                               head_ready,
  input  logic [11:0]                                        head_trigger_t,
  input  logic [11:0]                                        head_trigger_bx,
  input  logic                                               head_truncated,
  input  logic                                               head_cut,
  input  logic [LAYER_COUNT-1:0]                             head_has_hits,
  input  logic [LAYER_COUNT-1:0][ADDR_BITS-1:0]              head_first,
  input  logic [LAYER_COUNT-1:0][ADDR_BITS-1:0]              head_last,
  output logic                                               head_free,
  input  logic [9:0]                                         t0,
  input  logic [9:0]                                         tmax,
  input  logic [5:0]                                         tolerance,
  input  logic [11:0]                                        orbit,
  output logic [9:0]                                         block_tmax,
  output logic [5:0]                                         block_tolerance,
  output logic [LAYER_COUNT-1:0]                             read_en,
  output logic [ADDR_BITS-1:0]                               read_addr,
  input  logic [LAYER_COUNT-1:0][31:0]                       read_word,
  output logic [LAYER_COUNT-1:0]                             pair_load,
  output logic [PAIR_INDEX_BITS-1:0]                         pair_index,
  output logic [4:0]                                         pair_tube,
  output logic [9:0]                                         pair_time,
  output logic                                               pair_paired,
  output logic [LAYER_COUNT-1:0][conc_pkg::PAIR_DEPTH-1:0]   pair_occupied,
  output logic                                               timer_start,
  output logic                                               timer_stop,
  input  logic                                               timer_busy,
  input  logic                                               candidate_valid,
  input  logic [31:0]                                        candidate_word,
  output logic                                               candidate_take,
  output logic                                               evt_valid,
  output logic [31:0]                                        evt_data,
  output logic                                               evt_last,
  input  logic                                               evt_credit,
  output logic                                               candidate_loss_event,
  output logic                                               truncated_event
);

  localparam int DEPTH = conc_pkg::PAIR_DEPTH;

  typedef enum logic [3:0] {
    IDLE,
    PREPARE,
    LOAD,
    LOAD_DRAIN,
    COUNT_START,
    COUNT_WAIT,
    SEND,
    SEND_DRAIN,
    CANDIDATE_STORED,
    CANDIDATE_START,
    CANDIDATE_WAIT,
    TRAILER
  } state_t;

  typedef enum logic [1:0] {
    KIND_LOAD,
    KIND_HIT,
    KIND_HEADER
  } kind_t;

  state_t state;

  // ==========================================================================
  // Block context
  // ==========================================================================

  logic [LAYER_COUNT-1:0][ADDR_BITS-1:0] first;
  logic [LAYER_COUNT-1:0][ADDR_BITS-1:0] hit_count;
  logic                                  truncated;
  logic                                  cut;
  logic [11:0]                           trigger_t;
  logic [11:0]                           trigger_bx;
  logic [12:0]                           trigger_bx_wrap;
  logic [16:0]                           drift_offset;
  logic                                  depth_loss;
  logic                                  candidate_over;
  logic                                  candidate_loss;
  logic [4:0]                            candidates_found;
  logic [4:0]                            candidates_sent;
  logic [CANDIDATE_STORE-1:0][26:0]      candidate_store;

  for (genvar layer = 0; layer < LAYER_COUNT; layer++) begin : g_occupied
    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
      assign pair_occupied[layer][entry] = (hit_count[layer] > ADDR_BITS'(entry));
    end
  end

  always_comb begin
    depth_loss = 1'b0;
    for (int layer = 0; layer < LAYER_COUNT; layer++) begin
      if (hit_count[layer] > ADDR_BITS'(DEPTH)) begin
        depth_loss = 1'b1;
      end
    end
  end

  assign candidate_loss = depth_loss || candidate_over;

  // ==========================================================================
  // Credits
  // ==========================================================================

  logic       credit_return;
  logic [4:0] credits;
  logic       credit_used;
  logic       credit_ok;

  assign credit_ok = (credits != 5'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
      credits       <= 5'(conc_pkg::EVT_CREDITS);
    end else begin
      credit_return <= evt_credit;
      credits       <= credits + {4'd0, credit_return} - {4'd0, credit_used};
    end
  end

  // ==========================================================================
  // Read pipeline
  // ==========================================================================

  // Stage 0 drives the SRAM, stage 2 sees the read data register and stage 3
  // restores the crossing number. Headers travel along so order is kept.
  logic                       issue_valid;
  logic                       issue_sram;
  kind_t                      issue_kind;
  logic [1:0]                 issue_layer;
  logic [PAIR_INDEX_BITS-1:0] issue_index;
  logic                       access_valid;
  kind_t                      access_kind;
  logic [1:0]                 access_layer;
  logic [PAIR_INDEX_BITS-1:0] access_index;
  logic                       data_valid;
  kind_t                      data_kind;
  logic [1:0]                 data_layer;
  logic [PAIR_INDEX_BITS-1:0] data_index;
  logic                       restore_valid;
  kind_t                      restore_kind;
  logic [1:0]                 restore_layer;
  logic [31:0]                restore_word;
  logic                       pipeline_empty;

  for (genvar layer = 0; layer < LAYER_COUNT; layer++) begin : g_read
    assign read_en[layer] = issue_valid && issue_sram && (issue_layer == 2'(layer));
  end

  assign pipeline_empty = !issue_valid && !access_valid && !data_valid && !restore_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid  <= 1'b0;
      access_kind   <= KIND_LOAD;
      access_layer  <= '0;
      access_index  <= '0;
      data_valid    <= 1'b0;
      data_kind     <= KIND_LOAD;
      data_layer    <= '0;
      data_index    <= '0;
    end else begin
      access_valid <= issue_valid;
      access_kind  <= issue_kind;
      access_layer <= issue_layer;
      access_index <= issue_index;
      data_valid   <= access_valid;
      data_kind    <= access_kind;
      data_layer   <= access_layer;
      data_index   <= access_index;
    end
  end

  // Drift time and time from the trigger
  logic [31:0] data_word;
  logic [16:0] drift;
  logic [11:0] offset_bx;

  assign data_word = read_word[data_layer];
  assign drift     = {data_word[26:15], data_word[14:10]} - drift_offset;
  assign offset_bx = data_word[26:15] - trigger_t;

  assign pair_load   = {LAYER_COUNT{data_valid && (data_kind == KIND_LOAD)}}
                    & (LAYER_COUNT'(1) << data_layer);
  assign pair_index  = data_index;
  assign pair_tube   = data_word[31:27];
  assign pair_time   = drift[9:0];
  assign pair_paired = (drift[16:10] == 7'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restore_valid <= 1'b0;
      restore_kind  <= KIND_LOAD;
      restore_layer <= '0;
      restore_word  <= '0;
    end else begin
      restore_valid <= data_valid && (data_kind != KIND_LOAD);
      restore_kind  <= data_kind;
      restore_layer <= data_layer;
      restore_word  <= {data_word[31:27], offset_bx, data_word[14:0]};
    end
  end

  // Crossing number in the trigger's numbering, modulo the orbit
  logic [11:0] bx_plain;
  logic [12:0] bx_wrapped;
  logic [11:0] bx_restored;
  logic [31:0] hit_out;
  logic [31:0] header_out;

  assign bx_plain    = trigger_bx + restore_word[26:15];
  assign bx_wrapped  = trigger_bx_wrap + {1'b0, restore_word[26:15]};
  assign bx_restored = bx_wrapped[12] ? bx_plain : bx_wrapped[11:0];
  assign hit_out     = {restore_word[31:27], bx_restored, restore_word[14:0]};
  assign header_out  = {conc_pkg::TYPE_LAYER_HEADER, 2'b00, restore_layer, truncated, cut,
                        candidate_loss, 10'd0, hit_count[restore_layer]};

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [1:0]           layer;
  logic [ADDR_BITS-1:0] index;
  logic                 header_pending;
  logic [ADDR_BITS-1:0] load_limit;
  logic                 direct_valid;
  logic [31:0]          direct_word;
  logic                 direct_last;

  assign load_limit = (hit_count[layer] > ADDR_BITS'(DEPTH)) ? ADDR_BITS'(DEPTH) : hit_count[layer];

  always_comb begin
    credit_used    = 1'b0;
    timer_start    = 1'b0;
    timer_stop     = 1'b0;
    candidate_take = 1'b0;
    head_free      = 1'b0;
    direct_valid   = 1'b0;
    direct_word    = '0;
    direct_last    = 1'b0;
    case (state)
      SEND: begin
        if (header_pending || (index != hit_count[layer])) begin
          credit_used = credit_ok;
        end
      end
      COUNT_START, CANDIDATE_START: begin
        timer_start = 1'b1;
      end
      COUNT_WAIT: begin
        candidate_take = candidate_valid;
        timer_stop     = candidate_valid && (candidates_found == 5'(conc_pkg::CANDIDATE_MAX));
      end
      CANDIDATE_STORED: begin
        if (candidates_sent != candidates_found) begin
          credit_used  = credit_ok;
          direct_valid = credit_ok;
          direct_word  = {conc_pkg::TYPE_CANDIDATE, candidate_store[candidates_sent[STORE_INDEX_BITS-1:0]]};
        end
      end
      CANDIDATE_WAIT: begin
        candidate_take = candidate_valid && credit_ok;
        credit_used    = candidate_take;
        timer_stop     = candidate_take && (candidates_sent == 5'(conc_pkg::CANDIDATE_MAX - 1));
        direct_valid   = candidate_take;
        direct_word    = candidate_word;
      end
      TRAILER: begin
        credit_used  = credit_ok;
        head_free    = credit_ok;
        direct_valid = credit_ok;
        direct_last  = 1'b1;
        direct_word  = {conc_pkg::TYPE_SL_TRAILER, 2'b00, 2'b00, truncated, cut,
                        candidate_loss, 12'd0, 3'd0, candidates_sent};
      end
      default: begin
      end
    endcase
  end

  assign candidate_loss_event = head_free && candidate_loss;
  assign truncated_event      = head_free && truncated;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state            <= IDLE;
      layer            <= '0;
      index            <= '0;
      header_pending   <= 1'b0;
      first            <= '0;
      hit_count        <= '0;
      truncated        <= 1'b0;
      cut              <= 1'b0;
      trigger_t        <= '0;
      trigger_bx       <= '0;
      trigger_bx_wrap  <= '0;
      drift_offset     <= '0;
      block_tmax       <= '0;
      block_tolerance  <= '0;
      candidate_over   <= 1'b0;
      candidates_found <= '0;
      candidates_sent  <= '0;
      issue_valid      <= 1'b0;
      issue_sram       <= 1'b0;
      issue_kind       <= KIND_LOAD;
      issue_layer      <= '0;
      issue_index      <= '0;
      read_addr        <= '0;
    end else begin
      issue_valid <= 1'b0;
      issue_sram  <= 1'b0;
      case (state)
        IDLE: begin
          if (head_ready) begin
            state <= PREPARE;
          end
        end

        PREPARE: begin
          for (int slot_layer = 0; slot_layer < LAYER_COUNT; slot_layer++) begin
            first[slot_layer] <= head_first[slot_layer];
            if (head_has_hits[slot_layer]) begin
              hit_count[slot_layer] <= head_last[slot_layer] - head_first[slot_layer] + 1'b1;
            end else begin
              hit_count[slot_layer] <= '0;
            end
          end
          truncated        <= head_truncated;
          cut              <= head_cut;
          trigger_t        <= head_trigger_t;
          trigger_bx       <= head_trigger_bx;
          trigger_bx_wrap  <= {1'b0, head_trigger_bx} - {1'b0, orbit};
          drift_offset     <= {head_trigger_t, 5'd0} + {7'd0, t0};
          block_tmax       <= tmax;
          block_tolerance  <= tolerance;
          candidate_over   <= 1'b0;
          candidates_found <= '0;
          candidates_sent  <= '0;
          layer            <= '0;
          index            <= '0;
          state            <= LOAD;
        end

        LOAD: begin
          if (index != load_limit) begin
            issue_valid <= 1'b1;
            issue_sram  <= 1'b1;
            issue_kind  <= KIND_LOAD;
            issue_layer <= layer;
            issue_index <= index[PAIR_INDEX_BITS-1:0];
            read_addr   <= first[layer] + index;
            index       <= index + 1'b1;
          end else if (layer == 2'd3) begin
            state <= LOAD_DRAIN;
          end else begin
            layer <= layer + 1'b1;
            index <= '0;
          end
        end

        LOAD_DRAIN: begin
          if (pipeline_empty) begin
            state <= COUNT_START;
          end
        end

        COUNT_START: begin
          state <= COUNT_WAIT;
        end

        COUNT_WAIT: begin
          if (candidate_take) begin
            candidates_found <= candidates_found + 1'b1;
            if (candidates_found == 5'(conc_pkg::CANDIDATE_MAX)) begin
              candidate_over <= 1'b1;
            end
          end
          if (!timer_busy || timer_stop) begin
            layer          <= '0;
            index          <= '0;
            header_pending <= 1'b1;
            state          <= SEND;
          end
        end

        SEND: begin
          if (header_pending) begin
            if (credit_ok) begin
              issue_valid    <= 1'b1;
              issue_kind     <= KIND_HEADER;
              issue_layer    <= layer;
              header_pending <= 1'b0;
            end
          end else if (index != hit_count[layer]) begin
            if (credit_ok) begin
              issue_valid <= 1'b1;
              issue_sram  <= 1'b1;
              issue_kind  <= KIND_HIT;
              issue_layer <= layer;
              read_addr   <= first[layer] + index;
              index       <= index + 1'b1;
            end
          end else if (layer == 2'd3) begin
            state <= SEND_DRAIN;
          end else begin
            layer          <= layer + 1'b1;
            index          <= '0;
            header_pending <= 1'b1;
          end
        end

        SEND_DRAIN: begin
          if (pipeline_empty) begin
            if (candidates_found <= 5'(CANDIDATE_STORE)) begin
              state <= CANDIDATE_STORED;
            end else begin
              state <= CANDIDATE_START;
            end
          end
        end

        CANDIDATE_STORED: begin
          if (candidates_sent == candidates_found) begin
            state <= TRAILER;
          end else if (credit_ok) begin
            candidates_sent <= candidates_sent + 1'b1;
          end
        end

        CANDIDATE_START: begin
          state <= CANDIDATE_WAIT;
        end

        CANDIDATE_WAIT: begin
          if (candidate_take) begin
            candidates_sent <= candidates_sent + 1'b1;
          end
          if (!timer_busy || timer_stop) begin
            state <= TRAILER;
          end
        end

        TRAILER: begin
          if (credit_ok) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Candidate store
  // ==========================================================================

  // The first candidates of the counting pass are kept, so a block with few
  // candidates needs no second pass of the mean-timer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_store <= '0;
    end else if ((state == COUNT_WAIT) && candidate_take && (candidates_found < 5'(CANDIDATE_STORE))) begin
      candidate_store[candidates_found[STORE_INDEX_BITS-1:0]] <= candidate_word[26:0];
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evt_valid <= 1'b0;
      evt_data  <= '0;
      evt_last  <= 1'b0;
    end else if (restore_valid) begin
      evt_valid <= 1'b1;
      evt_data  <= (restore_kind == KIND_HEADER) ? header_out : hit_out;
      evt_last  <= 1'b0;
    end else begin
      evt_valid <= direct_valid;
      // The interface manual (Section 7.1) keeps evt_data at 0 between words
      evt_data  <= direct_valid ? direct_word : '0;
      evt_last  <= direct_last;
    end
  end

endmodule
