// ============================================================================
// window_matcher.sv : compares a layer's hits with the open windows
// ============================================================================

module window_matcher
  import sl_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     flush,
  input  logic                                     layer_enable,
  input  logic                                     time_apply,
  input  logic [11:0]                              time_trig_t,
  input  logic [11:0]                              released_to,
  input  logic [ADDR_BITS-1:0]                     write_pointer,
  input  logic                                     port_busy,
  input  logic                                     read_landing,
  input  logic [11:0]                              hit_time,
  input  logic [conc_pkg::OPEN_MAX-1:0]            window_open,
  input  logic [conc_pkg::OPEN_MAX-1:0][11:0]      window_start,
  input  logic [conc_pkg::OPEN_MAX-1:0][11:0]      window_end,
  output logic                                     read_en,
  output logic [ADDR_BITS-1:0]                     read_addr,
  output logic [ADDR_BITS-1:0]                     read_pointer,
  output logic [conc_pkg::OPEN_MAX-1:0]            window_match,
  output logic [conc_pkg::OPEN_MAX-1:0]            window_complete,
  output logic                                     lag_discard
);

  localparam int WINDOWS = conc_pkg::OPEN_MAX;

  logic [ADDR_BITS-1:0] flight_addr;
  logic                 flight_valid;
  logic [ADDR_BITS-1:0] word_addr;
  logic                 word_valid;
  logic                 not_due_held;

  // ==========================================================================
  // Head hit
  // ==========================================================================

  logic [11:0] lag_distance;
  logic        word_ok;
  logic        due;
  logic        lagging;
  logic        advance;
  logic        empty;

  assign word_ok      = word_valid && (word_addr == read_pointer);
  assign lag_distance = time_trig_t - hit_time;
  assign due          = !lag_distance[11];
  assign lagging      = (lag_distance >= 12'(conc_pkg::LAG_LIMIT));
  assign advance      = word_ok && due && !flush;
  assign lag_discard  = advance && lagging;
  assign empty        = (read_pointer == write_pointer);

  // ==========================================================================
  // Windows
  // ==========================================================================

  for (genvar window = 0; window < WINDOWS; window++) begin : g_window
    logic before_start;
    logic after_end;
    logic released_short;

    assign before_start   = time_before(hit_time, window_start[window]);
    assign after_end      = time_before(window_end[window], hit_time);
    assign released_short = time_before(released_to, window_end[window]);

    assign window_match[window] = advance
                               && !lagging
                               && window_open[window]
                               && !before_start
                               && !after_end;

    // Complete once the next hit lies past the end, or nothing is left and
    // the reorder stage has released the whole window
    assign window_complete[window] = !layer_enable
                                  || (word_ok && after_end)
                                  || (empty && !released_short);
  end

  // ==========================================================================
  // Next read address
  // ==========================================================================

  logic [ADDR_BITS-1:0] pointer_plus1;
  logic [ADDR_BITS-1:0] pointer_plus2;
  logic                 flight_at_pointer;
  logic                 flight_at_plus1;
  logic                 written0;
  logic                 written1;
  logic                 written2;
  logic [ADDR_BITS-1:0] issue_addr;
  logic                 issue_written;
  logic                 issue;

  assign pointer_plus1     = read_pointer + 1'b1;
  assign pointer_plus2     = read_pointer + ADDR_BITS'(2);
  assign flight_at_pointer = flight_valid && (flight_addr == read_pointer);
  assign flight_at_plus1   = flight_valid && (flight_addr == pointer_plus1);
  assign written0          = (read_pointer != write_pointer);
  assign written1          = written0 && (pointer_plus1 != write_pointer);
  assign written2          = written1 && (pointer_plus2 != write_pointer);

  // Speculative issue
  // The word for the new pointer is fetched unless it is already in flight,
  // in which case the one after it is fetched. While the head is known not
  // to be due, no speculative read is made, so the held word stays and the
  // SRAM is not read every cycle.
  always_comb begin
    issue = 1'b1;
    if (advance) begin
      if (flight_at_plus1) begin
        issue_addr    = pointer_plus2;
        issue_written = written2;
      end else begin
        issue_addr    = pointer_plus1;
        issue_written = written1;
      end
    end else if (!not_due_held) begin
      if (flight_at_pointer) begin
        issue_addr    = pointer_plus1;
        issue_written = written1;
      end else begin
        issue_addr    = read_pointer;
        issue_written = written0;
      end
    end else begin
      issue_addr    = read_pointer;
      issue_written = written0;
      issue         = !word_ok && !flight_at_pointer;
    end
  end

  // A read is valid only at an address written before this cycle
  assign read_en   = issue && issue_written && !port_busy && !flush;
  assign read_addr = issue_addr;

  // ==========================================================================
  // Pointer and read tags
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      flight_valid <= 1'b0;
      flight_addr  <= '0;
      word_valid   <= 1'b0;
      word_addr    <= '0;
      not_due_held <= 1'b0;
    end else if (flush) begin
      read_pointer <= write_pointer;
      flight_valid <= 1'b0;
      word_valid   <= 1'b0;
      not_due_held <= 1'b0;
    end else begin
      if (advance) begin
        read_pointer <= pointer_plus1;
      end
      flight_valid <= read_en;
      flight_addr  <= issue_addr;
      if (read_landing) begin
        word_valid <= flight_valid;
        word_addr  <= flight_addr;
      end
      if (time_apply || advance) begin
        not_due_held <= 1'b0;
      end else if (word_ok && !due) begin
        not_due_held <= 1'b1;
      end
    end
  end

endmodule
