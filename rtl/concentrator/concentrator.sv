// ============================================================================
// concentrator.sv : chamber concentrator top level
// ============================================================================

module concentrator (
  input  logic        core_clk,
  input  logic        bx_clk,
  input  logic        core_rst_n,
  input  logic        bx_rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [4:0]  scan_in,
  output logic [4:0]  scan_out,

  // Superlayer 0 hit ports
  input  logic [31:0] tdc_s0_l0_data,
  input  logic        tdc_s0_l0_valid,
  output logic        tdc_s0_l0_ready,
  input  logic [31:0] tdc_s0_l1_data,
  input  logic        tdc_s0_l1_valid,
  output logic        tdc_s0_l1_ready,
  input  logic [31:0] tdc_s0_l2_data,
  input  logic        tdc_s0_l2_valid,
  output logic        tdc_s0_l2_ready,
  input  logic [31:0] tdc_s0_l3_data,
  input  logic        tdc_s0_l3_valid,
  output logic        tdc_s0_l3_ready,

  // Superlayer 1 hit ports
  input  logic [31:0] tdc_s1_l0_data,
  input  logic        tdc_s1_l0_valid,
  output logic        tdc_s1_l0_ready,
  input  logic [31:0] tdc_s1_l1_data,
  input  logic        tdc_s1_l1_valid,
  output logic        tdc_s1_l1_ready,
  input  logic [31:0] tdc_s1_l2_data,
  input  logic        tdc_s1_l2_valid,
  output logic        tdc_s1_l2_ready,
  input  logic [31:0] tdc_s1_l3_data,
  input  logic        tdc_s1_l3_valid,
  output logic        tdc_s1_l3_ready,

  // Superlayer 2 hit ports
  input  logic [31:0] tdc_s2_l0_data,
  input  logic        tdc_s2_l0_valid,
  output logic        tdc_s2_l0_ready,
  input  logic [31:0] tdc_s2_l1_data,
  input  logic        tdc_s2_l1_valid,
  output logic        tdc_s2_l1_ready,
  input  logic [31:0] tdc_s2_l2_data,
  input  logic        tdc_s2_l2_valid,
  output logic        tdc_s2_l2_ready,
  input  logic [31:0] tdc_s2_l3_data,
  input  logic        tdc_s2_l3_valid,
  output logic        tdc_s2_l3_ready,

  // Superlayer 3 hit ports
  input  logic [31:0] tdc_s3_l0_data,
  input  logic        tdc_s3_l0_valid,
  output logic        tdc_s3_l0_ready,
  input  logic [31:0] tdc_s3_l1_data,
  input  logic        tdc_s3_l1_valid,
  output logic        tdc_s3_l1_ready,
  input  logic [31:0] tdc_s3_l2_data,
  input  logic        tdc_s3_l2_valid,
  output logic        tdc_s3_l2_ready,
  input  logic [31:0] tdc_s3_l3_data,
  input  logic        tdc_s3_l3_valid,
  output logic        tdc_s3_l3_ready,

  // Downlink and uplink
  input  logic [15:0] dl_frame,
  output logic [31:0] ul_data,
  output logic        ul_valid,
  input  logic        ul_ready
);

  logic              core_reset_n;
  logic              bx_reset_n;
  logic              both_rst_n;
  logic              fifo_core_rst_n;
  logic              fifo_bx_rst_n;
  logic              fifo_read_live;
  logic              fifo_read_rst_n;

  logic              dl_trigger;
  logic              dl_bcr;
  logic              dl_ecr;
  logic              dl_reserved;
  logic              request_valid;
  logic              request_pop;
  logic              request_write;
  logic [2:0]        request_target;
  logic [7:0]        request_addr;
  logic [15:0]       request_data;

  logic [10:0]       latency;
  logic [11:0]       orbit;
  logic              trigger_enable;

  logic              entry_valid;
  logic [11:0]       entry_t;
  logic [11:0]       entry_bx;
  logic [11:0]       entry_bx_prev;
  logic              entry_trigger;
  logic [11:0]       entry_trig_t;
  logic [11:0]       entry_trig_bx;
  logic              entry_ecr;
  logic              entry_reserved;

  logic              time_valid;
  logic [11:0]       time_t;
  logic [11:0]       time_bx;
  logic [11:0]       time_bx_prev;
  logic              time_trigger;
  logic [11:0]       time_trig_t;
  logic [11:0]       time_trig_bx;

  logic              trigger_valid;
  logic              trigger_pop;
  logic [10:0]       trigger_number;
  logic [11:0]       trigger_bx;
  logic [3:0]        trigger_withheld;
  logic              count_admitted;
  logic              count_withheld;
  logic              count_reserved;
  logic              event_done;
  logic              event_truncated;

  logic [3:0]        sl_time_valid;
  logic [3:0][11:0]  sl_time_t;
  logic [3:0][11:0]  sl_time_bx;
  logic [3:0][11:0]  sl_time_bx_prev;
  logic [3:0]        sl_time_trigger;
  logic [3:0][11:0]  sl_time_trig_t;
  logic [3:0][11:0]  sl_time_trig_bx;
  logic [3:0]        sl_cfg_valid;
  logic [3:0]        sl_cfg_write;
  logic [3:0][7:0]   sl_cfg_addr;
  logic [3:0][15:0]  sl_cfg_wdata;
  logic [3:0]        sl_cfg_rvalid;
  logic [3:0][15:0]  sl_cfg_rdata;
  logic [3:0]        sl_evt_valid;
  logic [3:0][31:0]  sl_evt_data;
  logic [3:0]        sl_evt_last;
  logic [3:0]        sl_evt_credit;
  logic [3:0][4:0]   sl_scan_out;

  logic              buffer_write_en;
  logic [9:0]        buffer_write_addr;
  logic [31:0]       buffer_write_data;
  logic              buffer_commit_valid;
  logic [10:0]       buffer_commit_pointer;
  logic [10:0]       buffer_read_pointer;
  logic              event_word_valid;
  logic              event_word_pop;
  logic [31:0]       event_word;
  logic              readback_valid;
  logic              readback_pop;
  logic [31:0]       readback_word;

  // ==========================================================================
  // Resets
  // ==========================================================================

  reset_synchronizer u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  reset_synchronizer u_bx_reset (
    .clk       (bx_clk),
    .rst_in_n  (bx_rst_n),
    .test_mode (test_mode),
    .rst_out_n (bx_reset_n)
  );

  // Crossing FIFOs stay in reset while either domain is
  assign both_rst_n = core_rst_n & bx_rst_n;

  reset_synchronizer u_fifo_core_reset (
    .clk       (core_clk),
    .rst_in_n  (both_rst_n),
    .test_mode (test_mode),
    .rst_out_n (fifo_core_rst_n)
  );

  reset_synchronizer u_fifo_bx_reset (
    .clk       (bx_clk),
    .rst_in_n  (both_rst_n),
    .test_mode (test_mode),
    .rst_out_n (fifo_bx_rst_n)
  );

  // FIFO read sides enter reset on a core_clk edge
  // The core logic that takes their words runs on core_reset_n, so it must
  // never sample them while they clear. Their write pointers cross in three
  // stages, so a pointer cleared by the bx side reaches them no earlier.
  synchronizer #(.WIDTH(1)) u_fifo_read_sync (
    .clk      (core_clk),
    .rst_n    (core_reset_n),
    .async_in (fifo_core_rst_n),
    .sync_out (fifo_read_live)
  );

  assign fifo_read_rst_n = test_mode ? both_rst_n : fifo_read_live;

  // ==========================================================================
  // Downlink and time stream
  // ==========================================================================

  dl_decoder u_dl_decoder (
    .bx_clk          (bx_clk),
    .bx_rst_n        (bx_reset_n),
    .core_clk        (core_clk),
    .fifo_bx_rst_n   (fifo_bx_rst_n),
    .fifo_core_rst_n (fifo_read_rst_n),
    .scan_en         (scan_en),
    .dl_frame        (dl_frame),
    .trigger         (dl_trigger),
    .bcr             (dl_bcr),
    .ecr             (dl_ecr),
    .reserved        (dl_reserved),
    .request_valid   (request_valid),
    .request_pop     (request_pop),
    .request_write   (request_write),
    .request_target  (request_target),
    .request_addr    (request_addr),
    .request_data    (request_data)
  );

  bx_timer u_bx_timer (
    .bx_clk          (bx_clk),
    .bx_rst_n        (bx_reset_n),
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .fifo_bx_rst_n   (fifo_bx_rst_n),
    .fifo_core_rst_n (fifo_read_rst_n),
    .scan_en         (scan_en),
    .latency         (latency),
    .orbit           (orbit),
    .trigger         (dl_trigger),
    .bcr             (dl_bcr),
    .ecr             (dl_ecr),
    .reserved        (dl_reserved),
    .entry_valid     (entry_valid),
    .entry_t         (entry_t),
    .entry_bx        (entry_bx),
    .entry_bx_prev   (entry_bx_prev),
    .entry_trigger   (entry_trigger),
    .entry_trig_t    (entry_trig_t),
    .entry_trig_bx   (entry_trig_bx),
    .entry_ecr       (entry_ecr),
    .entry_reserved  (entry_reserved)
  );

  trigger_admission u_trigger_admission (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .trigger_enable   (trigger_enable),
    .entry_valid      (entry_valid),
    .entry_t          (entry_t),
    .entry_bx         (entry_bx),
    .entry_bx_prev    (entry_bx_prev),
    .entry_trigger    (entry_trigger),
    .entry_trig_t     (entry_trig_t),
    .entry_trig_bx    (entry_trig_bx),
    .entry_ecr        (entry_ecr),
    .entry_reserved   (entry_reserved),
    .time_valid       (time_valid),
    .time_t           (time_t),
    .time_bx          (time_bx),
    .time_bx_prev     (time_bx_prev),
    .time_trigger     (time_trigger),
    .time_trig_t      (time_trig_t),
    .time_trig_bx     (time_trig_bx),
    .trigger_valid    (trigger_valid),
    .trigger_pop      (trigger_pop),
    .trigger_number   (trigger_number),
    .trigger_bx       (trigger_bx),
    .trigger_withheld (trigger_withheld),
    .event_done       (event_done),
    .count_admitted   (count_admitted),
    .count_withheld   (count_withheld),
    .count_reserved   (count_reserved)
  );

  time_fanout u_time_fanout (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .time_valid      (time_valid),
    .time_t          (time_t),
    .time_bx         (time_bx),
    .time_bx_prev    (time_bx_prev),
    .time_trigger    (time_trigger),
    .time_trig_t     (time_trig_t),
    .time_trig_bx    (time_trig_bx),
    .sl_time_valid   (sl_time_valid),
    .sl_time_t       (sl_time_t),
    .sl_time_bx      (sl_time_bx),
    .sl_time_bx_prev (sl_time_bx_prev),
    .sl_time_trigger (sl_time_trigger),
    .sl_time_trig_t  (sl_time_trig_t),
    .sl_time_trig_bx (sl_time_trig_bx)
  );

  // ==========================================================================
  // Configuration
  // ==========================================================================

  cfg_master u_cfg_master (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .request_valid   (request_valid),
    .request_pop     (request_pop),
    .request_write   (request_write),
    .request_target  (request_target),
    .request_addr    (request_addr),
    .request_data    (request_data),
    .sl_cfg_valid    (sl_cfg_valid),
    .sl_cfg_write    (sl_cfg_write),
    .sl_cfg_addr     (sl_cfg_addr),
    .sl_cfg_wdata    (sl_cfg_wdata),
    .sl_cfg_rvalid   (sl_cfg_rvalid),
    .sl_cfg_rdata    (sl_cfg_rdata),
    .count_admitted  (count_admitted),
    .count_withheld  (count_withheld),
    .count_events    (event_done),
    .count_truncated (event_truncated),
    .count_reserved  (count_reserved),
    .latency         (latency),
    .orbit           (orbit),
    .trigger_enable  (trigger_enable),
    .readback_valid  (readback_valid),
    .readback_pop    (readback_pop),
    .readback_word   (readback_word)
  );

  // ==========================================================================
  // Event path
  // ==========================================================================

  event_builder u_event_builder (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .sl_evt_valid     (sl_evt_valid),
    .sl_evt_data      (sl_evt_data),
    .sl_evt_last      (sl_evt_last),
    .sl_evt_credit    (sl_evt_credit),
    .trigger_valid    (trigger_valid),
    .trigger_pop      (trigger_pop),
    .trigger_number   (trigger_number),
    .trigger_bx       (trigger_bx),
    .trigger_withheld (trigger_withheld),
    .read_pointer     (buffer_read_pointer),
    .write_en         (buffer_write_en),
    .write_addr       (buffer_write_addr),
    .write_data       (buffer_write_data),
    .commit_valid     (buffer_commit_valid),
    .commit_pointer   (buffer_commit_pointer),
    .event_done       (event_done),
    .event_truncated  (event_truncated)
  );

  event_buffer u_event_buffer (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .write_en       (buffer_write_en),
    .write_addr     (buffer_write_addr),
    .write_data     (buffer_write_data),
    .commit_valid   (buffer_commit_valid),
    .commit_pointer (buffer_commit_pointer),
    .read_pointer   (buffer_read_pointer),
    .word_valid     (event_word_valid),
    .word_pop       (event_word_pop),
    .word_data      (event_word)
  );

  ul_tx u_ul_tx (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .event_valid    (event_word_valid),
    .event_pop      (event_word_pop),
    .event_word     (event_word),
    .readback_valid (readback_valid),
    .readback_pop   (readback_pop),
    .readback_word  (readback_word),
    .ul_data        (ul_data),
    .ul_valid       (ul_valid),
    .ul_ready       (ul_ready)
  );

  // ==========================================================================
  // Superlayer partitions
  // ==========================================================================

  // Scan chains run through the partitions in order
  superlayer u_sl0 (
    .core_clk     (core_clk),
    .bx_clk       (bx_clk),
    .core_rst_n   (core_rst_n),
    .bx_rst_n     (bx_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (sl_scan_out[0]),
    .tdc_l0_data  (tdc_s0_l0_data),
    .tdc_l0_valid (tdc_s0_l0_valid),
    .tdc_l0_ready (tdc_s0_l0_ready),
    .tdc_l1_data  (tdc_s0_l1_data),
    .tdc_l1_valid (tdc_s0_l1_valid),
    .tdc_l1_ready (tdc_s0_l1_ready),
    .tdc_l2_data  (tdc_s0_l2_data),
    .tdc_l2_valid (tdc_s0_l2_valid),
    .tdc_l2_ready (tdc_s0_l2_ready),
    .tdc_l3_data  (tdc_s0_l3_data),
    .tdc_l3_valid (tdc_s0_l3_valid),
    .tdc_l3_ready (tdc_s0_l3_ready),
    .time_valid   (sl_time_valid[0]),
    .time_t       (sl_time_t[0]),
    .time_bx      (sl_time_bx[0]),
    .time_bx_prev (sl_time_bx_prev[0]),
    .time_trigger (sl_time_trigger[0]),
    .time_trig_t  (sl_time_trig_t[0]),
    .time_trig_bx (sl_time_trig_bx[0]),
    .cfg_valid    (sl_cfg_valid[0]),
    .cfg_write    (sl_cfg_write[0]),
    .cfg_addr     (sl_cfg_addr[0]),
    .cfg_wdata    (sl_cfg_wdata[0]),
    .cfg_rvalid   (sl_cfg_rvalid[0]),
    .cfg_rdata    (sl_cfg_rdata[0]),
    .evt_valid    (sl_evt_valid[0]),
    .evt_data     (sl_evt_data[0]),
    .evt_last     (sl_evt_last[0]),
    .evt_credit   (sl_evt_credit[0])
  );

  superlayer u_sl1 (
    .core_clk     (core_clk),
    .bx_clk       (bx_clk),
    .core_rst_n   (core_rst_n),
    .bx_rst_n     (bx_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (sl_scan_out[0]),
    .scan_out     (sl_scan_out[1]),
    .tdc_l0_data  (tdc_s1_l0_data),
    .tdc_l0_valid (tdc_s1_l0_valid),
    .tdc_l0_ready (tdc_s1_l0_ready),
    .tdc_l1_data  (tdc_s1_l1_data),
    .tdc_l1_valid (tdc_s1_l1_valid),
    .tdc_l1_ready (tdc_s1_l1_ready),
    .tdc_l2_data  (tdc_s1_l2_data),
    .tdc_l2_valid (tdc_s1_l2_valid),
    .tdc_l2_ready (tdc_s1_l2_ready),
    .tdc_l3_data  (tdc_s1_l3_data),
    .tdc_l3_valid (tdc_s1_l3_valid),
    .tdc_l3_ready (tdc_s1_l3_ready),
    .time_valid   (sl_time_valid[1]),
    .time_t       (sl_time_t[1]),
    .time_bx      (sl_time_bx[1]),
    .time_bx_prev (sl_time_bx_prev[1]),
    .time_trigger (sl_time_trigger[1]),
    .time_trig_t  (sl_time_trig_t[1]),
    .time_trig_bx (sl_time_trig_bx[1]),
    .cfg_valid    (sl_cfg_valid[1]),
    .cfg_write    (sl_cfg_write[1]),
    .cfg_addr     (sl_cfg_addr[1]),
    .cfg_wdata    (sl_cfg_wdata[1]),
    .cfg_rvalid   (sl_cfg_rvalid[1]),
    .cfg_rdata    (sl_cfg_rdata[1]),
    .evt_valid    (sl_evt_valid[1]),
    .evt_data     (sl_evt_data[1]),
    .evt_last     (sl_evt_last[1]),
    .evt_credit   (sl_evt_credit[1])
  );

  superlayer u_sl2 (
    .core_clk     (core_clk),
    .bx_clk       (bx_clk),
    .core_rst_n   (core_rst_n),
    .bx_rst_n     (bx_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (sl_scan_out[1]),
    .scan_out     (sl_scan_out[2]),
    .tdc_l0_data  (tdc_s2_l0_data),
    .tdc_l0_valid (tdc_s2_l0_valid),
    .tdc_l0_ready (tdc_s2_l0_ready),
    .tdc_l1_data  (tdc_s2_l1_data),
    .tdc_l1_valid (tdc_s2_l1_valid),
    .tdc_l1_ready (tdc_s2_l1_ready),
    .tdc_l2_data  (tdc_s2_l2_data),
    .tdc_l2_valid (tdc_s2_l2_valid),
    .tdc_l2_ready (tdc_s2_l2_ready),
    .tdc_l3_data  (tdc_s2_l3_data),
    .tdc_l3_valid (tdc_s2_l3_valid),
    .tdc_l3_ready (tdc_s2_l3_ready),
    .time_valid   (sl_time_valid[2]),
    .time_t       (sl_time_t[2]),
    .time_bx      (sl_time_bx[2]),
    .time_bx_prev (sl_time_bx_prev[2]),
    .time_trigger (sl_time_trigger[2]),
    .time_trig_t  (sl_time_trig_t[2]),
    .time_trig_bx (sl_time_trig_bx[2]),
    .cfg_valid    (sl_cfg_valid[2]),
    .cfg_write    (sl_cfg_write[2]),
    .cfg_addr     (sl_cfg_addr[2]),
    .cfg_wdata    (sl_cfg_wdata[2]),
    .cfg_rvalid   (sl_cfg_rvalid[2]),
    .cfg_rdata    (sl_cfg_rdata[2]),
    .evt_valid    (sl_evt_valid[2]),
    .evt_data     (sl_evt_data[2]),
    .evt_last     (sl_evt_last[2]),
    .evt_credit   (sl_evt_credit[2])
  );

  superlayer u_sl3 (
    .core_clk     (core_clk),
    .bx_clk       (bx_clk),
    .core_rst_n   (core_rst_n),
    .bx_rst_n     (bx_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (sl_scan_out[2]),
    .scan_out     (sl_scan_out[3]),
    .tdc_l0_data  (tdc_s3_l0_data),
    .tdc_l0_valid (tdc_s3_l0_valid),
    .tdc_l0_ready (tdc_s3_l0_ready),
    .tdc_l1_data  (tdc_s3_l1_data),
    .tdc_l1_valid (tdc_s3_l1_valid),
    .tdc_l1_ready (tdc_s3_l1_ready),
    .tdc_l2_data  (tdc_s3_l2_data),
    .tdc_l2_valid (tdc_s3_l2_valid),
    .tdc_l2_ready (tdc_s3_l2_ready),
    .tdc_l3_data  (tdc_s3_l3_data),
    .tdc_l3_valid (tdc_s3_l3_valid),
    .tdc_l3_ready (tdc_s3_l3_ready),
    .time_valid   (sl_time_valid[3]),
    .time_t       (sl_time_t[3]),
    .time_bx      (sl_time_bx[3]),
    .time_bx_prev (sl_time_bx_prev[3]),
    .time_trigger (sl_time_trigger[3]),
    .time_trig_t  (sl_time_trig_t[3]),
    .time_trig_bx (sl_time_trig_bx[3]),
    .cfg_valid    (sl_cfg_valid[3]),
    .cfg_write    (sl_cfg_write[3]),
    .cfg_addr     (sl_cfg_addr[3]),
    .cfg_wdata    (sl_cfg_wdata[3]),
    .cfg_rvalid   (sl_cfg_rvalid[3]),
    .cfg_rdata    (sl_cfg_rdata[3]),
    .evt_valid    (sl_evt_valid[3]),
    .evt_data     (sl_evt_data[3]),
    .evt_last     (sl_evt_last[3]),
    .evt_credit   (sl_evt_credit[3])
  );

  assign scan_out = sl_scan_out[3];

endmodule
