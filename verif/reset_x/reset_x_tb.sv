// ============================================================================
// reset_x_tb.sv : four-state check of the outputs after reset
// ============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  logic        core_clk = 1'b0;
  logic        bx_clk   = 1'b0;
  logic        core_rst_n;
  logic        bx_rst_n;
  logic [15:0] dl_frame;
  logic        ul_ready;
  logic [31:0] ul_data;
  logic        ul_valid;
  logic [4:0]  scan_out;
  logic [31:0] tdc_data  [16];
  logic        tdc_valid [16];
  logic        tdc_ready [16];
  integer      unknown_count;

  always #4.255 core_clk = ~core_clk;
  always #12.475 bx_clk = ~bx_clk;

  concentrator dut (
    .core_clk          (core_clk),
    .bx_clk            (bx_clk),
    .core_rst_n        (core_rst_n),
    .bx_rst_n          (bx_rst_n),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (5'd0),
    .scan_out          (scan_out),
    .tdc_s0_l0_data    (tdc_data[0]),  .tdc_s0_l0_valid (tdc_valid[0]),  .tdc_s0_l0_ready (tdc_ready[0]),
    .tdc_s0_l1_data    (tdc_data[1]),  .tdc_s0_l1_valid (tdc_valid[1]),  .tdc_s0_l1_ready (tdc_ready[1]),
    .tdc_s0_l2_data    (tdc_data[2]),  .tdc_s0_l2_valid (tdc_valid[2]),  .tdc_s0_l2_ready (tdc_ready[2]),
    .tdc_s0_l3_data    (tdc_data[3]),  .tdc_s0_l3_valid (tdc_valid[3]),  .tdc_s0_l3_ready (tdc_ready[3]),
    .tdc_s1_l0_data    (tdc_data[4]),  .tdc_s1_l0_valid (tdc_valid[4]),  .tdc_s1_l0_ready (tdc_ready[4]),
    .tdc_s1_l1_data    (tdc_data[5]),  .tdc_s1_l1_valid (tdc_valid[5]),  .tdc_s1_l1_ready (tdc_ready[5]),
    .tdc_s1_l2_data    (tdc_data[6]),  .tdc_s1_l2_valid (tdc_valid[6]),  .tdc_s1_l2_ready (tdc_ready[6]),
    .tdc_s1_l3_data    (tdc_data[7]),  .tdc_s1_l3_valid (tdc_valid[7]),  .tdc_s1_l3_ready (tdc_ready[7]),
    .tdc_s2_l0_data    (tdc_data[8]),  .tdc_s2_l0_valid (tdc_valid[8]),  .tdc_s2_l0_ready (tdc_ready[8]),
    .tdc_s2_l1_data    (tdc_data[9]),  .tdc_s2_l1_valid (tdc_valid[9]),  .tdc_s2_l1_ready (tdc_ready[9]),
    .tdc_s2_l2_data    (tdc_data[10]), .tdc_s2_l2_valid (tdc_valid[10]), .tdc_s2_l2_ready (tdc_ready[10]),
    .tdc_s2_l3_data    (tdc_data[11]), .tdc_s2_l3_valid (tdc_valid[11]), .tdc_s2_l3_ready (tdc_ready[11]),
    .tdc_s3_l0_data    (tdc_data[12]), .tdc_s3_l0_valid (tdc_valid[12]), .tdc_s3_l0_ready (tdc_ready[12]),
    .tdc_s3_l1_data    (tdc_data[13]), .tdc_s3_l1_valid (tdc_valid[13]), .tdc_s3_l1_ready (tdc_ready[13]),
    .tdc_s3_l2_data    (tdc_data[14]), .tdc_s3_l2_valid (tdc_valid[14]), .tdc_s3_l2_ready (tdc_ready[14]),
    .tdc_s3_l3_data    (tdc_data[15]), .tdc_s3_l3_valid (tdc_valid[15]), .tdc_s3_l3_ready (tdc_ready[15]),
    .dl_frame          (dl_frame),
    .ul_data           (ul_data),
    .ul_valid          (ul_valid),
    .ul_ready          (ul_ready)
  );

  // Outputs that must be known
  task automatic check_outputs(input string when);
    unknown_count = 0;
    if ($isunknown(ul_valid)) begin
      $display("UNKNOWN %s ul_valid", when);
      unknown_count = unknown_count + 1;
    end
    if ($isunknown(ul_data)) begin
      $display("UNKNOWN %s ul_data = %h", when, ul_data);
      unknown_count = unknown_count + 1;
    end
    if ($isunknown(scan_out)) begin
      $display("UNKNOWN %s scan_out = %b", when, scan_out);
      unknown_count = unknown_count + 1;
    end
    for (int port = 0; port < 16; port++) begin
      if ($isunknown(tdc_ready[port])) begin
        $display("UNKNOWN %s tdc_ready[%0d]", when, port);
        unknown_count = unknown_count + 1;
      end
    end
  endtask

  // Reset of the specified length, then idle traffic
  initial begin
    for (int port = 0; port < 16; port++) begin
      tdc_data[port]  = 32'd0;
      tdc_valid[port] = 1'b0;
    end
    dl_frame   = 16'd0;
    ul_ready   = 1'b1;
    core_rst_n = 1'b0;
    bx_rst_n   = 1'b0;

    repeat (8) @(posedge bx_clk);
    core_rst_n = 1'b1;
    bx_rst_n   = 1'b1;

    repeat (8) @(posedge bx_clk);
    check_outputs("after reset");
    if (unknown_count != 0) begin
      $display("RESET_X FAIL: %0d outputs unknown after reset", unknown_count);
      $finish;
    end

    repeat (200) @(posedge bx_clk);
    check_outputs("after 200 idle crossings");
    if (unknown_count != 0) begin
      $display("RESET_X FAIL: %0d outputs unknown after idle crossings", unknown_count);
      $finish;
    end

    $display("RESET_X PASS");
    $finish;
  end

endmodule
