// ============================================================================
// reset_synchronizer.sv : reset with asynchronous assert, synchronous release
// ============================================================================

module reset_synchronizer (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Bypass in test mode
  // Every qualified flop has a reset pin, so a 0 shifted into stage2 would
  // clear the domain in mid-shift. The raw pin drives the reset instead.
  assign rst_out_n = test_mode ? rst_in_n : stage2;

endmodule
