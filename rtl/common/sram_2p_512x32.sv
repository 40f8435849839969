// ============================================================================
// sram_2p_512x32.sv : two-port 512x32 SRAM wrapper
// ============================================================================

module sram_2p_512x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write_en,
  input  logic [8:0]  write_addr,
  input  logic [31:0] write_data,
  input  logic        read_en,
  input  logic [8:0]  read_addr,
  input  logic        read_checked,
  output logic [31:0] read_data
);

  logic [31:0] unused_a_dout;

  // Same-address rule
  // A read marked as checked is one whose word the reader will use, so it
  // must never meet a write to its address: the macro returns the old word.
  always_ff @(posedge clk) begin
    if (rst_n && write_en && read_en && read_checked) begin
      assert (write_addr != read_addr)
        else $error("sram_2p_512x32: checked read meets a write at address %0d", read_addr);
    end
  end

  // DLY pins tied high as the macro datasheet requires
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (write_en),
    .A_WEN       (write_en),
    .A_REN       (1'b0),
    .A_ADDR      (write_addr),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (unused_a_dout),
    .A_BM        (32'hFFFF_FFFF),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (read_en),
    .B_WEN       (1'b0),
    .B_REN       (read_en),
    .B_ADDR      (read_addr),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (read_data),
    .B_BM        (32'd0),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

endmodule
