// ============================================================================
// superlayer_tb.sv : self-checking testbench of the superlayer partition
// ============================================================================

`timescale 1ns/1ps

module superlayer_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real BX_PERIOD_NS    = 24.95;
  localparam real BX_PHASE_NS     = 3.1;
  localparam int  RESET_CROSSINGS = 8;
  localparam int  LATENCY         = 32;
  localparam int  ENTRY_DELAY     = 5;
  localparam int  ORBIT           = 3564;
  localparam int  CREDITS         = 16;
  localparam int  SLOTS           = 8;
  localparam int  PAIR_DEPTH      = 6;
  localparam int  CANDIDATE_MAX   = 16;
  localparam int  BUFFER_WORDS    = 511;
  localparam int  UNLIMITED       = 1 << 30;
  localparam int  DESIGN_LATENCY  = 501;
  localparam int  DESIGN_PERCENT  = 9;
  localparam int  DENSE_BURST     = 10;
  localparam int  BUILDER_BLOCKS  = 3;
  localparam int  BUILDER_CYCLES  = 9;
  localparam int  TRACK_PER_MILLE = 11;
  localparam int  CANDIDATE_STORE = 4;
  localparam int  STORE_CYCLES    = 10;
  localparam int  START_CYCLES    = 19;
  localparam int  START_MARGIN    = 4;
  localparam int  FREE_OWED       = 8;
  localparam int  LAG_LIMIT       = 1024;
  localparam int  LAG_LATENCY     = 1100;

  // Register map
  localparam logic [7:0] ADDR_WINDOW     = 8'h00;
  localparam logic [7:0] ADDR_T0         = 8'h01;
  localparam logic [7:0] ADDR_TMAX       = 8'h02;
  localparam logic [7:0] ADDR_TOLERANCE  = 8'h03;
  localparam logic [7:0] ADDR_ORBIT      = 8'h04;
  localparam logic [7:0] ADDR_LAYER_MASK = 8'h05;
  localparam logic [7:0] ADDR_LATE       = 8'h10;
  localparam logic [7:0] ADDR_OVERFLOW   = 8'h14;
  localparam logic [7:0] ADDR_LAG        = 8'h18;
  localparam logic [7:0] ADDR_CAND_LOSS  = 8'h1C;
  localparam logic [7:0] ADDR_TRUNCATED  = 8'h1D;
  localparam logic [7:0] ADDR_HITS       = 8'h20;

  // Hit kinds
  localparam int NORMAL    = 0;   // on time, must be written
  localparam int LATE      = 1;   // must be dropped and counted late
  localparam int UNCERTAIN = 2;   // written or counted late
  localparam int MASKED    = 3;   // dropped uncounted

  // ==========================================================================
  // Records
  // ==========================================================================

  typedef struct {
    logic [31:0] word;
    int          crossing;
    int          hit_time;
    int          kind;
    int          epoch;
  } hit_t;

  typedef struct {
    int start;
    int length;
    bit truncated;
    bit cut;
    bit dropped;
    int epoch;
    int t0;
    int tmax;
    int tolerance;
  } trigger_t;

  typedef struct {
    bit          write;
    logic [7:0]  address;
    logic [15:0] data;
    bit          check;
    logic [15:0] expected;
  } request_t;

  // ==========================================================================
  // Ports of the design
  // ==========================================================================

  logic        core_clk     = 1'b0;
  logic        bx_clk       = 1'b0;
  logic        core_rst_n   = 1'b1;
  logic        bx_rst_n     = 1'b1;
  logic        scan_en      = 1'b0;
  logic        test_mode    = 1'b0;
  logic [4:0]  scan_in      = 5'd0;
  wire  [4:0]  scan_out;
  logic [31:0] tdc_data  [4];
  logic        tdc_valid [4];
  wire         tdc_ready [4];
  logic        time_valid   = 1'b0;
  logic [11:0] time_t       = 12'd0;
  logic [11:0] time_bx      = 12'd0;
  logic [11:0] time_bx_prev = 12'd0;
  logic        time_trigger = 1'b0;
  logic [11:0] time_trig_t  = 12'd0;
  logic [11:0] time_trig_bx = 12'd0;
  logic        cfg_valid    = 1'b0;
  logic        cfg_write    = 1'b0;
  logic [7:0]  cfg_addr     = 8'd0;
  logic [15:0] cfg_wdata    = 16'd0;
  wire         cfg_rvalid;
  wire  [15:0] cfg_rdata;
  wire         evt_valid;
  wire  [31:0] evt_data;
  wire         evt_last;
  logic        evt_credit   = 1'b0;

  initial begin
    for (int layer = 0; layer < 4; layer++) begin
      tdc_data[layer]  = 32'd0;
      tdc_valid[layer] = 1'b0;
    end
  end

  superlayer dut (
    .core_clk     (core_clk),
    .bx_clk       (bx_clk),
    .core_rst_n   (core_rst_n),
    .bx_rst_n     (bx_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .tdc_l0_data  (tdc_data[0]),
    .tdc_l0_valid (tdc_valid[0]),
    .tdc_l0_ready (tdc_ready[0]),
    .tdc_l1_data  (tdc_data[1]),
    .tdc_l1_valid (tdc_valid[1]),
    .tdc_l1_ready (tdc_ready[1]),
    .tdc_l2_data  (tdc_data[2]),
    .tdc_l2_valid (tdc_valid[2]),
    .tdc_l2_ready (tdc_ready[2]),
    .tdc_l3_data  (tdc_data[3]),
    .tdc_l3_valid (tdc_valid[3]),
    .tdc_l3_ready (tdc_ready[3]),
    .time_valid   (time_valid),
    .time_t       (time_t),
    .time_bx      (time_bx),
    .time_bx_prev (time_bx_prev),
    .time_trigger (time_trigger),
    .time_trig_t  (time_trig_t),
    .time_trig_bx (time_trig_bx),
    .cfg_valid    (cfg_valid),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rvalid   (cfg_rvalid),
    .cfg_rdata    (cfg_rdata),
    .evt_valid    (evt_valid),
    .evt_data     (evt_data),
    .evt_last     (evt_last),
    .evt_credit   (evt_credit)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  string  test_name;
  int     seed;
  real    core_period_ns = 8.51;
  int     error_count    = 0;
  int     print_limit    = 40;
  bit     armed          = 1'b0;

  // Crossings and time stream
  int     live       = -1;
  longint core_cycle = 0;
  bit     time_on    = 1'b0;
  int     entry_next = 0;
  int     latency    = LATENCY;
  int     entry_queue [$];
  longint entry_due   [$];
  bit     trigger_plan     [int];
  bit     trigger_drop     [int];
  bit     trigger_truncate [int];
  bit     trigger_cut      [int];
  int     epoch = 0;
  int     trigger_count  = 0;
  int     withheld_count = 0;
  int     first_withheld = 0;

  // Register model
  int     reg_window    = 16;
  int     reg_mask      = 15;
  int     reg_t0        = 0;
  int     reg_tmax      = 500;
  int     reg_tolerance = 8;

  // Hit ports
  hit_t   port_queue [4][$];
  hit_t   presented  [4];
  bit     presenting [4];
  hit_t   taken      [4][$];
  int     transfers  [4];
  int     overflow_expected [4];
  int     lag_expected      [4];

  // Readout
  trigger_t    triggers [$];
  int          next_block         = 0;
  longint      release_due [$];
  bit          builder_model      = 1'b0;
  logic [32:0] block [$];
  int          blocks_checked     = 0;
  int          received           = 0;
  int          returned           = 0;
  int          owed               = 0;
  int          credit_cap         = UNLIMITED;
  int          credit_pace        = 1;
  int          credit_hold        = 0;
  int          cand_loss_expected = 0;
  int          truncated_expected = 0;
  bit          idle_data_check    = 1'b0;
  bit          verbose            = 1'b0;
  int          corrupt_candidate  = 0;

  // Candidates and credit stalls
  logic [31:0] predicted [$];
  int          predicted_heads    = 0;
  int          predicted_found    = 0;
  bit          predicted_loss     = 1'b0;
  bit          predicted_double [2];
  int          candidates_checked = 0;
  int          found_blocks [int];
  int          double_blocks [2]  = '{0, 0};
  bit          candidate_stall    = 1'b0;
  int          credit_limit       = CREDITS;
  int          credit_jitter      = 0;
  int          stall_cap          = UNLIMITED;
  int          stall_at           = 0;
  int          stall_found        = 0;
  int          store_waits        = 0;
  int          second_pass_waits  = 0;
  bit          sparse_ports       = 1'b0;

  // Block time
  longint      block_first        = 0;
  int          owed_peak          = 0;
  int          timed_blocks       = 0;

  // Start of a queued block
  int          predicted_loads    = 0;
  int          predicted_first    = 0;
  int          predicted_pairs    = 0;
  int          predicted_sets     = 0;
  longint      trailer_cycle      = 0;
  longint      queued_from        = 0;
  int          queued_blocks      = 0;
  int          queued_slack       = UNLIMITED;

  // Configuration
  request_t    cfg_queue [$];
  request_t    read_due  [longint];
  bit          rdata_known = 1'b0;
  logic [15:0] rdata_last  = 16'd0;
  logic [15:0] read_value  = 16'd0;

  initial begin
    for (int layer = 0; layer < 4; layer++) begin
      presenting[layer]        = 1'b0;
      transfers[layer]         = 0;
      overflow_expected[layer] = 0;
      lag_expected[layer]      = 0;
    end
  end

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void fail(string message);
    error_count++;
    if (error_count <= print_limit) begin
      $display("ERROR %0.1f ns crossing %0d: %s", $realtime, live, message);
    end
  endfunction

  // ==========================================================================
  // Clocks and watchdog
  // ==========================================================================

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "readout";
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
      foreach (test_name[index]) seed = seed * 31 + int'(test_name[index]);
    end
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 8.51;
    if (!$value$plusargs("errors=%d", print_limit)) print_limit = 40;
    if (!$value$plusargs("corrupt=%d", corrupt_candidate)) corrupt_candidate = 0;
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    $display("run %s seed %0d core period %0.3f ns", test_name, seed, core_period_ns);
    fork
      forever #(core_period_ns / 2.0) core_clk = ~core_clk;
      begin
        #(BX_PHASE_NS);
        forever #(BX_PERIOD_NS / 2.0) bx_clk = ~bx_clk;
      end
    join
  end

  initial begin
    #400_000;
    $display("ERROR watchdog expired at crossing %0d", live);
    $display("BENCH FAIL");
    $finish;
  end

  // ==========================================================================
  // Hit ports and time base (bx_clk)
  // ==========================================================================

  function automatic void take_word(int layer);
    hit_t hit;
    hit = presented[layer];
    presenting[layer] = 1'b0;
    transfers[layer]++;
    if (hit.kind == NORMAL && (live - hit.hit_time) > 4) begin
      hit.kind = UNCERTAIN;
    end
    hit.epoch = epoch;
    taken[layer].push_back(hit);
  endfunction

  always @(posedge bx_clk) begin
    for (int layer = 0; layer < 4; layer++) begin
      if (presenting[layer] && tdc_valid[layer] && tdc_ready[layer] === 1'b1) begin
        if (!core_rst_n || !bx_rst_n) fail($sformatf("layer %0d took a word in reset", layer));
        take_word(layer);
      end
    end

    if (bx_rst_n) live++;

    // Entry of crossing M leaves the top's FIFO two crossings later
    if (time_on && bx_rst_n && live >= 2) begin
      entry_queue.push_back(entry_next);
      entry_due.push_back(core_cycle + ENTRY_DELAY);
      entry_next++;
    end

    for (int layer = 0; layer < 4; layer++) begin
      if (!presenting[layer] && port_queue[layer].size() > 0
          && port_queue[layer][0].crossing <= live) begin
        presented[layer]  = port_queue[layer].pop_front();
        presenting[layer] = 1'b1;
        tdc_data[layer]  <= presented[layer].word;
        tdc_valid[layer] <= 1'b1;
      end else if (!presenting[layer]) begin
        tdc_valid[layer] <= 1'b0;
      end
    end
  end

  // Ready while a reset is asserted
  always @(negedge bx_clk) begin
    if (armed && (!core_rst_n || !bx_rst_n)) begin
      for (int layer = 0; layer < 4; layer++) begin
        if (tdc_ready[layer] !== 1'b0) fail($sformatf("tdc_l%0d_ready is %b in reset", layer, tdc_ready[layer]));
      end
    end
  end

  // ==========================================================================
  // Time stream, configuration and readout (core_clk)
  // ==========================================================================

  // Triggers whose events have not left the top's event builder
  function automatic int outstanding();
    int count;
    count = 0;
    for (int index = next_block; index < triggers.size(); index++) begin
      if (!triggers[index].dropped) count++;
    end
    while (release_due.size() > 0 && release_due[0] <= core_cycle) void'(release_due.pop_front());
    return count + release_due.size();
  endfunction

  function automatic void drive_entry(int entry);
    int start;
    time_valid   = 1'b1;
    time_t       = 12'(entry);
    time_bx      = 12'(entry % ORBIT);
    time_bx_prev = 12'(entry % ORBIT);
    start        = entry - latency;
    time_trig_t  = 12'(start);
    time_trig_bx = 12'((start + ORBIT) % ORBIT);
    time_trigger = 1'b0;
    if (trigger_plan.exists(entry)) trigger_count++;
    if (trigger_plan.exists(entry) && !trigger_drop[entry] && outstanding() >= SLOTS) begin
      $display("%0.1f ns: trigger %0d of entry %0d withheld, %0d blocks outstanding",
               $realtime, trigger_count, entry, outstanding());
      withheld_count++;
      if (first_withheld == 0) first_withheld = trigger_count;
      trigger_plan.delete(entry);
    end
    if (trigger_plan.exists(entry)) begin
      trigger_t record;
      time_trigger     = 1'b1;
      record.start     = start;
      record.length    = reg_window;
      record.truncated = trigger_truncate[entry];
      record.cut       = trigger_cut.exists(entry) && trigger_cut[entry];
      record.dropped   = trigger_drop[entry];
      record.epoch     = epoch;
      record.t0        = reg_t0;
      record.tmax      = reg_tmax;
      record.tolerance = reg_tolerance;
      triggers.push_back(record);
      trigger_plan.delete(entry);
    end
  endfunction

  function automatic void drive_request();
    request_t request;
    cfg_valid = 1'b0;
    cfg_write = 1'b0;
    if (cfg_queue.size() == 0 || !core_rst_n) return;
    request   = cfg_queue.pop_front();
    cfg_valid = 1'b1;
    cfg_write = request.write;
    cfg_addr  = request.address;
    cfg_wdata = request.data;
    if (request.write) begin
      if (request.address == ADDR_WINDOW)     reg_window = int'(request.data[4:0]);
      if (request.address == ADDR_LAYER_MASK) reg_mask   = int'(request.data[3:0]);
      if (request.address == ADDR_T0)         reg_t0        = int'(request.data[9:0]);
      if (request.address == ADDR_TMAX)       reg_tmax      = int'(request.data[9:0]);
      if (request.address == ADDR_TOLERANCE)  reg_tolerance = int'(request.data[5:0]);
    end else begin
      read_due[core_cycle + 2] = request;
    end
  endfunction

  function automatic void check_configuration();
    if (read_due.exists(core_cycle)) begin
      request_t request;
      request = read_due[core_cycle];
      read_due.delete(core_cycle);
      if (cfg_rvalid !== 1'b1) begin
        fail($sformatf("no cfg_rvalid two cycles after the read of 0x%02h", request.address));
      end else begin
        if (request.check && cfg_rdata !== request.expected) begin
          fail($sformatf("register 0x%02h reads 0x%04h, expected 0x%04h",
                         request.address, cfg_rdata, request.expected));
        end
        rdata_known = 1'b1;
        rdata_last  = cfg_rdata;
        read_value  = cfg_rdata;
      end
    end else begin
      if (cfg_rvalid !== 1'b0) fail($sformatf("cfg_rvalid is %b with no read two cycles before", cfg_rvalid));
      if (rdata_known && cfg_rdata !== rdata_last) begin
        fail($sformatf("cfg_rdata changed from 0x%04h to 0x%04h without a read", rdata_last, cfg_rdata));
      end
    end
  endfunction

  function automatic bit window_has(trigger_t record, hit_t hit);
    return hit.epoch == record.epoch && (hit.kind == NORMAL || hit.kind == UNCERTAIN)
        && hit.hit_time >= record.start && hit.hit_time < record.start + record.length;
  endfunction

  // Expected words of a block
  function automatic void predict_block(trigger_t record);
    hit_t        hits   [4][$];
    int          tubes  [4][$];
    int          drifts [4][$];
    logic [31:0] candidates [$];
    bit          depth_loss;
    int          drift;
    int          offset;
    int          sum;
    int          accepted;

    predicted.delete();
    predicted_found     = 0;
    predicted_loads     = 0;
    predicted_first     = 0;
    predicted_pairs     = 0;
    predicted_sets      = 0;
    predicted_double[0] = 1'b0;
    predicted_double[1] = 1'b0;
    depth_loss          = 1'b0;

    // Hits of each layer in crossing order
    for (int layer = 0; layer < 4; layer++) begin
      if (!record.truncated) begin
        for (int step = 0; step < record.length; step++) begin
          foreach (taken[layer][index]) begin
            if (window_has(record, taken[layer][index])
                && taken[layer][index].hit_time == record.start + step) begin
              if (taken[layer][index].kind == UNCERTAIN) begin
                fail("window holds a hit of uncertain fate; the run is wrong");
              end
              hits[layer].push_back(taken[layer][index]);
            end
          end
        end
      end
      if (hits[layer].size() > PAIR_DEPTH) depth_loss = 1'b1;
      predicted_loads += hits[layer].size() < PAIR_DEPTH ? hits[layer].size() : PAIR_DEPTH;
      if (layer == 1) predicted_first = predicted_loads;
    end

    // Pairing buffers: a drift time outside 0 to 1023 holds its entry but forms no triplet
    for (int layer = 0; layer < 4; layer++) begin
      foreach (hits[layer][index]) begin
        if (index >= PAIR_DEPTH) break;
        drift = 32 * (hits[layer][index].hit_time - record.start) + int'(hits[layer][index].word[14:10]) - record.t0;
        if (drift >= 0 && drift <= 1023) begin
          tubes[layer].push_back(int'(hits[layer][index].word[31:27]));
          drifts[layer].push_back(drift);
        end
      end
    end

    // Triplets: set 0 before set 1, then a, c and b in pairing order
    for (int set = 0; set < 2; set++) begin
      int pairs;
      pairs = 0;
      foreach (tubes[set][a]) begin
        foreach (tubes[set + 2][c]) begin
          if (tubes[set + 2][c] != tubes[set][a]) continue;
          pairs++;
          accepted = 0;
          foreach (tubes[set + 1][b]) begin
            offset = tubes[set + 1][b] - tubes[set][a];
            if (offset != set - 1 && offset != set) continue;
            sum = drifts[set][a] + 2 * drifts[set + 1][b] + drifts[set + 2][c] - 2 * record.tmax;
            if (sum < -record.tolerance || sum > record.tolerance) continue;
            accepted++;
            predicted_found++;
            candidates.push_back({5'd31, 1'(set), 5'(tubes[set][a]), offset != 0,
                                  10'(drifts[set][a]), 10'(drifts[set + 2][c])});
          end
          if (accepted > 1) predicted_double[set] = 1'b1;
        end
      end
      predicted_pairs += pairs;
      if (pairs > 0) predicted_sets++;
    end
    predicted_loss = depth_loss || predicted_found > CANDIDATE_MAX;

    // Words of the block
    for (int layer = 0; layer < 4; layer++) begin
      predicted.push_back({5'd25, 2'd0, 2'(layer), record.truncated, record.cut, predicted_loss, 10'd0,
                           10'(hits[layer].size())});
      foreach (hits[layer][index]) predicted.push_back(hits[layer][index].word);
    end
    predicted_heads = predicted.size();
    foreach (candidates[index]) begin
      if (index < CANDIDATE_MAX) predicted.push_back(candidates[index]);
    end
    predicted.push_back({5'd30, 4'd0, record.truncated, record.cut, predicted_loss, 12'd0,
                         8'(predicted.size() - predicted_heads)});
  endfunction

  function automatic int next_record();
    while (next_block < triggers.size() && triggers[next_block].dropped) next_block++;
    return next_block;
  endfunction

  function automatic void check_block();
    trigger_t record;
    int       sent;
    int       span;
    int       limit;

    if (next_record() >= triggers.size()) begin
      fail($sformatf("block of %0d words with no trigger", block.size()));
      block.delete();
      return;
    end
    record = triggers[next_block];
    next_block++;
    predict_block(record);
    if (predicted_loss) cand_loss_expected++;
    if (record.truncated) truncated_expected++;

    if (block.size() != predicted.size()) begin
      fail($sformatf("block of trigger %0d has %0d words, expected %0d",
                     record.start, block.size(), predicted.size()));
    end
    for (int index = 0; index < block.size() && index < predicted.size(); index++) begin
      if (block[index][31:0] !== predicted[index]) begin
        fail($sformatf("block of trigger %0d word %0d is 0x%08h, expected 0x%08h",
                       record.start, index, block[index][31:0], predicted[index]));
      end
      if (block[index][32] !== (index == predicted.size() - 1)) begin
        fail($sformatf("block of trigger %0d word %0d has evt_last %b",
                       record.start, index, block[index][32]));
      end
    end
    blocks_checked++;

    // A block with its candidates in the store, and a credit in hand for every word, may take at
    // most N + C + 10 cycles from its first layer header to its trailer
    if (predicted_found <= CANDIDATE_STORE && owed_peak <= FREE_OWED) begin
      span  = int'(core_cycle - block_first) + 1;
      limit = (predicted_heads - 4) + (predicted.size() - 1 - predicted_heads) + STORE_CYCLES;
      timed_blocks++;
      if (span > limit) begin
        fail($sformatf("block of trigger %0d took %0d cycles, at most %0d with %0d candidates in the store",
                       record.start, span, limit, predicted_found));
      end
    end
    owed_peak = owed;

    // Candidate statistics of the run
    sent = predicted.size() - 1 - predicted_heads;
    candidates_checked += sent;
    if (found_blocks.exists(predicted_found)) found_blocks[predicted_found]++;
    else                                      found_blocks[predicted_found] = 1;
    if (predicted_double[0]) double_blocks[0]++;
    if (predicted_double[1]) double_blocks[1]++;

    // The builder copies the blocks in partition order, so the bench takes this block as that of
    // u_sl0 and frees its slot after three more blocks of its size, the event trailer, the stations
    // and the admission path
    if (builder_model) release_due.push_back(core_cycle + BUILDER_BLOCKS * block.size() + BUILDER_CYCLES);
    if (verbose) $display("%0.1f ns: block of trigger %0d, %0d words, %0d candidates found",
                          $realtime, record.start, block.size(), predicted_found);
    block.delete();
    if (candidate_stall) choose_credit_mode();
  endfunction

  // A block whose window waits in the readout queue when the trailer before it leaves starts by the
  // readout's steps alone: block context 2, pairing loads M + 4, load drain 3, candidate count
  // A + P + 3 S + 6 and the 4 cycles of the read pipeline ahead of the first layer header. The
  // steps are estimates, so START_MARGIN cycles more are allowed.
  function automatic void check_start();
    trigger_t record;
    int       gap;
    int       limit;
    if (next_record() >= triggers.size()) return;
    record = triggers[next_block];
    predict_block(record);
    gap   = int'(core_cycle - trailer_cycle);
    limit = predicted_loads + predicted_first + predicted_pairs + 3 * predicted_sets
          + START_CYCLES + START_MARGIN;
    queued_blocks++;
    if (limit - gap < queued_slack) queued_slack = limit - gap;
    if (gap > limit) begin
      fail($sformatf("queued block of trigger %0d began %0d cycles after the trailer before it, at most %0d",
                     record.start, gap, limit));
    end
  endfunction

  // Credits of the next block: free, paced, or few in hand
  function automatic void choose_credit_mode();
    case ($urandom_range(0, 2))
      0: begin
        credit_limit = CREDITS;
        credit_pace  = 1;
      end
      1: begin
        credit_limit = CREDITS;
        credit_pace  = $urandom_range(2, 3);
      end
      default: begin
        credit_limit = $urandom_range(1, 4);
        credit_pace  = 1;
      end
    endcase
  endfunction

  // Return no credit past the block's last hit, so the first candidate finds none in hand
  function automatic void plan_stall();
    trigger_t record;
    stall_at = 0;
    if (next_record() >= triggers.size()) return;
    record = triggers[next_block];
    predict_block(record);
    if (predicted.size() - 1 == predicted_heads) return;
    stall_at    = predicted_heads;
    stall_found = predicted_found;
    stall_cap   = received + predicted_heads - CREDITS;
  endfunction

  function automatic void check_readout();
    logic [31:0] word;
    if ($isunknown(evt_valid)) begin
      fail("evt_valid is unknown");
      return;
    end
    if (!evt_valid) begin
      if (idle_data_check && evt_data !== 32'd0) fail($sformatf("evt_data is 0x%08h while evt_valid is 0", evt_data));
      return;
    end
    if (!core_rst_n) fail("evt_valid in reset");
    if (candidate_stall && block.size() == 0) plan_stall();
    received++;
    if (received > CREDITS + returned) begin
      fail($sformatf("word %0d sent with %0d credits returned", received, returned));
    end
    owed++;
    if (owed > owed_peak) owed_peak = owed;

    // Bench-side fault: +corrupt=N flips one drift-time bit of the Nth candidate received
    word = evt_data;
    if (corrupt_candidate > 0 && word[31:27] == 5'd31) begin
      corrupt_candidate--;
      if (corrupt_candidate == 0) word[10] = ~word[10];
    end
    block.push_back({evt_last, word});
    if (block.size() == 1) begin
      block_first = core_cycle;
      if (queued_from > 0 && trailer_cycle >= queued_from) check_start();
    end

    // Hold the credits while the candidates are due
    if (stall_at > 0 && block.size() == stall_at) begin
      if (owed == CREDITS && stall_found > 4) second_pass_waits++;
      if (owed == CREDITS && stall_found <= 4) store_waits++;
      stall_at    = 0;
      stall_cap   = UNLIMITED;
      credit_hold = $urandom_range(1, 60);
    end
    if (evt_last === 1'b1) begin
      trailer_cycle = core_cycle;
      check_block();
    end
  endfunction

  function automatic void return_credit();
    evt_credit = 1'b0;
    if (!core_rst_n || owed == 0 || returned >= credit_cap || returned >= stall_cap) return;
    if (CREDITS - owed >= credit_limit) return;
    if (credit_jitter > 0 && credit_hold == 0 && $urandom_range(1, 100) <= credit_jitter) begin
      credit_hold = $urandom_range(1, 24);
    end
    if (credit_hold > 0) begin
      credit_hold--;
      return;
    end
    if (credit_pace > 1 && $urandom_range(1, credit_pace) != 1) return;
    evt_credit = 1'b1;
    returned++;
    owed--;
  endfunction

  always @(negedge core_clk) begin
    core_cycle++;

    // The entry fields carry noise between entries, since only time_valid qualifies them
    time_valid   = 1'b0;
    time_t       = 12'($urandom);
    time_bx      = 12'($urandom);
    time_bx_prev = 12'($urandom);
    time_trigger = 1'($urandom);
    time_trig_t  = 12'($urandom);
    time_trig_bx = 12'($urandom);
    if (entry_queue.size() > 0 && entry_due[0] <= core_cycle) begin
      drive_entry(entry_queue.pop_front());
      void'(entry_due.pop_front());
    end

    if (armed) begin
      check_configuration();
      check_readout();
      if (!core_rst_n && cfg_rvalid !== 1'b0) fail("cfg_rvalid in reset");
    end

    drive_request();
    return_credit();
  end

  // Outputs are cleared by the assertion, not by the next edge
  always @(negedge core_rst_n) begin
    #0.5;
    if (armed) begin
      if (cfg_rvalid !== 1'b0) fail("cfg_rvalid not 0 at once after core_rst_n fell");
      if (evt_valid !== 1'b0)  fail("evt_valid not 0 at once after core_rst_n fell");
      if (evt_data !== 32'd0)  fail("evt_data not 0 at once after core_rst_n fell");
    end
  end

  always @(negedge core_rst_n or negedge bx_rst_n) begin
    #0.5;
    if (armed) begin
      for (int layer = 0; layer < 4; layer++) begin
        if (tdc_ready[layer] !== 1'b0) fail($sformatf("tdc_l%0d_ready not 0 at once after a reset fell", layer));
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic wait_crossings(int count);
    repeat (count) @(posedge bx_clk);
  endtask

  task automatic wait_until(int target);
    while (live < target) @(posedge bx_clk);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  function automatic int tube_for(int layer, int index);
    // Layers 0 and 1 use tubes 0 to 11, layers 2 and 3 tubes 12 to 23, so no triplet can form
    return (layer < 2 ? 0 : 12) + (index % 12);
  endfunction

  function automatic void send_word(int layer, int at, logic [31:0] word, int hit_time, int kind);
    hit_t hit;
    int   place;
    hit.word     = word;
    hit.crossing = at;
    hit.hit_time = hit_time;
    hit.kind     = kind;
    hit.epoch    = 0;
    place = port_queue[layer].size();
    while (place > 0 && port_queue[layer][place-1].crossing > at) place--;
    port_queue[layer].insert(place, hit);
  endfunction

  function automatic void send_hit(int layer, int at, int tube, int kind = NORMAL, int lateness = 0);
    int          stamp;
    logic [31:0] word;
    stamp = at - lateness;
    word  = {5'(tube), 12'((stamp + ORBIT) % ORBIT), 5'($urandom_range(0, 31)), 10'($urandom_range(0, 1023))};
    if (kind == NORMAL && reg_mask[layer] == 1'b0) kind = MASKED;
    send_word(layer, at, word, stamp, kind);
  endfunction

  // A hit whose drift time from the window start is drift, offered in its own crossing. Random
  // stimulus leaves out a hit with two others within two crossings, so no hit waits 5 crossings.
  function automatic void send_drift(int layer, int start, int tube, int drift);
    int          stamp;
    int          near;
    logic [31:0] word;
    stamp = start + (drift + reg_t0) / 32;
    near  = 0;
    foreach (port_queue[layer][index]) begin
      if (port_queue[layer][index].crossing >= stamp - 2 && port_queue[layer][index].crossing <= stamp + 2) near++;
    end
    if (sparse_ports && near >= 2) return;
    if (tube < 0 || tube > 23) return;
    word  = {5'(tube), 12'(stamp % ORBIT), 5'((drift + reg_t0) % 32), 10'($urandom_range(0, 1023))};
    send_word(layer, stamp, word, stamp, reg_mask[layer] ? NORMAL : MASKED);
  endfunction

  // A straight track at a position in fine-time units. A tube is 2 Tmax wide, the wires of layers 0
  // and 2 lie at 2 k Tmax and those of layers 1 and 3 at (2 k + 1) Tmax. Extra hits with the b hit's
  // drift time go into the other b tube of set 0 (extra[0], layer 1) and of set 1 (extra[1], layer 2).
  function automatic void send_track(int start, int position, int slope, bit [3:0] layers,
                                     bit [1:0] extra = 2'b00);
    int tube  [4];
    int drift [4];
    int place;
    int shift;
    for (int layer = 0; layer < 4; layer++) begin
      place        = position + slope * layer;
      shift        = (layer % 2 == 1) ? reg_tmax : 0;
      tube[layer]  = (place - shift + reg_tmax) / (2 * reg_tmax);
      drift[layer] = place - shift - 2 * reg_tmax * tube[layer];
      if (drift[layer] < 0) drift[layer] = -drift[layer];
      if (layers[layer] && tube[layer] >= 0 && tube[layer] <= 23) send_drift(layer, start, tube[layer], drift[layer]);
    end
    if (extra[0]) send_drift(1, start, tube[1] == tube[0] ? tube[0] - 1 : tube[0], drift[1]);
    if (extra[1]) send_drift(2, start, tube[2] == tube[1] ? tube[1] + 1 : tube[1], drift[2]);
  endfunction

  function automatic void schedule_trigger(int start, bit dropped = 1'b0, bit truncated = 1'b0);
    trigger_plan[start + latency]     = 1'b1;
    trigger_drop[start + latency]     = dropped;
    trigger_truncate[start + latency] = truncated;
  endfunction

  task automatic cfg_write_reg(logic [7:0] address, logic [15:0] data);
    request_t request;
    request.write    = 1'b1;
    request.address  = address;
    request.data     = data;
    request.check    = 1'b0;
    request.expected = 16'd0;
    cfg_queue.push_back(request);
  endtask

  task automatic expect_reg(logic [7:0] address, logic [15:0] value);
    request_t request;
    request.write    = 1'b0;
    request.address  = address;
    request.data     = 16'd0;
    request.check    = 1'b1;
    request.expected = value;
    cfg_queue.push_back(request);
  endtask

  task automatic cfg_settle();
    while (cfg_queue.size() > 0 || read_due.size() > 0) @(negedge core_clk);
    wait_cycles(2);
  endtask

  task automatic read_reg(logic [7:0] address, output logic [15:0] value);
    request_t request;
    request.write    = 1'b0;
    request.address  = address;
    request.data     = 16'd0;
    request.check    = 1'b0;
    request.expected = 16'd0;
    cfg_queue.push_back(request);
    cfg_settle();
    value = read_value;
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  function automatic void core_reset_effects();
    cfg_queue.delete();
    read_due.delete();
    rdata_known = 1'b0;
    block.delete();
    received    = 0;
    returned    = 0;
    owed        = 0;
    owed_peak   = 0;
    next_block  = triggers.size();
    release_due.delete();
    stall_cap   = UNLIMITED;
    stall_at    = 0;
    reg_window  = 16;
    reg_mask    = 4'hF;
    reg_t0        = 0;
    reg_tmax      = 500;
    reg_tolerance = 8;
    cand_loss_expected = 0;
    truncated_expected = 0;
    for (int layer = 0; layer < 4; layer++) begin
      taken[layer].delete();
      transfers[layer] = 0;
      overflow_expected[layer] = 0;
      lag_expected[layer] = 0;
    end
  endfunction

  function automatic void bx_reset_effects();
    epoch++;
    live = -1;
    entry_next = 0;
  endfunction

  task automatic wait_ports_ready();
    int waited;
    waited = 0;
    for (int layer = 0; layer < 4; layer++) begin
      while (tdc_ready[layer] !== 1'b1 && waited <= RESET_CROSSINGS) begin
        @(posedge bx_clk);
        waited++;
      end
    end
    if (waited > RESET_CROSSINGS) fail($sformatf("ports not ready %0d crossings after reset", waited));
  endtask

  // One word a layer waits at the port through the reset and is taken at the first ready edge
  function automatic void offer_through_reset(int stamp);
    for (int layer = 0; layer < 4; layer++) begin
      send_word(layer, live, {5'(tube_for(layer, 11)), 12'(stamp), 15'(layer)}, stamp, UNCERTAIN);
    end
  endfunction

  task automatic pulse_reset(bit core, bit bx, bit with_word = 1'b0);
    if (core) begin
      core_rst_n = 1'b0;
      core_reset_effects();
    end
    if (bx) begin
      bx_rst_n = 1'b0;
      bx_reset_effects();
    end
    if (with_word) offer_through_reset(bx ? 3 : live + 12);
    wait_crossings(RESET_CROSSINGS);
    #(BX_PERIOD_NS / 3.0);
    bx_rst_n   = 1'b1;
    core_rst_n = 1'b1;
    wait_ports_ready();
  endtask

  task automatic startup(bit with_time = 1'b1, bit with_word = 1'b0);
    core_reset_effects();
    bx_reset_effects();
    epoch    = 0;
    time_on  = with_time;
    credit_cap  = UNLIMITED;
    credit_pace = 1;
    core_rst_n = 1'b0;
    bx_rst_n   = 1'b0;
    if (with_word) offer_through_reset(3);

    // Outputs are judged once the reset has acted on clock edges, since a random start can hold the
    // internal resets low already and give no edge to act on
    wait_crossings(2);
    armed = 1'b1;
    wait_crossings(RESET_CROSSINGS - 2);
    #(BX_PERIOD_NS / 3.0);
    bx_rst_n   = 1'b1;
    core_rst_n = 1'b1;
    wait_ports_ready();
  endtask

  // ==========================================================================
  // End of run
  // ==========================================================================

  task automatic drain(int limit);
    int waited;
    waited = 0;
    credit_cap = UNLIMITED;
    while (waited < limit) begin
      while (next_block < triggers.size() && triggers[next_block].dropped) next_block++;
      if (next_block >= triggers.size() && block.size() == 0) begin
        credit_limit = CREDITS;
        if (owed == 0) break;
      end
      @(posedge bx_clk);
      waited++;
    end
    if (next_block < triggers.size()) begin
      fail($sformatf("%0d blocks missing after %0d crossings", triggers.size() - next_block, limit));
    end
  endtask

  // Every word taken at a port is written, counted late or counted as an overflow
  task automatic check_counters();
    logic [15:0] value;
    int          hits_read;
    int          late_read;
    int          overflow_read;
    int          written;
    int          late;
    int          open;
    int          masked;

    for (int layer = 0; layer < 4; layer++) begin
      written = 0;
      late    = 0;
      open    = 0;
      masked  = 0;
      foreach (taken[layer][index]) begin
        case (taken[layer][index].kind)
          NORMAL:    written++;
          LATE:      late++;
          UNCERTAIN: open++;
          default:   masked++;
        endcase
      end
      read_reg(ADDR_HITS + 8'(layer), value);
      hits_read = int'(value);
      read_reg(ADDR_LATE + 8'(layer), value);
      late_read = int'(value);
      read_reg(ADDR_OVERFLOW + 8'(layer), value);
      overflow_read = int'(value);
      expect_reg(ADDR_LAG + 8'(layer), 16'(lag_expected[layer]));
      $display("layer %0d: %0d taken, hits %0d, late %0d, overflow %0d",
               layer, transfers[layer], hits_read, late_read, overflow_read);
      if (hits_read + late_read + overflow_read != transfers[layer] - masked) begin
        fail($sformatf("layer %0d accounts for %0d of %0d words taken",
                       layer, hits_read + late_read + overflow_read, transfers[layer] - masked));
      end
      if (hits_read < written - overflow_expected[layer]
          || hits_read > written - overflow_expected[layer] + open) begin
        fail($sformatf("layer %0d hits counter %0d, expected %0d to %0d", layer, hits_read,
                       written - overflow_expected[layer], written - overflow_expected[layer] + open));
      end
      if (late_read < late || late_read > late + open) begin
        fail($sformatf("layer %0d late counter %0d, expected %0d to %0d", layer, late_read, late, late + open));
      end
      if (overflow_read != overflow_expected[layer]) begin
        fail($sformatf("layer %0d overflow counter %0d, expected %0d", layer, overflow_read,
                       overflow_expected[layer]));
      end
    end
    expect_reg(ADDR_CAND_LOSS, 16'(cand_loss_expected));
    expect_reg(ADDR_TRUNCATED, 16'(truncated_expected));
    cfg_settle();
  endtask

  task automatic finish_run();
    wait_cycles(4);
    $display("%0d blocks checked, %0d words, %0d timed with candidates in the store, %0d errors",
             blocks_checked, received, timed_blocks, error_count);
    if (queued_blocks > 0) begin
      $display("%0d queued blocks timed from the trailer before them, least slack %0d cycles",
               queued_blocks, queued_slack);
    end
    if (error_count == 0) $display("BENCH PASS");
    else                  $display("BENCH FAIL");
    $finish;
  endtask

  // ==========================================================================
  // Run: registers
  // ==========================================================================

  task automatic expect_defaults();
    expect_reg(ADDR_WINDOW,     16'd16);
    expect_reg(ADDR_T0,         16'd0);
    expect_reg(ADDR_TMAX,       16'd500);
    expect_reg(ADDR_TOLERANCE,  16'd8);
    expect_reg(ADDR_ORBIT,      16'd3564);
    expect_reg(ADDR_LAYER_MASK, 16'h000F);
  endtask

  task automatic expect_counters_clear();
    for (int layer = 0; layer < 4; layer++) begin
      expect_reg(ADDR_LATE     + 8'(layer), 16'd0);
      expect_reg(ADDR_OVERFLOW + 8'(layer), 16'd0);
      expect_reg(ADDR_LAG      + 8'(layer), 16'd0);
      expect_reg(ADDR_HITS     + 8'(layer), 16'd0);
    end
    expect_reg(ADDR_CAND_LOSS, 16'd0);
    expect_reg(ADDR_TRUNCATED, 16'd0);
  endtask

  // Assert core_rst_n in the middle of the cycle in which cfg_rvalid is 1
  task automatic reset_during_readback();
    expect_reg(ADDR_WINDOW, 16'(reg_window));
    @(posedge cfg_rvalid);
    #(core_period_ns / 4.0);
    if (cfg_rvalid !== 1'b1) fail("cfg_rvalid missing before the reset");
    pulse_reset(1'b1, 1'b0);
  endtask

  task automatic run_registers();
    logic [15:0] patterns [6];
    logic [15:0] masks    [6];

    patterns = '{16'hFFFF, 16'h5555, 16'hAAAA, 16'h0001, 16'h8000, 16'h0000};
    masks    = '{16'h001F, 16'h03FF, 16'h03FF, 16'h003F, 16'h0FFF, 16'h000F};

    startup();
    expect_defaults();
    expect_counters_clear();
    cfg_settle();

    // Each register at every pattern, read two cycles after its write
    for (int address = 0; address < 6; address++) begin
      foreach (patterns[index]) begin
        cfg_write_reg(8'(address), patterns[index]);
        cfg_settle();
        expect_reg(8'(address), patterns[index] & masks[address]);
        cfg_settle();
      end
    end

    // Counters are read only
    cfg_write_reg(ADDR_HITS, 16'h1234);
    cfg_write_reg(ADDR_LATE + 8'd2, 16'hFFFF);
    cfg_write_reg(ADDR_TRUNCATED, 16'h0101);
    cfg_settle();
    expect_counters_clear();
    cfg_settle();

    // Reads in consecutive cycles
    cfg_write_reg(ADDR_WINDOW, 16'd9);
    cfg_write_reg(ADDR_T0, 16'd300);
    cfg_write_reg(ADDR_TMAX, 16'd777);
    cfg_write_reg(ADDR_TOLERANCE, 16'd33);
    cfg_write_reg(ADDR_ORBIT, 16'd3564);
    cfg_write_reg(ADDR_LAYER_MASK, 16'd6);
    wait_cycles(2);
    expect_reg(ADDR_WINDOW, 16'd9);
    expect_reg(ADDR_T0, 16'd300);
    expect_reg(ADDR_TMAX, 16'd777);
    expect_reg(ADDR_TOLERANCE, 16'd33);
    expect_reg(ADDR_ORBIT, 16'd3564);
    expect_reg(ADDR_LAYER_MASK, 16'd6);
    expect_reg(ADDR_WINDOW, 16'd9);
    cfg_settle();
    wait_cycles(20);

    // A core reset returns the defaults
    reset_during_readback();
    expect_defaults();
    expect_counters_clear();
    cfg_settle();

    // A crossing reset keeps the configuration
    cfg_write_reg(ADDR_WINDOW, 16'd21);
    cfg_write_reg(ADDR_TMAX, 16'd612);
    cfg_settle();
    pulse_reset(1'b0, 1'b1);
    wait_cycles(4);
    expect_reg(ADDR_WINDOW, 16'd21);
    expect_reg(ADDR_TMAX, 16'd612);
    expect_reg(ADDR_T0, 16'd0);
    cfg_settle();

    // Both resets together
    pulse_reset(1'b1, 1'b1);
    expect_defaults();
    cfg_settle();
    finish_run();
  endtask

  // ==========================================================================
  // Run: readout
  // ==========================================================================

  // Random hits on every layer from first to last crossing, at most one a crossing
  task automatic random_hits(int first, int last, int percent, int scale = 100);
    for (int at = first; at <= last; at++) begin
      for (int layer = 0; layer < 4; layer++) begin
        if ($urandom_range(1, scale) <= percent) send_hit(layer, at, tube_for(layer, $urandom_range(0, 11)));
      end
    end
  endtask

  task automatic run_readout();
    int start;

    startup(1'b1, 1'b1);
    credit_pace = 2;

    // Traffic under the trigger rules
    random_hits(10, 400, 30);
    start = 20;
    while (start < 360) begin
      schedule_trigger(start);
      start += $urandom_range(13, 40);
    end

    // Words that must be dropped and counted late
    send_hit(0, 150, tube_for(0, 3), LATE, 8);
    send_word(3, 160, {5'd26, 12'd160, 15'd0}, 160, LATE);
    send_word(1, 170, {5'd31, 12'd170, 15'h7FFF}, 170, LATE);

    // Words far outside the range: 514 late, below crossing 512 so that the number wraps the orbit and
    // above it, and at crossing 1024 the number one below the orbit length, 1025 late
    for (int layer = 0; layer < 4; layer++) begin
      send_hit(layer, 180 + layer, tube_for(layer, 4), LATE, 514);
      send_hit(layer, 530 + layer, tube_for(layer, 5), LATE, 514);
      send_word(layer, 1024 + 2 * layer, {5'(tube_for(layer, 6)), 12'(ORBIT - 1), 15'(layer)}, -1, LATE);
    end

    wait_until(200);
    credit_hold = 120;
    wait_until(420);

    // A shorter window applies to later entries
    cfg_write_reg(ADDR_WINDOW, 16'd12);
    cfg_settle();

    // A dense layer that loses candidates
    for (int at = 440; at < 448; at++) send_hit(2, at, tube_for(2, at));
    send_hit(0, 445, tube_for(0, 1));
    schedule_trigger(438);
    random_hits(470, 520, 40);

    // Five triggers in a row: the fifth finds four windows open
    for (int index = 0; index < 5; index++) schedule_trigger(480 + index, 1'b0, index == 4);
    schedule_trigger(505);
    wait_until(560);

    // A masked layer drops its hits uncounted and is complete at once
    cfg_write_reg(ADDR_LAYER_MASK, 16'hD);
    cfg_settle();
    wait_until(575);
    random_hits(580, 620, 40);
    schedule_trigger(590);
    wait_until(660);
    cfg_write_reg(ADDR_LAYER_MASK, 16'hF);
    cfg_settle();
    wait_until(675);
    random_hits(680, 740, 40);
    schedule_trigger(700);
    schedule_trigger(721);
    wait_until(740 + LATENCY + 30);

    // A window length of 0 matches nothing
    cfg_write_reg(ADDR_WINDOW, 16'd0);
    cfg_settle();
    random_hits(830, 870, 40);
    schedule_trigger(840);
    wait_until(870 + LATENCY + 30);

    // Pairing stops at the window's last hit: the layer-2 hit 20 crossings in would complete
    // a triplet with drift times 74, 138 and 650 (sum 1000 = 2 Tmax) but lies outside the window
    cfg_write_reg(ADDR_WINDOW, 16'd16);
    cfg_settle();
    wait_until(940);
    send_word(2, 951, {5'd20, 12'd951, 5'd3, 10'd40}, 951, NORMAL);
    send_word(0, 952, {5'd5, 12'd952, 5'd10, 10'd41}, 952, NORMAL);
    send_word(1, 954, {5'd5, 12'd954, 5'd10, 10'd42}, 954, NORMAL);
    send_word(2, 970, {5'd5, 12'd970, 5'd10, 10'd43}, 970, NORMAL);
    schedule_trigger(950);
    wait_until(970 + LATENCY + 30);

    // Hits 4 late behind the held ones: every fourth crossing carries the word of the crossing
    // four before it, which the reorder stage must place ahead of up to six held hits
    for (int at = 1041; at < 1080; at++) begin
      for (int layer = 0; layer < 4; layer++) begin
        if (at % 4 != 0) send_hit(layer, at, tube_for(layer, at));
        else if (at >= 1044) send_hit(layer, at, tube_for(layer, at + 5), NORMAL, 4);
      end
    end
    schedule_trigger(1040);
    schedule_trigger(1058);

    // Words 7 late, at every phase of the two clocks, are dropped
    for (int at = 1084; at < 1116; at++) begin
      for (int layer = 0; layer < 4; layer++) send_hit(layer, at, tube_for(layer, at), LATE, 7);
    end
    wait_until(1116 + LATENCY + 30);

    drain(400);
    check_counters();
    finish_run();
  endtask

  // ==========================================================================
  // Run: full_ring (all eight trigger slots in use)
  // ==========================================================================

  task automatic run_full_ring();
    int start;
    int words;

    startup();

    // Five blocks of 7 words, then no credit is left
    for (int index = 0; index < 5; index++) begin
      start = 20 + 13 * index;
      schedule_trigger(start);
      send_hit(0, start + 4, tube_for(0, index));
      send_hit(1, start + 9, tube_for(1, index + 1));
    end
    credit_cap = 5 * 7 - CREDITS;

    // Eight more triggers fill the ring; the first holds hits in layers 1 and 3
    for (int index = 0; index < 8; index++) begin
      start = 85 + 13 * index;
      schedule_trigger(start);
      send_hit(0, start + 4, tube_for(0, index + 4));
      if (index == 0 || index == 3) begin
        send_hit(1, start + 5, tube_for(1, index + 2));
        send_hit(1, start + 11, tube_for(1, index + 7));
      end
      if (index == 0) begin
        send_hit(3, start + 6, tube_for(3, 1));
        send_hit(3, start + 10, tube_for(3, 2));
      end
      send_hit(2, start + 7, tube_for(2, index));
    end

    // A ninth trigger finds every slot in use and is dropped
    schedule_trigger(194, 1'b1);
    send_hit(0, 196, tube_for(0, 5));
    send_hit(3, 197, tube_for(3, 5));

    // Flood layer 1 until the buffer is full; the oldest slot still holds two of its hits
    for (int at = 200; at < 200 + 530; at++) send_hit(1, at, tube_for(1, at));
    overflow_expected[1] = 4 + 530 - BUFFER_WORDS;

    // Layer 3 as well, behind its two window hits and the hit of the dropped trigger
    for (int at = 200; at < 200 + 530; at++) send_hit(3, at, tube_for(3, at));
    overflow_expected[3] = 3 + 530 - BUFFER_WORDS;

    wait_until(200 + 530 + 20);
    if (received != 5 * 7) fail($sformatf("%0d words before the ring was read, expected 35", received));
    queued_from = core_cycle;
    drain(400);
    queued_from = 0;
    if (queued_blocks == 0) fail("no queued block was timed");
    check_counters();
    finish_run();
  endtask

  // ==========================================================================
  // Run: discard_step (discard search across the ring)
  // ==========================================================================

  task automatic run_discard_step();
    int start;

    startup();

    // Four blocks of 8 words fill slots 0 to 3, each with two layer-1 hits
    for (int index = 0; index < 4; index++) begin
      start = 20 + 13 * index;
      schedule_trigger(start);
      send_hit(1, start + 3, tube_for(1, index));
      send_hit(0, start + 5, tube_for(0, index));
      send_hit(1, start + 8, tube_for(1, index + 4));
    end
    credit_cap = 4 * 8 - CREDITS;

    // Slots 4 to 0 hold no layer-1 hit, slot 1 holds the oldest ones
    for (int index = 0; index < 5; index++) begin
      start = 72 + 13 * index;
      schedule_trigger(start);
      send_hit(0, start + 6, tube_for(0, index + 2));
    end
    schedule_trigger(137);
    send_hit(1, 140, tube_for(1, 1));
    send_hit(1, 143, tube_for(1, 2));
    send_hit(1, 146, tube_for(1, 3));

    // Flood layer 1 behind them until the buffer is full
    for (int at = 160; at < 160 + 530; at++) send_hit(1, at, tube_for(1, at));
    overflow_expected[1] = 3 + 530 - BUFFER_WORDS;

    wait_until(160 + 530 + 20);
    if (received != 4 * 8) fail($sformatf("%0d words before the flood ended, expected 32", received));
    queued_from = core_cycle;
    drain(400);
    queued_from = 0;
    if (queued_blocks == 0) fail("no queued block was timed");
    check_counters();
    finish_run();
  endtask

  // ==========================================================================
  // Run: fifo_full (hits wait for the first time entry)
  // ==========================================================================

  task automatic run_fifo_full();
    startup(1'b0);

    // Twelve words a layer, offered back to back before any time entry
    for (int layer = 0; layer < 4; layer++) begin
      for (int index = 0; index < 12; index++) begin
        send_word(layer, 0, {5'(tube_for(layer, index)), 12'(index / 3), 5'(index), 10'(layer * 100 + index)},
                  index / 3, UNCERTAIN);
      end
    end
    wait_crossings(30);
    time_on = 1'b1;
    wait_crossings(60);
    for (int layer = 0; layer < 4; layer++) begin
      if (transfers[layer] != 12) fail($sformatf("layer %0d took %0d of 12 words", layer, transfers[layer]));
    end
    check_counters();
    finish_run();
  endtask

  // ==========================================================================
  // Run: resets
  // ==========================================================================

  task automatic traffic_burst();
    int first;
    first = live + 5;
    random_hits(first, first + 40, 35);
    schedule_trigger(first + 5);
    schedule_trigger(first + 22);
    wait_until(first + 40 + LATENCY + 30);
    drain(300);
  endtask

  task automatic run_resets();
    int start;
    int base;

    startup(1'b1, 1'b1);
    cfg_write_reg(ADDR_WINDOW, 16'd20);
    cfg_write_reg(ADDR_T0, 16'd5);
    cfg_settle();
    traffic_burst();

    // Core reset in the cycle of a readback
    reset_during_readback();
    expect_defaults();
    expect_counters_clear();
    cfg_settle();
    traffic_burst();
    check_counters();

    // Core reset in the middle of a block
    start = live + 10;
    base  = received;
    credit_pace = 4;
    for (int at = start; at < start + 14; at++) send_hit(0, at, tube_for(0, at));
    schedule_trigger(start);
    while (!(evt_valid === 1'b1 && received > base + 4)) @(negedge core_clk);
    #(core_period_ns / 4.0);
    pulse_reset(1'b1, 1'b0);
    credit_pace = 1;
    expect_counters_clear();
    cfg_settle();
    trigger_plan.delete();
    wait_crossings(LATENCY + 30);
    traffic_burst();
    check_counters();

    // Crossing reset alone keeps configuration and counters
    cfg_write_reg(ADDR_WINDOW, 16'd14);
    cfg_settle();
    wait_crossings(10);
    pulse_reset(1'b0, 1'b1, 1'b1);
    expect_reg(ADDR_WINDOW, 16'd14);
    cfg_settle();
    traffic_burst();
    check_counters();

    // Both resets together
    pulse_reset(1'b1, 1'b1);
    expect_defaults();
    expect_counters_clear();
    cfg_settle();
    traffic_burst();
    check_counters();
    finish_run();
  endtask

  // ==========================================================================
  // Run: idle_data (evt_data between words)
  // ==========================================================================

  task automatic run_idle_data();
    startup();
    idle_data_check = 1'b1;
    credit_pace = 3;
    traffic_burst();
    check_counters();
    finish_run();
  endtask

  // ==========================================================================
  // Run: latency_step (a backlog of due hits after a latency decrease)
  // ==========================================================================

  // The top lowers its latency only with triggers disabled, and every held hit up to the new trigger
  // time then falls due at once. The matcher issues a read every cycle, so a backlog of B hits takes
  // about B cycles, and the run allows 2 B + 200 cycles for it, the next window and its readout.
  task automatic run_latency_step();
    int     high = 400;
    int     low  = 16;
    int     step = 430;
    int     start;
    int     backlog;
    int     count;
    longint stepped;
    longint limit;

    latency = high;
    startup();

    // One hit a crossing on every layer, outside any window
    for (int at = 10; at < 410; at++) begin
      for (int layer = 0; layer < 4; layer++) send_hit(layer, at, tube_for(layer, at));
    end

    // Latency step between two entries
    wait_until(step);
    latency = low;
    stepped = core_cycle;

    // Hits that fall due at once, in the layer with most
    backlog = 0;
    for (int layer = 0; layer < 4; layer++) begin
      count = 0;
      foreach (taken[layer][index]) begin
        if (taken[layer][index].hit_time > step - high - 4 && taken[layer][index].hit_time <= step - low) count++;
      end
      if (count > backlog) backlog = count;
    end
    limit = stepped + 2 * backlog + 200;
    $display("backlog of %0d hits a layer, block due within %0d cycles", backlog, 2 * backlog + 200);

    // First window after the step, one hit a layer
    start = step + 2;
    schedule_trigger(start);
    for (int layer = 0; layer < 4; layer++) send_hit(layer, start + 2 + 3 * layer, tube_for(layer, layer + 1));

    while (blocks_checked == 0 && core_cycle < limit) @(negedge core_clk);
    if (blocks_checked == 0) begin
      fail($sformatf("no block within %0d cycles of the latency step", 2 * backlog + 200));
    end else begin
      $display("block ended %0d cycles after the latency step", core_cycle - stepped);
    end

    drain(400);
    check_counters();
    lag_step(1'b1);
    lag_step(1'b0);
    finish_run();
  endtask

  // A step from a latency of 1100, above the specified range of 16 to 1000, is the only input found
  // that gives a lag of 1024 crossings. The due hits of 41 crossings then lag by at least 1037 and
  // are discarded, while the four windows installed two to five entries after the step are open.
  // The first step cuts slots 3 to 6 and the second slots 7 to 2. Before the first, two windows
  // close: one is read out up to its credits and the other waits in the readout queue, so neither
  // is cut.
  task automatic lag_step(bit queued);
    int          low = 16;
    int          base;
    int          step;
    int          held;
    logic [15:0] value;

    latency = LAG_LATENCY;
    base    = live + 10;
    step    = base + LAG_LATENCY + 80;
    held    = received;

    // Windows at base and base + 30 close before the step
    if (queued) begin
      credit_cap = returned;
      for (int index = 0; index < 5; index++) begin
        for (int layer = 0; layer < 4; layer++) send_hit(layer, base + 1 + 3 * index, tube_for(layer, index));
      end
      for (int layer = 0; layer < 4; layer++) send_hit(layer, base + 32 + layer, tube_for(layer, layer + 2));
      schedule_trigger(base);
      schedule_trigger(base + 30);
    end

    // Hits that fall due only after the step, far behind it
    for (int at = base + 85; at <= base + 125; at++) begin
      for (int layer = 0; layer < 4; layer++) begin
        send_hit(layer, at, tube_for(layer, at));
        lag_expected[layer]++;
      end
    end

    // Hits of the windows that the discards cut
    for (int layer = 0; layer < 4; layer++) send_hit(layer, step - 10 + 2 * layer, tube_for(layer, layer + 6));

    wait_until(step);
    if (queued && received - held != CREDITS) begin
      fail($sformatf("%0d words of the first window before the step, expected %0d", received - held, CREDITS));
    end
    latency = low;
    for (int index = 0; index < 4; index++) begin
      schedule_trigger(step - 14 + index);
      trigger_cut[step - 14 + index + latency] = 1'b1;
    end

    wait_until(step + 40);
    credit_cap = UNLIMITED;
    wait_until(step + 80);
    drain(400);
    check_counters();
    for (int layer = 0; layer < 4; layer++) begin
      read_reg(ADDR_LAG + 8'(layer), value);
      $display("layer %0d: %0d lag discards after the step from latency %0d", layer, value, LAG_LATENCY);
    end
  endtask

  // ==========================================================================
  // Run: dense_burst (densest trigger pattern at the design hit rate)
  // ==========================================================================

  // Pairs of triggers 3 crossings apart every 25 crossings, from an idle partition. No trigger of the
  // burst may be withheld, and every block is checked word for word. With +track every window also
  // holds a straight track through the superlayer, and the random hits drop to 0.011 a layer and
  // crossing, so the hits inside the burst stay at the design rate.
  task automatic run_dense_burst();
    int burst;
    int first = 40;
    int last;
    int start;
    bit track;
    int count;

    if (!$value$plusargs("burst=%d", burst)) burst = DENSE_BURST;
    track = $test$plusargs("track");
    latency = DESIGN_LATENCY;
    startup();
    builder_model = 1'b1;

    last = first + 25 * ((burst - 1) / 2) + 3 * ((burst - 1) % 2) + 16;
    if (track) random_hits(10, last + 20, TRACK_PER_MILLE, 1000);
    else       random_hits(10, last + 20, DESIGN_PERCENT);
    for (int index = 0; index < burst; index++) begin
      start = first + 25 * (index / 2) + 3 * (index % 2);
      schedule_trigger(start);
      if (track) send_track(start, $urandom_range(2 * reg_tmax, 44 * reg_tmax), 0, 4'hF);
    end

    // Hit rate inside the burst
    count = 0;
    for (int layer = 0; layer < 4; layer++) begin
      foreach (port_queue[layer][index]) begin
        if (port_queue[layer][index].crossing >= first && port_queue[layer][index].crossing < last) count++;
      end
    end
    $display("%0.3f hits a layer and crossing from crossing %0d to %0d", real'(count) / (4.0 * (last - first)),
             first, last);

    wait_until(last + latency + 40);
    drain(600);
    check_counters();
    $display("burst of %0d triggers, %0d withheld, first withheld %0d, %0d candidates", burst, withheld_count,
             first_withheld, candidates_checked);
    if (track && candidates_checked < 2 * (burst - withheld_count)) begin
      fail($sformatf("%0d candidates, a track in every admitted window gives at least %0d", candidates_checked,
                     2 * (burst - withheld_count)));
    end
    if (withheld_count > 0) fail($sformatf("%0d of %0d triggers withheld, the first is trigger %0d",
                                           withheld_count, burst, first_withheld));
    finish_run();
  endtask

  // ==========================================================================
  // Run: workload (the design point, sustained)
  // ==========================================================================

  // Random hits at 150 kHz a tube and triggers at a mean of 1 MHz under the trigger rules, at least
  // 3 crossings apart and at most 2 in any 25, for 4000 crossings. No trigger may be withheld. The
  // gaps are drawn with a mean of 38 crossings, which the rules stretch to about 40.
  task automatic run_workload();
    int  first = 40;
    int  last  = 4000;
    int  start;
    int  previous;
    real gap;

    latency = DESIGN_LATENCY;
    startup();
    builder_model = 1'b1;
    random_hits(10, last + 20, DESIGN_PERCENT);

    start    = first;
    previous = -1000;
    while (start < last) begin
      schedule_trigger(start);
      gap = -38.0 * $ln(1.0 - real'($urandom_range(0, 999_999)) / 1_000_000.0);
      if (gap < 3.0) gap = 3.0;
      if (start + int'(gap) < previous + 25) gap = previous + 25 - start;
      previous = start;
      start += int'(gap);
    end

    wait_until(last + latency + 40);
    drain(600);
    check_counters();
    $display("%0d triggers in %0d crossings (%0.1f kHz), %0d withheld", trigger_count, last - first,
             1.0e6 * trigger_count / ((last - first) * BX_PERIOD_NS), withheld_count);
    if (withheld_count > 0) fail($sformatf("%0d of %0d triggers withheld", withheld_count, trigger_count));
    finish_run();
  endtask

  // ==========================================================================
  // Run: candidates (mean-timer candidates under credit stalls)
  // ==========================================================================

  // Tube k of set 0 with a hits at 246 and 250, b hits at 248 in both b tubes and c hits at 250 to
  // 262, so that each of the 16 triplets sums to 992 to 1008 (t0 0, Tmax 500, tolerance 8)
  task automatic send_sixteen(int start, int tube);
    send_drift(0, start, tube, 246);
    send_drift(0, start, tube, 250);
    send_drift(1, start, tube - 1, 248);
    send_drift(1, start, tube, 248);
    for (int index = 0; index < 4; index++) send_drift(2, start, tube, 250 + 4 * index);
  endtask

  // Windows under the trigger rules with up to three tracks of random slope, extra b hits, and
  // noise on every tube
  task automatic random_windows(int first, int count, output int last);
    int start;
    bit near;
    start = first;
    near  = 1'b0;
    sparse_ports = 1'b1;
    for (int index = 0; index < count; index++) begin
      repeat ($urandom_range(0, 3)) begin
        send_track(start, $urandom_range(2 * reg_tmax, 44 * reg_tmax), $urandom_range(0, 60) - 30, 4'hF,
                   2'($urandom_range(0, 3)));
      end
      for (int at = start; at < start + reg_window; at++) begin
        for (int layer = 0; layer < 4; layer++) begin
          if ($urandom_range(1, 100) <= 4) begin
            send_drift(layer, start, $urandom_range(0, 23), 32 * (at - start) + $urandom_range(0, 31) - reg_t0);
          end
        end
      end
      schedule_trigger(start);
      last = start;
      if (near || $urandom_range(0, 3) != 0) begin
        start += $urandom_range(50, 80);
        near   = 1'b0;
      end else begin
        start += 3;
        near   = 1'b1;
      end
    end
    sparse_ports = 1'b0;
  endtask

  task automatic run_candidates();
    int first;
    int start;
    int width;
    int last;

    startup();
    idle_data_check = 1'b1;
    candidate_stall = 1'b1;
    credit_jitter   = 3;
    choose_credit_mode();

    // Default settings: blocks of 1 to 6, 8, 16, 17 and 24 candidates
    width = 2 * reg_tmax;
    first = 20;
    start = first;
    send_track(start, 7 * width + 300, 0, 4'b0111);
    start += 60;
    send_track(start, 3 * width - 120, 0, 4'hF);
    start += 60;
    send_track(start, 12 * width + 40, 0, 4'hF, 2'b01);
    start += 60;
    send_track(start, 18 * width - 420, 0, 4'hF, 2'b11);
    start += 60;
    send_track(start, 9 * width + 260, 0, 4'hF, 2'b11);
    send_track(start, 15 * width + 100, 0, 4'b1110);
    start += 60;
    send_track(start, 5 * width + 180, 0, 4'hF, 2'b11);
    send_track(start, 20 * width - 60, 0, 4'hF, 2'b11);
    start += 60;
    send_sixteen(start, 10);
    start += 60;

    // 17: the 16 of set 0 and the set-1 triplet of layer-1 tube 8, layer-2 tube 9 and layer-3 tube 8
    send_sixteen(start, 8);
    send_drift(2, start, 9, 300);
    send_drift(3, start, 8, 152);
    start += 60;

    // 24: a hits at 244 to 252, c hits at 244 to 264 and b hits at 249 in both b tubes of tube 14
    for (int index = 0; index < 3; index++) send_drift(0, start, 14, 244 + 4 * index);
    for (int index = 0; index < 6; index++) send_drift(2, start, 14, 244 + 4 * index);
    send_drift(1, start, 13, 249);
    send_drift(1, start, 14, 249);
    start += 60;

    // Sums of exactly +8 (set 0) and -8 (set 1) are taken, +9 (set 0) and -9 (set 1) are not
    send_drift(0, start, 4, 200);
    send_drift(1, start, 4, 304);
    send_drift(2, start, 4, 200);
    send_drift(1, start, 5, 296);
    send_drift(2, start, 5, 200);
    send_drift(3, start, 5, 296);
    send_drift(0, start, 16, 109);
    send_drift(1, start, 15, 400);
    send_drift(2, start, 16, 100);
    send_drift(1, start, 17, 300);
    send_drift(2, start, 18, 100);
    send_drift(3, start, 17, 491);
    start += 60;

    // b in the wrong tube: set 0 takes tube a - 1 or a, set 1 tube a or a + 1
    send_drift(0, start, 6, 250);
    send_drift(1, start, 7, 250);
    send_drift(2, start, 6, 250);
    send_drift(1, start, 11, 250);
    send_drift(2, start, 10, 250);
    send_drift(3, start, 11, 250);
    start += 60;

    // Tubes 0 and 23, then an empty window
    send_track(start, 150, 0, 4'hF, 2'b10);
    send_track(start, 23 * width + 200, 0, 4'hF, 2'b01);
    start += 60;
    start += 60;

    // Seven layer-0 hits: the seventh would complete a set-0 triplet but is not paired
    send_track(start, 2 * width + 100, 0, 4'hF);
    for (int index = 0; index < 5; index++) send_drift(0, start, 20, 160 + 32 * index);
    send_drift(0, start, 11, 360);
    send_drift(1, start, 11, 140);
    send_drift(2, start, 11, 360);
    start += 60;

    // b as the sixth hit of its layer in both sets, behind five hits on tube 20 in layers 1 and 2
    for (int index = 1; index <= 5; index++) begin
      send_drift(1, start, 20, 32 * index + 10);
      send_drift(2, start, 20, 32 * index + 10);
    end
    send_track(start, 3 * width + 250, 0, 4'hF);

    for (int at = first; at <= start; at += 60) schedule_trigger(at);
    wait_until(start + reg_window + LATENCY + 20);
    drain(3000);

    // Window 20, t0 24, Tmax 560, tolerance 40
    cfg_write_reg(ADDR_WINDOW, 16'd20);
    cfg_write_reg(ADDR_T0, 16'd24);
    cfg_write_reg(ADDR_TMAX, 16'd560);
    cfg_write_reg(ADDR_TOLERANCE, 16'd40);
    cfg_settle();
    width = 2 * reg_tmax;
    start = live + 10;
    send_track(start, 8 * width + 500, 0, 4'hF, 2'b11);
    schedule_trigger(start);
    start += 60;

    // A negative drift time holds the first layer-0 entry and would complete a triplet itself, so
    // the layer-0 hit of the second track is the seventh and is not paired
    send_drift(0, start, 3, -10);
    send_drift(1, start, 3, 400);
    send_drift(2, start, 3, 340);
    for (int index = 0; index < 4; index++) send_drift(0, start, 21, 40 + 32 * index);
    send_track(start, 14 * width + 200, 0, 4'hF);
    send_track(start, 6 * width + 400, 0, 4'hF);
    schedule_trigger(start);
    start += 60;

    random_windows(start, 40, last);
    wait_until(last + reg_window + LATENCY + 20);
    drain(3000);
    check_counters();

    // The run must have reached the cases that it is written for
    $display("%0d candidates checked, stored candidates waited %0d times, the second pass %0d times",
             candidates_checked, store_waits, second_pass_waits);
    foreach (found_blocks[count]) $display("%0d blocks with %0d candidates found", found_blocks[count], count);
    $display("%0d blocks with two b hits of one pair in set 0, %0d in set 1", double_blocks[0], double_blocks[1]);
    for (int count = 1; count <= 5; count++) begin
      if (!found_blocks.exists(count)) fail($sformatf("no block with %0d candidates", count));
    end
    if (!found_blocks.exists(CANDIDATE_MAX)) fail("no block at the candidate limit");
    if (!found_blocks.exists(CANDIDATE_MAX + 1)) fail("no block one past the candidate limit");
    if (double_blocks[0] == 0 || double_blocks[1] == 0) fail("no pair with two b hits in each set");
    if (store_waits == 0) fail("no stored candidate waited for a credit");
    if (second_pass_waits == 0) fail("no second pass waited for a credit");
    if (withheld_count > 0) fail($sformatf("%0d triggers withheld; the run is wrong", withheld_count));
    finish_run();
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  initial begin
    #0.1;
    case (test_name)
      "registers":    run_registers();
      "readout":      run_readout();
      "full_ring":    run_full_ring();
      "discard_step": run_discard_step();
      "fifo_full":    run_fifo_full();
      "resets":       run_resets();
      "idle_data":    run_idle_data();
      "latency_step": run_latency_step();
      "dense_burst":  run_dense_burst();
      "candidates":   run_candidates();
      "workload":     run_workload();
      default: begin
        $display("ERROR unknown test %s", test_name);
        $display("BENCH FAIL");
        $finish;
      end
    endcase
  end

endmodule
