// ============================================================================
// trigger_admission.sv : trigger admission and trigger FIFO
// ============================================================================

module trigger_admission
  import conc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        trigger_enable,

  // Time entries from the crossing
  input  logic        entry_valid,
  input  logic [11:0] entry_t,
  input  logic [11:0] entry_bx,
  input  logic [11:0] entry_bx_prev,
  input  logic        entry_trigger,
  input  logic [11:0] entry_trig_t,
  input  logic [11:0] entry_trig_bx,
  input  logic        entry_ecr,
  input  logic        entry_reserved,

  // Admitted time stream
  output logic        time_valid,
  output logic [11:0] time_t,
  output logic [11:0] time_bx,
  output logic [11:0] time_bx_prev,
  output logic        time_trigger,
  output logic [11:0] time_trig_t,
  output logic [11:0] time_trig_bx,

  // Triggers for the event builder
  output logic        trigger_valid,
  input  logic        trigger_pop,
  output logic [10:0] trigger_number,
  output logic [11:0] trigger_bx,
  output logic [3:0]  trigger_withheld,
  input  logic        event_done,

  // Counter events
  output logic        count_admitted,
  output logic        count_withheld,
  output logic        count_reserved
);

  logic [3:0]  outstanding;
  logic        admit;
  logic        refuse;
  logic [10:0] event_number;
  logic [3:0]  withheld;
  logic [26:0] trigger_word;

  // Admission
  // Eight slots per partition, so at most eight triggers may be between
  // admission and their event trailer.
  assign admit  = entry_trigger && trigger_enable && (outstanding < 4'(SLOT_COUNT));
  assign refuse = entry_trigger && !admit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else if (admit && !event_done) begin
      outstanding <= outstanding + 4'd1;
    end else if (!admit && event_done && (outstanding != 4'd0)) begin
      outstanding <= outstanding - 4'd1;
    end
  end

  // Event number and withheld count
  // An ECR acts after a trigger of its own frame, as a BCR does.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_number <= '0;
      withheld     <= '0;
    end else begin
      if (entry_ecr) begin
        event_number <= '0;
      end else if (admit) begin
        event_number <= event_number + 11'd1;
      end
      if (admit) begin
        withheld <= '0;
      end else if (refuse && (withheld != 4'hF)) begin
        withheld <= withheld + 4'd1;
      end
    end
  end

  // Trigger FIFO
  // Admission bounds the entries at eight, so a push never meets a full FIFO.
  sync_fifo #(.WIDTH(27), .DEPTH(8)) u_trigger_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (admit),
    .push_data ({event_number, entry_trig_bx, withheld}),
    .pop       (trigger_pop),
    .valid     (trigger_valid),
    .head      (trigger_word)
  );

  assign trigger_number   = trigger_word[26:16];
  assign trigger_bx       = trigger_word[15:4];
  assign trigger_withheld = trigger_word[3:0];

  // Time stream register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_valid     <= 1'b0;
      time_t         <= '0;
      time_bx        <= '0;
      time_bx_prev   <= '0;
      time_trigger   <= 1'b0;
      time_trig_t    <= '0;
      time_trig_bx   <= '0;
      count_admitted <= 1'b0;
      count_withheld <= 1'b0;
      count_reserved <= 1'b0;
    end else begin
      time_valid     <= entry_valid;
      time_t         <= entry_t;
      time_bx        <= entry_bx;
      time_bx_prev   <= entry_bx_prev;
      time_trigger   <= admit;
      time_trig_t    <= entry_trig_t;
      time_trig_bx   <= entry_trig_bx;
      count_admitted <= admit;
      count_withheld <= refuse;
      count_reserved <= entry_reserved;
    end
  end

endmodule
