// ============================================================================
// hit_buffer.sv : circular hit buffer of one layer
// ============================================================================

module hit_buffer
  import sl_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 write_valid,
  input  logic [31:0]          write_word,
  input  logic [ADDR_BITS-1:0] discard_pointer,
  output logic [ADDR_BITS-1:0] write_pointer,
  output logic                 written,
  output logic                 overflow,
  input  logic                 match_read_en,
  input  logic [ADDR_BITS-1:0] match_read_addr,
  input  logic                 readout_read_en,
  input  logic [ADDR_BITS-1:0] readout_read_addr,
  output logic                 read_landing,
  output logic [31:0]          read_word
);

  logic [ADDR_BITS-1:0] fill;
  logic                 full;
  logic                 read_en;
  logic [ADDR_BITS-2:0] read_addr;
  logic [1:0]           unused_read_wrap;
  logic [31:0]          sram_read_data;
  logic                 read_clk;

  // ==========================================================================
  // Write side
  // ==========================================================================

  assign fill     = write_pointer - discard_pointer;
  assign full     = fill[ADDR_BITS-1] || (&fill[ADDR_BITS-2:0]);
  assign written  = write_valid && !full;
  assign overflow = write_valid && full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (written) begin
      write_pointer <= write_pointer + 1'b1;
    end
  end

  // ==========================================================================
  // Read side, readout first
  // ==========================================================================

  assign read_en          = readout_read_en || match_read_en;
  assign unused_read_wrap = {readout_read_addr[ADDR_BITS-1], match_read_addr[ADDR_BITS-1]};
  assign read_addr        = readout_read_en ? readout_read_addr[ADDR_BITS-2:0] : match_read_addr[ADDR_BITS-2:0];

  sram_2p_512x32 u_sram (
    .clk          (clk),
    .rst_n        (rst_n),
    .write_en     (written),
    .write_addr   (write_pointer[ADDR_BITS-2:0]),
    .write_data   (write_word),
    .read_en      (read_en),
    .read_addr    (read_addr),
    .read_checked (read_en),
    .read_data    (sram_read_data)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_landing <= 1'b0;
    end else begin
      read_landing <= read_en;
    end
  end

  // Read data register at the macro pins
  // It loads only when a read lands, so a word stays while the matcher waits.
  clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_landing),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word <= '0;
    end else begin
      read_word <= sram_read_data;
    end
  end

endmodule
