// ============================================================================
// scan_flops.v : flop mapping onto qualified scan flops
// ============================================================================

// Scan enable is tied low and scan data follows D, so the flop is a plain
// D flop until the chains are stitched. Flops without reset get RESET_B
// tied high by dfflegalize.
module $_DFF_PN0_ (input C, input D, input R, output Q);
  sg13g2_sdfrbpq_1 _TECHMAP_REPLACE_ (
    .CLK     (C),
    .D       (D),
    .RESET_B (R),
    .SCD     (D),
    .SCE     (1'b0),
    .Q       (Q)
  );
endmodule
