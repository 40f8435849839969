// ============================================================================
// superlayer.sv : one superlayer partition of the concentrator
// ============================================================================

module superlayer
  import sl_pkg::*;
(
  input  logic        core_clk,
  input  logic        bx_clk,
  input  logic        core_rst_n,
  input  logic        bx_rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [4:0]  scan_in,
  output logic [4:0]  scan_out,
  input  logic [31:0] tdc_l0_data,
  input  logic        tdc_l0_valid,
  output logic        tdc_l0_ready,
  input  logic [31:0] tdc_l1_data,
  input  logic        tdc_l1_valid,
  output logic        tdc_l1_ready,
  input  logic [31:0] tdc_l2_data,
  input  logic        tdc_l2_valid,
  output logic        tdc_l2_ready,
  input  logic [31:0] tdc_l3_data,
  input  logic        tdc_l3_valid,
  output logic        tdc_l3_ready,
  input  logic        time_valid,
  input  logic [11:0] time_t,
  input  logic [11:0] time_bx,
  input  logic [11:0] time_bx_prev,
  input  logic        time_trigger,
  input  logic [11:0] time_trig_t,
  input  logic [11:0] time_trig_bx,
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [15:0] cfg_wdata,
  output logic        cfg_rvalid,
  output logic [15:0] cfg_rdata,
  output logic        evt_valid,
  output logic [31:0] evt_data,
  output logic        evt_last,
  input  logic        evt_credit
);

  localparam int WINDOWS = conc_pkg::OPEN_MAX;
  localparam int DEPTH   = conc_pkg::PAIR_DEPTH;

  // Chains are stitched by the flow
  logic [4:0] unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out       = '0;

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Both resets also feed data inputs on purpose: the SRAM wrapper's check
  // and the flush synchronizer
  /* verilator lint_off SYNCASYNCNET */
  logic core_reset_n;
  logic crossing_core_reset_n;
  /* verilator lint_on SYNCASYNCNET */
  logic crossing_bx_reset_n;
  logic crossing_live;
  logic flush;
  logic lane_reset_n;

  reset_synchronizer u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  reset_synchronizer u_crossing_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n && bx_rst_n),
    .test_mode (test_mode),
    .rst_out_n (crossing_core_reset_n)
  );

  reset_synchronizer u_crossing_bx_reset (
    .clk       (bx_clk),
    .rst_in_n  (core_rst_n && bx_rst_n),
    .test_mode (test_mode),
    .rst_out_n (crossing_bx_reset_n)
  );

  // Crossing reset seen as data
  // Its assertion is asynchronous, so it is synchronized before the core
  // domain uses it to flush the matchers and windows.
  synchronizer #(.WIDTH(1)) u_flush_sync (
    .clk      (core_clk),
    .rst_n    (core_reset_n),
    .async_in (crossing_core_reset_n),
    .sync_out (crossing_live)
  );

  assign flush = !crossing_live;

  // Core side of the crossing path
  // The time base, the reorder stages and the FIFO read sides enter reset
  // on the core_clk edge that raises the flush, so the matchers, buffers
  // and windows on core_reset_n never sample them while they clear.
  assign lane_reset_n = test_mode ? (core_rst_n && bx_rst_n) : crossing_live;

  // ==========================================================================
  // Configuration
  // ==========================================================================

  logic [4:0]             window_length;
  logic [9:0]             t0;
  logic [9:0]             tmax;
  logic [5:0]             tolerance;
  logic [11:0]            orbit;
  logic [LAYER_COUNT-1:0] layer_enable;
  logic [LAYER_COUNT-1:0] late_event;
  logic [LAYER_COUNT-1:0] overflow_event;
  logic [LAYER_COUNT-1:0] lag_event;
  logic [LAYER_COUNT-1:0] hit_event;
  logic                   candidate_loss_event;
  logic                   truncated_event;

  sl_config u_config (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .cfg_valid            (cfg_valid),
    .cfg_write            (cfg_write),
    .cfg_addr             (cfg_addr),
    .cfg_wdata            (cfg_wdata),
    .cfg_rvalid           (cfg_rvalid),
    .cfg_rdata            (cfg_rdata),
    .window_length        (window_length),
    .t0                   (t0),
    .tmax                 (tmax),
    .tolerance            (tolerance),
    .orbit                (orbit),
    .layer_enable         (layer_enable),
    .late_event           (late_event),
    .overflow_event       (overflow_event),
    .lag_event            (lag_event),
    .hit_event            (hit_event),
    .candidate_loss_event (candidate_loss_event),
    .truncated_event      (truncated_event)
  );

  // ==========================================================================
  // Time stream
  // ==========================================================================

  logic        entry_valid;
  logic [11:0] entry_t;
  logic [11:0] entry_bx;
  logic [11:0] entry_bx_prev;
  logic        entry_trigger;
  logic [11:0] entry_trig_t;
  logic [11:0] entry_trig_bx;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      entry_valid   <= 1'b0;
      entry_t       <= '0;
      entry_bx      <= '0;
      entry_bx_prev <= '0;
      entry_trigger <= 1'b0;
      entry_trig_t  <= '0;
      entry_trig_bx <= '0;
    end else begin
      entry_valid   <= time_valid;
      entry_t       <= time_t;
      entry_bx      <= time_bx;
      entry_bx_prev <= time_bx_prev;
      entry_trigger <= time_trigger;
      entry_trig_t  <= time_trig_t;
      entry_trig_bx <= time_trig_bx;
    end
  end

  // Held entry
  logic        time_live;
  logic [11:0] held_t;
  logic [11:0] held_bx_ahead;
  logic [12:0] held_bx_ahead_wrap;
  logic [11:0] held_bx_prev_ahead;
  logic [12:0] held_bx_prev_ahead_wrap;
  logic [12:0] ahead;
  logic [12:0] ahead_less_orbit;
  logic [12:0] ahead_plus_orbit;
  logic [12:0] prev_ahead;
  logic [12:0] prev_ahead_less_orbit;
  logic [12:0] prev_ahead_plus_orbit;
  logic [11:0] held_trig_t;
  logic [11:0] measured_t;

  // Crossing numbers a little ahead, modulo the orbit, and one orbit up
  assign ahead                 = {1'b0, entry_bx} + 13'(EARLY_MAX);
  assign ahead_less_orbit      = ahead - {1'b0, orbit};
  assign ahead_plus_orbit      = ahead + {1'b0, orbit};
  assign prev_ahead            = {1'b0, entry_bx_prev} + 13'(EARLY_MAX);
  assign prev_ahead_less_orbit = prev_ahead - {1'b0, orbit};
  assign prev_ahead_plus_orbit = prev_ahead + {1'b0, orbit};

  always_ff @(posedge core_clk or negedge lane_reset_n) begin
    if (!lane_reset_n) begin
      time_live               <= 1'b0;
      held_t                  <= '0;
      held_bx_ahead           <= '0;
      held_bx_ahead_wrap      <= '0;
      held_bx_prev_ahead      <= '0;
      held_bx_prev_ahead_wrap <= '0;
      held_trig_t             <= '0;
    end else if (entry_valid) begin
      time_live   <= 1'b1;
      held_t      <= entry_t;
      held_trig_t <= entry_trig_t;
      if (ahead_less_orbit[12]) begin
        held_bx_ahead      <= ahead[11:0];
        held_bx_ahead_wrap <= ahead_plus_orbit;
      end else begin
        held_bx_ahead      <= ahead_less_orbit[11:0];
        held_bx_ahead_wrap <= ahead;
      end
      if (prev_ahead_less_orbit[12]) begin
        held_bx_prev_ahead      <= prev_ahead[11:0];
        held_bx_prev_ahead_wrap <= prev_ahead_plus_orbit;
      end else begin
        held_bx_prev_ahead      <= prev_ahead_less_orbit[11:0];
        held_bx_prev_ahead_wrap <= prev_ahead;
      end
    end
  end

  // Time behind the lane pipelines
  // A hit's time is taken from the entry held when it left its FIFO, one
  // cycle before. The reorder stages release against the entry of two
  // cycles before, so a hit still in a lane pipeline is never behind
  // released_to.
  always_ff @(posedge core_clk or negedge lane_reset_n) begin
    if (!lane_reset_n) begin
      measured_t <= '0;
    end else begin
      measured_t <= held_t;
    end
  end

  // ==========================================================================
  // Window table
  // ==========================================================================

  logic [WINDOWS-1:0]                              window_open;
  logic [WINDOWS-1:0][11:0]                        window_start;
  logic [WINDOWS-1:0][11:0]                        window_end;
  logic [LAYER_COUNT-1:0][WINDOWS-1:0]             window_match;
  logic [LAYER_COUNT-1:0][WINDOWS-1:0]             window_complete;
  logic [LAYER_COUNT-1:0][ADDR_BITS-1:0]           read_pointer;
  logic [LAYER_COUNT-1:0][ADDR_BITS-1:0]           discard_pointer;
  logic                                            head_ready;
  logic [11:0]                                     head_trigger_t;
  logic [11:0]                                     head_trigger_bx;
  logic                                            head_truncated;
  logic                                            head_cut;
  logic [LAYER_COUNT-1:0]                          head_has_hits;
  logic [LAYER_COUNT-1:0][ADDR_BITS-1:0]           head_first;
  logic [LAYER_COUNT-1:0][ADDR_BITS-1:0]           head_last;
  logic                                            head_free;
  logic [LAYER_COUNT-1:0][11:0]                    release_t;

  window_table u_window_table (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .flush           (flush),
    .trigger_install (entry_valid && entry_trigger),
    .trigger_t       (entry_trig_t),
    .trigger_bx      (entry_trig_bx),
    .window_length   (window_length),
    .window_open     (window_open),
    .window_start    (window_start),
    .window_end      (window_end),
    .window_match    (window_match),
    .window_complete (window_complete),
    .lag_discard     (lag_event),
    .drop            (overflow_event),
    .drop_t          (release_t),
    .time_trig_t     (held_trig_t),
    .read_pointer    (read_pointer),
    .discard_pointer (discard_pointer),
    .head_ready      (head_ready),
    .head_trigger_t  (head_trigger_t),
    .head_trigger_bx (head_trigger_bx),
    .head_truncated  (head_truncated),
    .head_cut        (head_cut),
    .head_has_hits   (head_has_hits),
    .head_first      (head_first),
    .head_last       (head_last),
    .head_free       (head_free)
  );

  // ==========================================================================
  // Layer lanes
  // ==========================================================================

  logic [LAYER_COUNT-1:0][31:0]            tdc_data;
  logic [LAYER_COUNT-1:0]                  tdc_valid;
  logic [LAYER_COUNT-1:0]                  tdc_ready;
  logic [LAYER_COUNT-1:0]                  readout_read_en;
  logic [ADDR_BITS-1:0]                    readout_read_addr;
  logic [LAYER_COUNT-1:0][31:0]            read_word;
  logic [LAYER_COUNT-1:0]                  pair_load;
  logic [PAIR_INDEX_BITS-1:0]              pair_index;
  logic [4:0]                              pair_tube;
  logic [9:0]                              pair_time;
  logic                                    pair_paired;
  logic [LAYER_COUNT-1:0][DEPTH-1:0]       pair_occupied;
  logic [LAYER_COUNT-1:0][DEPTH-1:0][4:0]  entry_tube;
  logic [LAYER_COUNT-1:0][DEPTH-1:0][9:0]  entry_time;
  logic [LAYER_COUNT-1:0][DEPTH-1:0]       entry_paired;

  assign tdc_data     = {tdc_l3_data, tdc_l2_data, tdc_l1_data, tdc_l0_data};
  assign tdc_valid    = {tdc_l3_valid, tdc_l2_valid, tdc_l1_valid, tdc_l0_valid};
  assign tdc_l0_ready = tdc_ready[0];
  assign tdc_l1_ready = tdc_ready[1];
  assign tdc_l2_ready = tdc_ready[2];
  assign tdc_l3_ready = tdc_ready[3];

  for (genvar layer = 0; layer < LAYER_COUNT; layer++) begin : g_layer
    logic                 hit_valid;
    logic [31:0]          hit_word;
    logic [3:0]           reorder_count;
    logic                 release_valid;
    logic [31:0]          release_word;
    logic [11:0]          released_to;
    logic [ADDR_BITS-1:0] write_pointer;
    logic                 match_read_en;
    logic [ADDR_BITS-1:0] match_read_addr;
    logic                 read_landing;
    logic [11:0]          reference_t;

    // Reference time, one copy a lane
    // The copy feeds the lane's clock-gate enables, so each lane keeps its
    // own register next to its reorder stage rather than one shared net.
    (* keep *)
    always_ff @(posedge core_clk or negedge lane_reset_n) begin
      if (!lane_reset_n) begin
        reference_t <= '0;
      end else begin
        reference_t <= measured_t;
      end
    end

    hit_input u_input (
      .bx_clk                  (bx_clk),
      .bx_rst_n                (crossing_bx_reset_n),
      .core_clk                (core_clk),
      .core_rst_n              (lane_reset_n),
      .scan_en                 (scan_en),
      .tdc_data                (tdc_data[layer]),
      .tdc_valid               (tdc_valid[layer]),
      .tdc_ready               (tdc_ready[layer]),
      .time_live               (time_live),
      .time_measured           (measured_t),
      .time_bx_ahead           (held_bx_ahead),
      .time_bx_ahead_wrap      (held_bx_ahead_wrap),
      .time_bx_prev_ahead      (held_bx_prev_ahead),
      .time_bx_prev_ahead_wrap (held_bx_prev_ahead_wrap),
      .layer_enable            (layer_enable[layer]),
      .reorder_count           (reorder_count),
      .hit_valid               (hit_valid),
      .hit_word                (hit_word),
      .late_hit                (late_event[layer])
    );

    hit_reorder u_reorder (
      .clk            (core_clk),
      .rst_n          (lane_reset_n),
      .scan_en        (scan_en),
      .hit_valid      (hit_valid),
      .hit_word       (hit_word),
      .time_reference (reference_t),
      .count          (reorder_count),
      .release_valid  (release_valid),
      .release_word   (release_word),
      .released_to    (released_to)
    );

    assign release_t[layer] = release_word[26:15];

    hit_buffer u_buffer (
      .clk               (core_clk),
      .rst_n             (core_reset_n),
      .scan_en           (scan_en),
      .write_valid       (release_valid),
      .write_word        (release_word),
      .discard_pointer   (discard_pointer[layer]),
      .write_pointer     (write_pointer),
      .written           (hit_event[layer]),
      .overflow          (overflow_event[layer]),
      .match_read_en     (match_read_en),
      .match_read_addr   (match_read_addr),
      .readout_read_en   (readout_read_en[layer]),
      .readout_read_addr (readout_read_addr),
      .read_landing      (read_landing),
      .read_word         (read_word[layer])
    );

    window_matcher u_matcher (
      .clk             (core_clk),
      .rst_n           (core_reset_n),
      .flush           (flush),
      .layer_enable    (layer_enable[layer]),
      .time_apply      (entry_valid),
      .time_trig_t     (held_trig_t),
      .released_to     (released_to),
      .write_pointer   (write_pointer),
      .port_busy       (readout_read_en[layer]),
      .read_landing    (read_landing),
      .hit_time        (read_word[layer][26:15]),
      .window_open     (window_open),
      .window_start    (window_start),
      .window_end      (window_end),
      .read_en         (match_read_en),
      .read_addr       (match_read_addr),
      .read_pointer    (read_pointer[layer]),
      .window_match    (window_match[layer]),
      .window_complete (window_complete[layer]),
      .lag_discard     (lag_event[layer])
    );

    pair_buffer u_pair (
      .clk          (core_clk),
      .rst_n        (core_reset_n),
      .scan_en      (scan_en),
      .load         (pair_load[layer]),
      .load_index   (pair_index),
      .load_tube    (pair_tube),
      .load_time    (pair_time),
      .load_paired  (pair_paired),
      .entry_tube   (entry_tube[layer]),
      .entry_time   (entry_time[layer]),
      .entry_paired (entry_paired[layer])
    );
  end

  // ==========================================================================
  // Readout and mean-timer
  // ==========================================================================

  logic        timer_start;
  logic        timer_stop;
  logic        timer_busy;
  logic        candidate_valid;
  logic [31:0] candidate_word;
  logic        candidate_take;
  logic [9:0]  block_tmax;
  logic [5:0]  block_tolerance;

  // t0, tmax and tolerance are taken once a block, so both passes of the
  // mean-timer over one block test every triplet with the same values
  sl_readout u_readout (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .head_ready           (head_ready),
    .head_trigger_t       (head_trigger_t),
    .head_trigger_bx      (head_trigger_bx),
    .head_truncated       (head_truncated),
    .head_cut             (head_cut),
    .head_has_hits        (head_has_hits),
    .head_first           (head_first),
    .head_last            (head_last),
    .head_free            (head_free),
    .t0                   (t0),
    .tmax                 (tmax),
    .tolerance            (tolerance),
    .orbit                (orbit),
    .block_tmax           (block_tmax),
    .block_tolerance      (block_tolerance),
    .read_en              (readout_read_en),
    .read_addr            (readout_read_addr),
    .read_word            (read_word),
    .pair_load            (pair_load),
    .pair_index           (pair_index),
    .pair_tube            (pair_tube),
    .pair_time            (pair_time),
    .pair_paired          (pair_paired),
    .pair_occupied        (pair_occupied),
    .timer_start          (timer_start),
    .timer_stop           (timer_stop),
    .timer_busy           (timer_busy),
    .candidate_valid      (candidate_valid),
    .candidate_word       (candidate_word),
    .candidate_take       (candidate_take),
    .evt_valid            (evt_valid),
    .evt_data             (evt_data),
    .evt_last             (evt_last),
    .evt_credit           (evt_credit),
    .candidate_loss_event (candidate_loss_event),
    .truncated_event      (truncated_event)
  );

  mean_timer u_mean_timer (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .start           (timer_start),
    .stop            (timer_stop),
    .tmax            (block_tmax),
    .tolerance       (block_tolerance),
    .entry_valid     (pair_occupied & entry_paired),
    .entry_tube      (entry_tube),
    .entry_time      (entry_time),
    .busy            (timer_busy),
    .candidate_valid (candidate_valid),
    .candidate_word  (candidate_word),
    .candidate_take  (candidate_take)
  );

endmodule
