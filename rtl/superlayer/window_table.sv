// ============================================================================
// window_table.sv : trigger slots, open windows and discard pointers
// ============================================================================

module window_table
  import sl_pkg::*;
(
  input  logic                                                 clk,
  input  logic                                                 rst_n,
  input  logic                                                 scan_en,
  input  logic                                                 flush,
  input  logic                                                 trigger_install,
  input  logic [11:0]                                          trigger_t,
  input  logic [11:0]                                          trigger_bx,
  input  logic [4:0]                                           window_length,
  output logic [conc_pkg::OPEN_MAX-1:0]                        window_open,
  output logic [conc_pkg::OPEN_MAX-1:0][11:0]                  window_start,
  output logic [conc_pkg::OPEN_MAX-1:0][11:0]                  window_end,
  input  logic [LAYER_COUNT-1:0][conc_pkg::OPEN_MAX-1:0]       window_match,
  input  logic [LAYER_COUNT-1:0][conc_pkg::OPEN_MAX-1:0]       window_complete,
  input  logic [LAYER_COUNT-1:0]                               lag_discard,
  input  logic [LAYER_COUNT-1:0]                               drop,
  input  logic [LAYER_COUNT-1:0][11:0]                         drop_t,
  input  logic [11:0]                                          time_trig_t,
  input  logic [LAYER_COUNT-1:0][ADDR_BITS-1:0]                read_pointer,
  output logic [LAYER_COUNT-1:0][ADDR_BITS-1:0]                discard_pointer,
  output logic                                                 head_ready,
  output logic [11:0]                                          head_trigger_t,
  output logic [11:0]                                          head_trigger_bx,
  output logic                                                 head_truncated,
  output logic                                                 head_cut,
  output logic [LAYER_COUNT-1:0]                               head_has_hits,
  output logic [LAYER_COUNT-1:0][ADDR_BITS-1:0]                head_first,
  output logic [LAYER_COUNT-1:0][ADDR_BITS-1:0]                head_last,
  input  logic                                                 head_free
);

  localparam int SLOTS       = conc_pkg::SLOT_COUNT;
  localparam int SLOT_BITS   = $clog2(SLOTS);
  localparam int WINDOWS     = conc_pkg::OPEN_MAX;
  localparam int WINDOW_BITS = $clog2(WINDOWS);

  // ==========================================================================
  // Slot ring
  // ==========================================================================

  logic [SLOT_BITS-1:0]                                 slot_head;
  logic [SLOT_BITS-1:0]                                 slot_tail;
  logic [SLOTS-1:0]                                     slot_used;
  logic [SLOTS-1:0]                                     slot_closed;
  logic [SLOTS-1:0]                                     slot_truncated;
  logic [SLOTS-1:0]                                     slot_cut;
  logic [SLOTS-1:0][11:0]                               slot_trigger_t;
  logic [SLOTS-1:0][11:0]                               slot_trigger_bx;
  logic [SLOTS-1:0][LAYER_COUNT-1:0]                    slot_has;
  logic [SLOTS-1:0][LAYER_COUNT-1:0][ADDR_BITS-1:0]     slot_first;
  logic [SLOTS-1:0][LAYER_COUNT-1:0][ADDR_BITS-1:0]     slot_last;

  // ==========================================================================
  // Open windows in opening order
  // ==========================================================================

  logic [WINDOW_BITS-1:0]                open_head;
  logic [WINDOW_BITS:0]                  open_count;
  logic [WINDOW_BITS-1:0]                open_tail;
  logic [WINDOWS-1:0][SLOT_BITS-1:0]     open_slot;

  logic                                  install;
  logic                                  install_open;
  logic                                  close;
  logic [SLOT_BITS-1:0]                  close_slot;
  logic [LAYER_COUNT-1:0]                head_complete;

  // A trigger that finds every slot in use is not taken
  assign install      = trigger_install && !slot_used[slot_tail];
  assign install_open = install && !flush && (open_count < (WINDOW_BITS+1)'(WINDOWS));
  assign open_tail    = open_head + open_count[WINDOW_BITS-1:0];

  // Completion held per window and layer
  // A layer shows completion only while its matcher holds the word after
  // the window, and readout reads on port B replace that word. Once seen,
  // completion stays until the window closes, since hits arrive in order.
  logic [LAYER_COUNT-1:0][WINDOWS-1:0] complete_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      complete_held <= '0;
    end else begin
      for (int layer = 0; layer < LAYER_COUNT; layer++) begin
        for (int window = 0; window < WINDOWS; window++) begin
          if (flush || !window_open[window]) begin
            complete_held[layer][window] <= 1'b0;
          end else if (window_complete[layer][window]) begin
            complete_held[layer][window] <= 1'b1;
          end
        end
      end
    end
  end

  for (genvar layer = 0; layer < LAYER_COUNT; layer++) begin : g_complete
    assign head_complete[layer] = window_complete[layer][open_head] || complete_held[layer][open_head];
  end

  assign close      = !flush && window_open[open_head] && (&head_complete);
  assign close_slot = open_slot[open_head];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_head   <= '0;
      open_count  <= '0;
      window_open <= '0;
    end else if (flush) begin
      open_head   <= '0;
      open_count  <= '0;
      window_open <= '0;
    end else begin
      open_head  <= open_head + {{(WINDOW_BITS-1){1'b0}}, close};
      open_count <= open_count + {{WINDOW_BITS{1'b0}}, install_open}
                               - {{WINDOW_BITS{1'b0}}, close};
      for (int window = 0; window < WINDOWS; window++) begin
        if (install_open && (open_tail == WINDOW_BITS'(window))) begin
          window_open[window] <= 1'b1;
        end else if (close && (open_head == WINDOW_BITS'(window))) begin
          window_open[window] <= 1'b0;
        end
      end
    end
  end

  for (genvar window = 0; window < WINDOWS; window++) begin : g_open
    logic                 open_clk;
    logic [SLOT_BITS-1:0] slot;
    logic [11:0]          start;
    logic [11:0]          finish;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (install_open && (open_tail == WINDOW_BITS'(window))),
      .scan_en   (scan_en),
      .gated_clk (open_clk)
    );

    always_ff @(posedge open_clk or negedge rst_n) begin
      if (!rst_n) begin
        slot   <= '0;
        start  <= '0;
        finish <= '0;
      end else begin
        slot   <= slot_tail;
        start  <= trigger_t;
        finish <= trigger_t + {7'd0, window_length} - 12'd1;
      end
    end

    assign open_slot[window]    = slot;
    assign window_start[window] = start;
    assign window_end[window]   = finish;
  end

  // ==========================================================================
  // Hits dropped on a full buffer
  // ==========================================================================

  // Each layer keeps the span from its earliest to its latest dropped hit,
  // trimmed to the oldest window that can still close. A window that
  // overlaps the span when it closes is cut.
  logic [11:0]            oldest_start;
  logic [LAYER_COUNT-1:0] drop_in_head;

  assign oldest_start = window_open[open_head] ? window_start[open_head] : time_trig_t;

  for (genvar layer = 0; layer < LAYER_COUNT; layer++) begin : g_drop
    logic        span_valid;
    logic [11:0] span_first;
    logic [11:0] span_last;
    logic        span_old;
    logic        first_old;

    assign span_old  = time_before(span_last, oldest_start);
    assign first_old = time_before(span_first, oldest_start);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        span_valid <= 1'b0;
        span_first <= '0;
        span_last  <= '0;
      end else if (flush) begin
        span_valid <= 1'b0;
      end else if (drop[layer]) begin
        span_valid <= 1'b1;
        span_last  <= drop_t[layer];
        if (!span_valid || span_old) begin
          span_first <= drop_t[layer];
        end else if (first_old) begin
          span_first <= oldest_start;
        end
      end else if (span_valid) begin
        if (span_old) begin
          span_valid <= 1'b0;
        end else if (first_old) begin
          span_first <= oldest_start;
        end
      end
    end

    assign drop_in_head[layer] = span_valid
                              && !time_before(window_end[open_head], span_first)
                              && !time_before(span_last, window_start[open_head]);
  end

  // ==========================================================================
  // Slot state
  // ==========================================================================

  assign head_ready = slot_used[slot_head] && slot_closed[slot_head];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_head      <= '0;
      slot_tail      <= '0;
      slot_used      <= '0;
      slot_closed    <= '0;
      slot_truncated <= '0;
      slot_cut       <= '0;
    end else begin
      slot_head <= slot_head + {{(SLOT_BITS-1){1'b0}}, head_free};
      slot_tail <= slot_tail + {{(SLOT_BITS-1){1'b0}}, install};
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (install && (slot_tail == SLOT_BITS'(slot))) begin
          slot_used[slot]      <= 1'b1;
          slot_closed[slot]    <= !install_open;
          slot_truncated[slot] <= !install_open;
          slot_cut[slot]       <= 1'b0;
        end else begin
          if (head_free && (slot_head == SLOT_BITS'(slot))) begin
            slot_used[slot] <= 1'b0;
          end
          if (flush && slot_used[slot] && !slot_closed[slot]) begin
            slot_closed[slot]    <= 1'b1;
            slot_truncated[slot] <= 1'b1;
          end else if (close && (close_slot == SLOT_BITS'(slot))) begin
            slot_closed[slot] <= 1'b1;
          end
          if ((|lag_discard) && slot_used[slot] && !slot_closed[slot]) begin
            slot_cut[slot] <= 1'b1;
          end
          if (close && (close_slot == SLOT_BITS'(slot)) && (|drop_in_head)) begin
            slot_cut[slot] <= 1'b1;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Slot contents
  // ==========================================================================

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic                   trigger_clk;
    logic [LAYER_COUNT-1:0] record;
    logic [11:0]            stored_t;
    logic [11:0]            stored_bx;

    clock_gate u_trigger_gate (
      .clk       (clk),
      .enable    (install && (slot_tail == SLOT_BITS'(slot))),
      .scan_en   (scan_en),
      .gated_clk (trigger_clk)
    );

    always_ff @(posedge trigger_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored_t  <= '0;
        stored_bx <= '0;
      end else begin
        stored_t  <= trigger_t;
        stored_bx <= trigger_bx;
      end
    end

    assign slot_trigger_t[slot]  = stored_t;
    assign slot_trigger_bx[slot] = stored_bx;

    for (genvar layer = 0; layer < LAYER_COUNT; layer++) begin : g_layer
      logic                 first_clk;
      logic                 last_clk;
      logic [WINDOWS-1:0]   hit_here;
      logic [ADDR_BITS-1:0] first_addr;
      logic [ADDR_BITS-1:0] last_addr;

      for (genvar window = 0; window < WINDOWS; window++) begin : g_window
        assign hit_here[window] = window_match[layer][window]
                               && (open_slot[window] == SLOT_BITS'(slot));
      end

      assign record[layer] = |hit_here;

      clock_gate u_first_gate (
        .clk       (clk),
        .enable    (record[layer] && !slot_has[slot][layer]),
        .scan_en   (scan_en),
        .gated_clk (first_clk)
      );

      always_ff @(posedge first_clk or negedge rst_n) begin
        if (!rst_n) begin
          first_addr <= '0;
        end else begin
          first_addr <= read_pointer[layer];
        end
      end

      assign slot_first[slot][layer] = first_addr;

      clock_gate u_last_gate (
        .clk       (clk),
        .enable    (record[layer]),
        .scan_en   (scan_en),
        .gated_clk (last_clk)
      );

      always_ff @(posedge last_clk or negedge rst_n) begin
        if (!rst_n) begin
          last_addr <= '0;
        end else begin
          last_addr <= read_pointer[layer];
        end
      end

      assign slot_last[slot][layer] = last_addr;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          slot_has[slot][layer] <= 1'b0;
        end else if (install && (slot_tail == SLOT_BITS'(slot))) begin
          slot_has[slot][layer] <= 1'b0;
        end else if (record[layer]) begin
          slot_has[slot][layer] <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Head slot for the readout
  // ==========================================================================

  assign head_trigger_t  = slot_trigger_t[slot_head];
  assign head_trigger_bx = slot_trigger_bx[slot_head];
  assign head_truncated  = slot_truncated[slot_head];
  assign head_cut        = slot_cut[slot_head];
  assign head_has_hits   = slot_has[slot_head];
  assign head_first      = slot_first[slot_head];
  assign head_last       = slot_last[slot_head];

  // ==========================================================================
  // Discard pointers
  // ==========================================================================

  // The oldest slot with a hit in the layer, searched from the ring head
  for (genvar layer = 0; layer < LAYER_COUNT; layer++) begin : g_discard
    logic [SLOTS-1:0]     holding;
    logic [SLOTS-1:0]     rotated;
    logic                 found;
    logic [SLOT_BITS-1:0] oldest;

    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_holding
      assign holding[slot] = slot_used[slot] && slot_has[slot][layer];
    end

    assign rotated = SLOTS'({holding, holding} >> slot_head);

    always_comb begin
      found  = 1'b0;
      oldest = slot_head;
      for (int step = SLOTS - 1; step >= 0; step--) begin
        if (rotated[step]) begin
          found  = 1'b1;
          oldest = slot_head + SLOT_BITS'(step);
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        discard_pointer[layer] <= '0;
      end else if (found) begin
        discard_pointer[layer] <= slot_first[oldest][layer];
      end else begin
        discard_pointer[layer] <= read_pointer[layer];
      end
    end
  end

endmodule
