// ============================================================================
// evt_station.sv : readout word and credit register pair
// ============================================================================

module evt_station (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  input  logic        in_last,
  output logic        out_valid,
  output logic [31:0] out_data,
  output logic        out_last,
  input  logic        credit_in,
  output logic        credit_out
);

  // Readout word towards the builder
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data  <= '0;
      out_last  <= 1'b0;
    end else begin
      out_valid <= in_valid;
      out_data  <= in_data;
      out_last  <= in_last;
    end
  end

  // Credit towards the partition
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_out <= 1'b0;
    end else begin
      credit_out <= credit_in;
    end
  end

endmodule
