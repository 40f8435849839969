// ============================================================================
// crc16_word.sv : CRC-16 0x1021 step over one 32-bit word
// ============================================================================

module crc16_word (
  input  logic [15:0] crc_in,
  input  logic [31:0] data,
  output logic [15:0] crc_out
);

  logic [15:0] state;
  logic        feedback;

  // Most significant bit first
  always_comb begin
    state = crc_in;
    feedback = 1'b0;
    for (int bit_index = 31; bit_index >= 0; bit_index--) begin
      feedback = state[15] ^ data[bit_index];
      state = {state[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
    end
  end

  assign crc_out = state;

endmodule
