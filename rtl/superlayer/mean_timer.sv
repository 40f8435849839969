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

  typedef enum logic [2:0] {
    IDLE,
    FIND_A,
    FIND_C,
    PAIR,
    TEST,
    EMIT
  } state_t;

  state_t             state;
  logic               set;
  logic               first_pair;
  logic [INDEX-1:0]   index_a;
  logic [INDEX-1:0]   index_c;
  logic [DEPTH-1:0]   c_left;

  logic [12:0]        offset;
  logic [6:0]         window_width;

  logic [12:0]        base;
  logic [4:0]         tube_a;
  logic [4:0]         tube_neighbour;
  logic [9:0]         time_a;
  logic [9:0]         time_c;
  logic [DEPTH-1:0]   accepted;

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
  // Next pair of occupied entries
  // ==========================================================================

  // Only entries c on the tube of a are visited, since no other c can form
  // a triplet
  logic [DEPTH-1:0] a_after;
  logic             found_a;
  logic [INDEX-1:0] next_a;
  logic [DEPTH-1:0] c_on_tube;
  logic [INDEX-1:0] next_c;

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

  // ==========================================================================
  // Triplet test
  // ==========================================================================

  // The sum is offset by the tolerance so one range test remains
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
                               && (sum[6:0] <= window_width);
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

  assign stagger         = (tube_of_b[index_b] != tube_a);
  assign busy            = (state != IDLE);
  assign candidate_valid = (state == EMIT) && (|accepted);
  assign candidate_word  = {conc_pkg::TYPE_CANDIDATE, set, tube_a, stagger, time_a, time_c};

  // ==========================================================================
  // Sequence
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= IDLE;
      set            <= 1'b0;
      first_pair     <= 1'b0;
      index_a        <= '0;
      index_c        <= '0;
      c_left         <= '0;
      base           <= '0;
      tube_a         <= '0;
      tube_neighbour <= '0;
      time_a         <= '0;
      time_c         <= '0;
      accepted       <= '0;
    end else if (stop) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state      <= FIND_A;
            set        <= 1'b0;
            first_pair <= 1'b1;
          end
        end

        FIND_A: begin
          if (found_a) begin
            index_a    <= next_a;
            c_left     <= c_on_tube;
            first_pair <= 1'b0;
            state      <= FIND_C;
          end else if (!set) begin
            set        <= 1'b1;
            first_pair <= 1'b1;
          end else begin
            state <= IDLE;
          end
        end

        FIND_C: begin
          if (|c_left) begin
            index_c        <= next_c;
            c_left[next_c] <= 1'b0;
            state          <= PAIR;
          end else begin
            state <= FIND_A;
          end
        end

        PAIR: begin
          base           <= {3'd0, time_of_a[index_a]} + {3'd0, time_of_c[index_c]} + offset;
          tube_a         <= tube_of_a[index_a];
          tube_neighbour <= set ? (tube_of_a[index_a] + 5'd1) : (tube_of_a[index_a] - 5'd1);
          time_a         <= time_of_a[index_a];
          time_c         <= time_of_c[index_c];
          state          <= TEST;
        end

        TEST: begin
          accepted <= accepted_next;
          state    <= EMIT;
        end

        EMIT: begin
          if (!(|accepted)) begin
            state <= FIND_C;
          end else if (candidate_take) begin
            accepted[index_b] <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
