// ============================================================================
// mean_timer.sv : triplet search over the pairing buffers
// ============================================================================

module mean_timer
  import sl_pkg::*;
(
  input  logic                                                      clk,
  input  logic                                                      rst_n,
  input  logic                                                      start,
  input  logic                                                      stop,
  input  logic [9:0]                                                tmax,
  input  logic [5:0]                                                tolerance,
  input  logic [LAYER_COUNT-1:0][conc_pkg::PAIR_DEPTH-1:0]          entry_valid,
  input  logic [LAYER_COUNT-1:0][conc_pkg::PAIR_DEPTH-1:0][4:0]     entry_tube,
  input  logic [LAYER_COUNT-1:0][conc_pkg::PAIR_DEPTH-1:0][9:0]     entry_time,
  output logic                                                      busy,
  output logic                                                      candidate_valid,
  output logic [31:0]                                               candidate_word,
  input  logic                                                      candidate_take
);

  localparam int DEPTH = conc_pkg::PAIR_DEPTH;
  localparam int INDEX = PAIR_INDEX_BITS;

  typedef enum logic [1:0] {
    IDLE,
    SEARCH,
    DRAIN
  } state_t;

  state_t             state;
  logic               set;
  logic               first_pair;
  logic [INDEX-1:0]   index_a;
  logic [DEPTH-1:0]   c_left;

  logic [12:0]        offset;
  logic [6:0]         window_width;

  logic               pair_valid;
  logic [INDEX-1:0]   pair_a;
  logic [INDEX-1:0]   pair_c;

  logic               test_valid;
  logic [12:0]        base;
  logic [6:0]         test_width;
  logic [4:0]         tube_a;
  logic [4:0]         tube_neighbour;
  logic [9:0]         time_a;
  logic [9:0]         time_c;

  logic [DEPTH-1:0]   accepted;
  logic [4:0]         emit_tube_a;
  logic [9:0]         emit_time_a;
  logic [9:0]         emit_time_c;

  // ==========================================================================
  // Layers of the current set
  // ==========================================================================

  logic [DEPTH-1:0]          valid_a;
  logic [DEPTH-1:0]          valid_b;
  logic [DEPTH-1:0]          valid_c;
  logic [DEPTH-1:0][4:0]     tube_of_a;
  logic [DEPTH-1:0][4:0]     tube_of_b;
  logic [DEPTH-1:0][4:0]     tube_of_c;
  logic [DEPTH-1:0][9:0]     time_of_a;
  logic [DEPTH-1:0][9:0]     time_of_b;
  logic [DEPTH-1:0][9:0]     time_of_c;

  assign valid_a   = set ? entry_valid[1] : entry_valid[0];
  assign valid_b   = set ? entry_valid[2] : entry_valid[1];
  assign valid_c   = set ? entry_valid[3] : entry_valid[2];
  assign tube_of_a = set ? entry_tube[1]  : entry_tube[0];
  assign tube_of_b = set ? entry_tube[2]  : entry_tube[1];
  assign tube_of_c = set ? entry_tube[3]  : entry_tube[2];
  assign time_of_a = set ? entry_time[1]  : entry_time[0];
  assign time_of_b = set ? entry_time[2]  : entry_time[1];
  assign time_of_c = set ? entry_time[3]  : entry_time[2];

  // ==========================================================================
  // Pipeline flow
  // ==========================================================================

  // The search, pair, test and emit stages each hold one pair, and a stage
  // moves on only when the one after it is free.
  logic [DEPTH-1:0] lowest_accepted;
  logic [DEPTH-1:0] accepted_left;
  logic             emit_hold;
  logic             test_hold;
  logic             pair_hold;
  logic             pipeline_empty;

  assign lowest_accepted = accepted & (~accepted + 1'b1);
  assign accepted_left   = accepted & ~(candidate_take ? lowest_accepted : '0);
  assign emit_hold       = |accepted_left;
  assign test_hold       = test_valid && emit_hold;
  assign pair_hold       = pair_valid && test_hold;
  assign pipeline_empty  = !pair_valid && !test_valid && !(|accepted);

  // ==========================================================================
  // Next pair of occupied entries
  // ==========================================================================

  // Only entries c on the tube of a are visited, since no other c can form
  // a triplet
  logic [DEPTH-1:0] a_after;
  logic             found_a;
  logic [INDEX-1:0] next_a;
  logic [DEPTH-1:0] c_on_tube;
  logic [INDEX-1:0] next_c;
  logic [DEPTH-1:0] c_rest;

  assign a_after = first_pair ? valid_a : (valid_a & (({DEPTH{1'b1}} << index_a) << 1));
  assign found_a = |a_after;

  always_comb begin
    next_a = '0;
    for (int entry = DEPTH - 1; entry >= 0; entry--) begin
      if (a_after[entry]) begin
        next_a = INDEX'(entry);
      end
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_on_tube
    assign c_on_tube[entry] = valid_c[entry] && (tube_of_c[entry] == tube_of_a[next_a]);
  end

  always_comb begin
    next_c = '0;
    for (int entry = DEPTH - 1; entry >= 0; entry--) begin
      if (c_left[entry]) begin
        next_c = INDEX'(entry);
      end
    end
  end

  assign c_rest = c_left & (c_left - 1'b1);

  // ==========================================================================
  // Triplet test
  // ==========================================================================

  // The sum is offset by the tolerance so one range test remains. The
  // width travels with the offset sum, so a tolerance write between the
  // pair and test stages cannot judge one triplet with two values.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset       <= '0;
      window_width <= '0;
    end else begin
      offset       <= {7'd0, tolerance} - {2'd0, tmax, 1'b0};
      window_width <= {tolerance, 1'b0};
    end
  end

  logic [DEPTH-1:0] accepted_next;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_test
    logic [13:0] sum;
    logic        tube_fits;

    assign sum       = {base[12], base} + {3'd0, time_of_b[entry], 1'b0};
    assign tube_fits = (tube_of_b[entry] == tube_a) || (tube_of_b[entry] == tube_neighbour);

    assign accepted_next[entry] = valid_b[entry]
                               && tube_fits
                               && !sum[13]
                               && (sum[12:7] == 6'd0)
                               && (sum[6:0] <= test_width);
  end

  // ==========================================================================
  // Candidate output
  // ==========================================================================

  logic [INDEX-1:0] index_b;
  logic             stagger;

  always_comb begin
    index_b = '0;
    for (int entry = DEPTH - 1; entry >= 0; entry--) begin
      if (accepted[entry]) begin
        index_b = INDEX'(entry);
      end
    end
  end

  assign stagger         = (tube_of_b[index_b] != emit_tube_a);
  assign busy            = (state != IDLE);
  assign candidate_valid = |accepted;
  assign candidate_word  = {conc_pkg::TYPE_CANDIDATE, set, emit_tube_a, stagger, emit_time_a, emit_time_c};

  // ==========================================================================
  // Search
  // ==========================================================================

  // The set changes only once the pipeline is empty, because every stage
  // reads the layers of the current set
  logic issue;

  assign issue = (state == SEARCH) && (|c_left) && !pair_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      set        <= 1'b0;
      first_pair <= 1'b0;
      index_a    <= '0;
      c_left     <= '0;
    end else if (stop) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state      <= SEARCH;
            set        <= 1'b0;
            first_pair <= 1'b1;
            c_left     <= '0;
          end
        end

        SEARCH: begin
          if (issue && (c_rest != '0)) begin
            c_left <= c_rest;
          end else if (issue || (c_left == '0)) begin
            if (found_a) begin
              index_a    <= next_a;
              c_left     <= c_on_tube;
              first_pair <= 1'b0;
            end else begin
              c_left <= '0;
              state  <= DRAIN;
            end
          end
        end

        DRAIN: begin
          if (pipeline_empty) begin
            if (!set) begin
              set        <= 1'b1;
              first_pair <= 1'b1;
              state      <= SEARCH;
            end else begin
              state <= IDLE;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Pair, test and emit stages
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid     <= 1'b0;
      pair_a         <= '0;
      pair_c         <= '0;
      test_valid     <= 1'b0;
      base           <= '0;
      test_width     <= '0;
      tube_a         <= '0;
      tube_neighbour <= '0;
      time_a         <= '0;
      time_c         <= '0;
      accepted       <= '0;
      emit_tube_a    <= '0;
      emit_time_a    <= '0;
      emit_time_c    <= '0;
    end else if (stop) begin
      pair_valid <= 1'b0;
      test_valid <= 1'b0;
      accepted   <= '0;
    end else begin
      if (!pair_hold) begin
        pair_valid <= issue;
        pair_a     <= index_a;
        pair_c     <= next_c;
      end

      if (!test_hold) begin
        test_valid     <= pair_valid;
        base           <= {3'd0, time_of_a[pair_a]} + {3'd0, time_of_c[pair_c]} + offset;
        test_width     <= window_width;
        tube_a         <= tube_of_a[pair_a];
        tube_neighbour <= set ? (tube_of_a[pair_a] + 5'd1) : (tube_of_a[pair_a] - 5'd1);
        time_a         <= time_of_a[pair_a];
        time_c         <= time_of_c[pair_c];
      end

      if (emit_hold) begin
        accepted <= accepted_left;
      end else begin
        accepted    <= test_valid ? accepted_next : '0;
        emit_tube_a <= tube_a;
        emit_time_a <= time_a;
        emit_time_c <= time_c;
      end
    end
  end

endmodule
