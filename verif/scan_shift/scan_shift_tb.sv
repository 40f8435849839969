// ============================================================================
// scan_shift_tb.sv : scan shift through every chain of a netlist
// ============================================================================

module scan_shift_tb;

  localparam int CHAINS = 5;
  localparam int GUARD  = 8;

  logic              core_clk   = 1'b0;
  logic              bx_clk     = 1'b0;
  logic              core_rst_n = 1'b0;
  logic              bx_rst_n   = 1'b0;
  logic              scan_en    = 1'b1;
  logic              test_mode  = 1'b1;
  logic [CHAINS-1:0] scan_in    = '0;
  logic [CHAINS-1:0] scan_out;

  int    length     [CHAINS];
  int    measured   [CHAINS];
  int    mismatches [CHAINS];
  string first_miss [CHAINS];
  int    cycles;
  int    failures;

  scan_shift_dut dut (
    .core_clk   (core_clk),
    .bx_clk     (bx_clk),
    .core_rst_n (core_rst_n),
    .bx_rst_n   (bx_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Both clocks at 40 ns in shift mode
  always #20 core_clk = ~core_clk;
  always #20 bx_clk   = ~bx_clk;

  // Zeros, ones, alternating bits, zeros, each one chain length plus a guard
  function automatic logic pattern(int chain, int step);
    int block;
    block = length[chain] + GUARD;
    case (step / block)
      0:       return 1'b0;
      1:       return 1'b1;
      2:       return step[0];
      default: return 1'b0;
    endcase
  endfunction

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "length of chain %0d not given", chain);
      end
      measured[chain]   = -1;
      mismatches[chain] = 0;
      cycles = max_cycles(cycles, 4 * (length[chain] + GUARD) + length[chain]);
    end

    // Reset of the specified length, then shift with resets released
    repeat (8) @(posedge bx_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    bx_rst_n   = 1'b1;
    repeat (4) @(posedge core_clk);
    scan_shift_monitor::armed = 1'b1;

    for (int step = 0; step <= cycles; step++) begin
      @(negedge core_clk);

      // Output after the edge step - 1
      if (step > 0) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          check(chain, step - 1);
        end
      end

      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern(chain, step);
      end
    end
    scan_shift_monitor::armed = 1'b0;

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("CHAIN %0d length %0d measured %0d mismatches %0d%s", chain, length[chain],
               measured[chain], mismatches[chain],
               mismatches[chain] == 0 ? "" : {" first ", first_miss[chain]});
      if (mismatches[chain] != 0 || measured[chain] != length[chain]) begin
        failures++;
      end
    end
    $display("SCAN_SHIFT %s %0d cycles", failures == 0 ? "DONE" : "FAIL", cycles);
    $finish;
  end

  function automatic int max_cycles(int a, int b);
    return a > b ? a : b;
  endfunction

  task automatic check(int chain, int edge_index);
    int source;
    int block;
    source = edge_index - length[chain] + 1;
    block  = length[chain] + GUARD;
    if (measured[chain] < 0 && edge_index >= block && scan_out[chain] === 1'b1) begin
      measured[chain] = edge_index - block + 1;
    end
    if (source < 0 || source >= 4 * block) begin
      return;
    end
    if (scan_out[chain] !== pattern(chain, source)) begin
      if (mismatches[chain] == 0) begin
        first_miss[chain] = $sformatf("at bit %0d", source);
      end
      mismatches[chain]++;
    end
  endtask

endmodule
