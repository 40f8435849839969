// ============================================================================
// ul_tx.sv : uplink sender for events and readback records
// ============================================================================

module ul_tx
  import conc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Sources
  input  logic        event_valid,
  output logic        event_pop,
  input  logic [31:0] event_word,
  input  logic        readback_valid,
  output logic        readback_pop,
  input  logic [31:0] readback_word,

  // Uplink pins
  output logic [31:0] ul_data,
  output logic        ul_valid,
  input  logic        ul_ready
);

  logic        in_event;
  logic        take_readback;
  logic        take_event;
  logic        next_valid;
  logic [31:0] next_word;
  logic        push;
  logic        skid_valid;
  logic [31:0] skid_word;
  logic        drain;

  // Source choice
  // A readback record waits for the trailer of an event that has started.
  assign take_readback = !in_event && readback_valid;
  assign take_event    = !take_readback && event_valid;
  assign next_valid    = take_readback || take_event;
  assign next_word     = take_readback ? readback_word : event_word;
  assign push          = next_valid && !skid_valid;
  assign readback_pop  = push && take_readback;
  assign event_pop     = push && take_event;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_event <= 1'b0;
    end else if (event_pop) begin
      in_event <= (event_word[31:27] != TYPE_EVENT_TRAILER);
    end
  end

  // Output register and skid
  // The ready pin only loads these registers. The sources see the
  // registered skid flag, so ul_ready reaches no deeper logic.
  assign drain = !ul_valid || ul_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ul_valid   <= 1'b0;
      ul_data    <= '0;
      skid_valid <= 1'b0;
      skid_word  <= '0;
    end else if (drain) begin
      if (skid_valid) begin
        ul_valid   <= 1'b1;
        ul_data    <= skid_word;
        skid_valid <= 1'b0;
      end else begin
        ul_valid <= push;
        ul_data  <= next_word;
      end
    end else if (push) begin
      skid_valid <= 1'b1;
      skid_word  <= next_word;
    end
  end

endmodule
