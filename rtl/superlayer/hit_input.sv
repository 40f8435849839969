// ============================================================================
// hit_input.sv : layer port, clock crossing and lateness check
// ============================================================================

module hit_input
  import sl_pkg::*;
(
  input  logic        bx_clk,
  input  logic        bx_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic [31:0] tdc_data,
  input  logic        tdc_valid,
  output logic        tdc_ready,
  input  logic        time_live,
  input  logic [11:0] time_measured,
  input  logic [11:0] time_bx_ahead,
  input  logic [12:0] time_bx_ahead_wrap,
  input  logic [11:0] time_bx_prev_ahead,
  input  logic [12:0] time_bx_prev_ahead_wrap,
  input  logic        layer_enable,
  input  logic [3:0]  reorder_count,
  output logic        hit_valid,
  output logic [31:0] hit_word,
  output logic        late_hit
);

  // ==========================================================================
  // Crossing-clock side
  // ==========================================================================

  logic        port_valid;
  logic [31:0] port_data;
  logic        hold_valid;
  logic        hold_valid_next;
  logic        hold_load;
  logic [31:0] hold_data;
  logic        ready;
  logic        accept;
  logic        fifo_write_valid;
  logic        fifo_write_ready;
  logic [31:0] fifo_write_data;
  logic        push;
  logic        port_clk;
  logic        hold_clk;

  assign accept           = tdc_valid && ready;
  assign tdc_ready        = ready;
  assign fifo_write_valid = hold_valid || port_valid;
  assign fifo_write_data  = hold_valid ? hold_data : port_data;
  assign push             = fifo_write_valid && fifo_write_ready;

  // Skid word
  // Ready comes from a register, so one word may still arrive after the FIFO
  // fills. It waits in the hold register, which is older than the port word.
  always_comb begin
    hold_load       = 1'b0;
    hold_valid_next = hold_valid;
    if (hold_valid) begin
      if (push) begin
        hold_load       = port_valid;
        hold_valid_next = port_valid;
      end
    end else if (port_valid && !push) begin
      hold_load       = 1'b1;
      hold_valid_next = 1'b1;
    end
  end

  always_ff @(posedge bx_clk or negedge bx_rst_n) begin
    if (!bx_rst_n) begin
      port_valid <= 1'b0;
      hold_valid <= 1'b0;
      ready      <= 1'b0;
    end else begin
      port_valid <= accept || (port_valid && hold_valid && !push);
      hold_valid <= hold_valid_next;
      ready      <= !hold_valid_next;
    end
  end

  clock_gate u_port_gate (
    .clk       (bx_clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  always_ff @(posedge port_clk or negedge bx_rst_n) begin
    if (!bx_rst_n) begin
      port_data <= '0;
    end else begin
      port_data <= tdc_data;
    end
  end

  clock_gate u_hold_gate (
    .clk       (bx_clk),
    .enable    (hold_load),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk or negedge bx_rst_n) begin
    if (!bx_rst_n) begin
      hold_data <= '0;
    end else begin
      hold_data <= port_data;
    end
  end

  // ==========================================================================
  // Crossing FIFO
  // ==========================================================================

  logic        fifo_read_valid;
  logic [31:0] fifo_read_data;
  logic        pop;

  // Words become visible on the core side eight cycles later than with the
  // top's three-stage crossing. The time entry of the hit's own crossing
  // takes 8 or 9 cycles to be applied, so it is always in place before the
  // hit is measured, and a hit just after a BCR is never measured in the
  // numbering before it.
  async_fifo #(.WIDTH(32), .READ_SYNC_STAGES(11)) u_fifo (
    .write_clk   (bx_clk),
    .write_rst_n (bx_rst_n),
    .write_valid (fifo_write_valid),
    .write_ready (fifo_write_ready),
    .write_data  (fifo_write_data),
    .read_clk    (core_clk),
    .read_rst_n  (core_rst_n),
    .read_valid  (fifo_read_valid),
    .read_pop    (pop),
    .read_data   (fifo_read_data),
    .scan_en     (scan_en)
  );

  // ==========================================================================
  // Lateness measurement
  // ==========================================================================

  logic [4:0]       in_flight;
  logic [11:0]      word_bx;
  logic [3:0][12:0] distance;
  logic [3:0]       in_range;
  logic             measure_clk;

  logic             stage1_valid;
  logic [4:0]       stage1_tube;
  logic [4:0]       stage1_fine;
  logic [9:0]       stage1_width;
  logic             stage1_tube_legal;
  logic [3:0]       stage1_in_range;
  logic [3:0][3:0]  stage1_distance;

  // Pop only with room for every word in flight
  assign in_flight = {1'b0, reorder_count} + {4'd0, stage1_valid} + {4'd0, hit_valid};
  assign pop       = fifo_read_valid && time_live && (in_flight < 5'(REORDER_DEPTH));

  // Lateness window
  // A hit and its time entry arrive by different paths, so a hit can be
  // measured up to one crossing before its own entry is applied. Distances
  // are taken from the held crossing plus EARLY_MAX to keep them positive,
  // and lateness from -EARLY_MAX to LATE_MAX is accepted.
  assign word_bx     = fifo_read_data[26:15];
  assign distance[0] = {1'b0, time_bx_ahead} - {1'b0, word_bx};
  assign distance[1] = time_bx_ahead_wrap - {1'b0, word_bx};
  assign distance[2] = {1'b0, time_bx_prev_ahead} - {1'b0, word_bx};
  assign distance[3] = time_bx_prev_ahead_wrap - {1'b0, word_bx};

  for (genvar index = 0; index < 4; index++) begin : g_range
    assign in_range[index] = (distance[index] <= 13'(EARLY_MAX + conc_pkg::LATE_MAX));
  end

  clock_gate u_measure_gate (
    .clk       (core_clk),
    .enable    (pop),
    .scan_en   (scan_en),
    .gated_clk (measure_clk)
  );

  always_ff @(posedge measure_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stage1_tube       <= '0;
      stage1_fine       <= '0;
      stage1_width      <= '0;
      stage1_tube_legal <= 1'b0;
      stage1_in_range   <= '0;
      for (int index = 0; index < 4; index++) begin
        stage1_distance[index] <= '0;
      end
    end else begin
      stage1_tube       <= fifo_read_data[31:27];
      stage1_fine       <= fifo_read_data[14:10];
      stage1_width      <= fifo_read_data[9:0];
      stage1_tube_legal <= (fifo_read_data[31:27] < 5'd24);
      stage1_in_range   <= in_range;
      for (int index = 0; index < 4; index++) begin
        stage1_distance[index] <= distance[index][3:0];
      end
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= pop;
    end
  end

  // ==========================================================================
  // Hit time
  // ==========================================================================

  logic        accepted;
  logic [3:0]  chosen;
  logic [11:0] hit_time;
  logic        hit_clk;

  // The new numbering is tried first
  always_comb begin
    if (stage1_in_range[0]) begin
      chosen = stage1_distance[0];
    end else if (stage1_in_range[1]) begin
      chosen = stage1_distance[1];
    end else if (stage1_in_range[2]) begin
      chosen = stage1_distance[2];
    end else begin
      chosen = stage1_distance[3];
    end
  end

  assign accepted = stage1_valid && layer_enable && stage1_tube_legal && (|stage1_in_range);
  assign late_hit = stage1_valid && layer_enable && !(stage1_tube_legal && (|stage1_in_range));
  assign hit_time = time_measured + 12'(EARLY_MAX) - {8'd0, chosen};

  clock_gate u_hit_gate (
    .clk       (core_clk),
    .enable    (accepted),
    .scan_en   (scan_en),
    .gated_clk (hit_clk)
  );

  always_ff @(posedge hit_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      hit_word <= '0;
    end else begin
      hit_word <= {stage1_tube, hit_time, stage1_fine, stage1_width};
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      hit_valid <= 1'b0;
    end else begin
      hit_valid <= accepted;
    end
  end

endmodule
