// ============================================================================
// pair_buffer.sv : matched hits of one layer for the mean-timer
// ============================================================================

module pair_buffer
  import sl_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      scan_en,
  input  logic                                      load,
  input  logic [PAIR_INDEX_BITS-1:0]                load_index,
  input  logic [4:0]                                load_tube,
  input  logic [9:0]                                load_time,
  input  logic                                      load_paired,
  output logic [conc_pkg::PAIR_DEPTH-1:0][4:0]      entry_tube,
  output logic [conc_pkg::PAIR_DEPTH-1:0][9:0]      entry_time,
  output logic [conc_pkg::PAIR_DEPTH-1:0]           entry_paired
);

  for (genvar entry = 0; entry < conc_pkg::PAIR_DEPTH; entry++) begin : g_entry
    logic       entry_clk;
    logic [4:0] tube;
    logic [9:0] drift;
    logic       paired;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (load && (load_index == PAIR_INDEX_BITS'(entry))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        tube   <= '0;
        drift  <= '0;
        paired <= 1'b0;
      end else begin
        tube   <= load_tube;
        drift  <= load_time;
        paired <= load_paired;
      end
    end

    assign entry_tube[entry]   = tube;
    assign entry_time[entry]   = drift;
    assign entry_paired[entry] = paired;
  end

endmodule
