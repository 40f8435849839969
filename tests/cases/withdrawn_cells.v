// ============================================================================
// withdrawn_cells.v : netlist with one withdrawn buffer and one latch
// ============================================================================

module withdrawn_cells (
  input  wire clk,
  input  wire data_in,
  output wire data_out
);

  wire buffered;

  sg13g2_buf_1 u_buffer (
    .A (data_in),
    .X (buffered)
  );

  sg13g2_dlhq_1 u_latch (
    .D    (buffered),
    .GATE (clk),
    .Q    (data_out)
  );

endmodule
