// ============================================================================
// bx_timer.sv : crossing counters and time-stream crossing
// ============================================================================

module bx_timer
  import conc_pkg::*;
(
  input  logic        bx_clk,
  input  logic        bx_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        fifo_bx_rst_n,
  input  logic        fifo_core_rst_n,
  input  logic        scan_en,

  // Settings, core_clk, quasi-static
  input  logic [10:0] latency,
  input  logic [11:0] orbit,

  // Commands of the crossing, bx_clk
  input  logic        trigger,
  input  logic        bcr,
  input  logic        ecr,
  input  logic        reserved,

  // Time entries, core_clk
  output logic        entry_valid,
  output logic [11:0] entry_t,
  output logic [11:0] entry_bx,
  output logic [11:0] entry_bx_prev,
  output logic        entry_trigger,
  output logic [11:0] entry_trig_t,
  output logic [11:0] entry_trig_bx,
  output logic        entry_ecr,
  output logic        entry_reserved
);

  localparam int ENTRY_BITS = 63;
  localparam int PREV_SPAN  = 8;

  logic [10:0]           latency_diff;
  logic [11:0]           orbit_diff;
  logic [10:0]           bx_latency;
  logic [11:0]           bx_orbit;
  logic [11:0]           orbit_last;
  logic [11:0]           time_count;
  logic [11:0]           live;
  logic [11:0]           live_step;
  logic [11:0]           prev;
  logic [11:0]           prev_step;
  logic [3:0]            prev_left;
  logic [11:0]           trig_count;
  logic [11:0]           trig_step;
  logic [11:0]           trig_time;
  logic                  bcr_pending;
  logic [11:0]           bcr_time;
  logic                  bcr_due;
  logic                  fresh;
  logic                  advance;
  logic                  push_ready;
  logic [ENTRY_BITS-1:0] push_word;
  logic                  pop_valid;
  logic [ENTRY_BITS-1:0] pop_word;

  // Settings into bx_clk
  // Crossed as the difference from the reset value, so that the cleared
  // synchronizer gives the defaults. Software changes them only with
  // triggers disabled and sends a BCR afterwards.
  assign latency_diff = latency ^ LATENCY_DEFAULT;
  assign orbit_diff   = orbit ^ ORBIT_DEFAULT;

  synchronizer #(.WIDTH(11)) u_latency_sync (
    .clk      (bx_clk),
    .rst_n    (bx_rst_n),
    .async_in (latency_diff),
    .sync_out (bx_latency)
  );

  synchronizer #(.WIDTH(12)) u_orbit_sync (
    .clk      (bx_clk),
    .rst_n    (bx_rst_n),
    .async_in (orbit_diff),
    .sync_out (bx_orbit)
  );

  // Counter steps, wrapping at the orbit
  assign orbit_last = (bx_orbit ^ ORBIT_DEFAULT) - 12'd1;
  assign live_step  = (live >= orbit_last) ? 12'd0 : live + 12'd1;
  assign prev_step  = (prev >= orbit_last) ? 12'd0 : prev + 12'd1;
  assign trig_step  = (trig_count >= orbit_last) ? 12'd0 : trig_count + 12'd1;
  assign trig_time  = time_count - {1'b0, bx_latency ^ LATENCY_DEFAULT};
  assign bcr_due    = bcr_pending && (trig_time == bcr_time);

  // Start after a bx reset
  // The counters wait at zero until the time FIFO leaves reset, so the
  // first entry after a bx reset carries time_t = 0 in every reset order.
  assign advance = !fresh || push_ready;

  always_ff @(posedge bx_clk or negedge bx_rst_n) begin
    if (!bx_rst_n) begin
      fresh <= 1'b1;
    end else if (push_ready) begin
      fresh <= 1'b0;
    end
  end

  // Live, internal and previous numbering
  always_ff @(posedge bx_clk or negedge bx_rst_n) begin
    if (!bx_rst_n) begin
      time_count <= '0;
      live       <= '0;
      prev       <= '0;
      prev_left  <= '0;
    end else if (advance) begin
      time_count <= time_count + 12'd1;
      if (bcr) begin
        live      <= '0;
        prev      <= live_step;
        prev_left <= 4'(PREV_SPAN);
      end else begin
        live <= live_step;
        if (prev_left != 4'd0) begin
          prev      <= prev_step;
          prev_left <= prev_left - 4'd1;
        end
      end
    end
  end

  // Trigger counter, one latency behind
  // A later BCR replaces the one still waiting.
  always_ff @(posedge bx_clk or negedge bx_rst_n) begin
    if (!bx_rst_n) begin
      trig_count  <= '0;
      bcr_pending <= 1'b0;
      bcr_time    <= '0;
    end else if (advance) begin
      if (bcr_due) begin
        trig_count <= '0;
      end else begin
        trig_count <= trig_step;
      end
      if (bcr) begin
        bcr_pending <= 1'b1;
        bcr_time    <= time_count;
      end else if (bcr_due) begin
        bcr_pending <= 1'b0;
      end
    end
  end

  // Time entry of the crossing
  assign push_word = {time_count,
                      live,
                      (prev_left != 4'd0) ? prev : live,
                      trigger,
                      trig_time,
                      trig_count,
                      ecr,
                      reserved};

  // The core side pops every entry at once, so this FIFO only fills in reset.
  async_fifo #(.WIDTH(ENTRY_BITS), .READ_SYNC_STAGES(3)) u_time_fifo (
    .write_clk   (bx_clk),
    .write_rst_n (fifo_bx_rst_n),
    .write_valid (1'b1),
    .write_ready (push_ready),
    .write_data  (push_word),
    .read_clk    (core_clk),
    .read_rst_n  (fifo_core_rst_n),
    .read_valid  (pop_valid),
    .read_pop    (1'b1),
    .read_data   (pop_word),
    .scan_en     (scan_en)
  );

  // Entry register, core_clk
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      entry_valid    <= 1'b0;
      entry_t        <= '0;
      entry_bx       <= '0;
      entry_bx_prev  <= '0;
      entry_trigger  <= 1'b0;
      entry_trig_t   <= '0;
      entry_trig_bx  <= '0;
      entry_ecr      <= 1'b0;
      entry_reserved <= 1'b0;
    end else begin
      entry_valid    <= pop_valid;
      entry_t        <= pop_word[62:51];
      entry_bx       <= pop_word[50:39];
      entry_bx_prev  <= pop_word[38:27];
      entry_trigger  <= pop_valid && pop_word[26];
      entry_trig_t   <= pop_word[25:14];
      entry_trig_bx  <= pop_word[13:2];
      entry_ecr      <= pop_valid && pop_word[1];
      entry_reserved <= pop_valid && pop_word[0];
    end
  end

endmodule
