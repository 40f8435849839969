// ============================================================================
// scan_cells.sv : scan flop and clock gate models for shift simulation
// ============================================================================

package scan_shift_monitor;
  bit armed = 1'b0;
endpackage

// ----------------------------------------------------------------------------
// Reset watch
// ----------------------------------------------------------------------------

// Reports the first time a flop sees its reset while the shift is running,
// at a clock edge or at the reset edge itself.
module scan_reset_watch (
  input CLK,
  input RESET_B
);

  bit seen = 1'b0;

  always @(posedge CLK or negedge RESET_B) begin
    if (scan_shift_monitor::armed && !RESET_B && !seen) begin
      seen = 1'b1;
      $display("SCAN_RESET %m at %0t", $time);
    end
  end

endmodule

// ----------------------------------------------------------------------------
// Scan flops
// ----------------------------------------------------------------------------

// Q moves 100 ps after the clock edge. Behind a clock tree of zero-delay
// buffers this keeps every flop of a chain sampling the old value of its
// neighbour.
`define SCAN_FLOP_BODY                                    \
  always @(posedge CLK or negedge RESET_B) begin          \
    if (!RESET_B) begin                                   \
      Q <= #0.1 1'b0;                                     \
    end else begin                                        \
      Q <= #0.1 (SCE ? SCD : D);                          \
    end                                                   \
  end                                                     \
  scan_reset_watch u_watch (.CLK(CLK), .RESET_B(RESET_B));

module sg13g2_sdfrbpq_1 (input CLK, input D, input RESET_B, input SCD, input SCE, output reg Q);
  `SCAN_FLOP_BODY
endmodule

module sg13g2_sdfrbpq_2 (input CLK, input D, input RESET_B, input SCD, input SCE, output reg Q);
  `SCAN_FLOP_BODY
endmodule

module sg13g2_sdfrbp_1 (input CLK, input D, input RESET_B, input SCD, input SCE, output reg Q, output Q_N);
  `SCAN_FLOP_BODY
  assign Q_N = ~Q;
endmodule

module sg13g2_sdfrbp_2 (input CLK, input D, input RESET_B, input SCD, input SCE, output reg Q, output Q_N);
  `SCAN_FLOP_BODY
  assign Q_N = ~Q;
endmodule

`undef SCAN_FLOP_BODY

// ----------------------------------------------------------------------------
// Integrated clock gate
// ----------------------------------------------------------------------------

module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
