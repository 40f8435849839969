// ============================================================================
// concentrator_tb.sv : self-checking chamber testbench with scoreboard
// ============================================================================

`timescale 1ns/1ps

module concentrator_tb;

  import conc_pkg::*;

  // ==========================================================================
  // Records
  // ==========================================================================

  typedef struct {
    int          crossing;
    int          stamp;     // crossing whose number the word carries
    int          offer;
    int          taken;
    bit          numbered;
    bit          optional;
    bit          random;
    logic [31:0] word;
    logic [4:0]  tube;
    logic [4:0]  fine;
    logic [9:0]  width;
  } hit_t;

  typedef struct {
    int              frame;
    int              start;
    logic [11:0]     number;
    logic [3:0][4:0] window;
    logic [3:0][9:0] t0;
    logic [3:0][9:0] tmax;
    logic [3:0][5:0] tolerance;
    bit              relaxed;   // hits optional, flags free
    bit              vanish;    // may leave no event
    bit              withheld;  // sent while triggers were disabled
    int              epoch;
    int              ordinal;
    bit              track;
    logic [3:0][1:0][31:0] track_candidates;
    int              reset_crossing;  // crossing reset while the window may be open
  } trigger_t;

  typedef struct {
    int offset;
    int fine;
    int tube;
  } paired_t;

  // ==========================================================================
  // Ports of the design
  // ==========================================================================

  logic        core_clk   = 1'b0;
  logic        bx_clk     = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        bx_rst_n   = 1'b1;
  logic        scan_en    = 1'b0;
  logic        test_mode  = 1'b0;
  logic [4:0]  scan_in    = 5'd0;
  wire  [4:0]  scan_out;
  logic [31:0] tdc_data  [16];
  logic        tdc_valid [16];
  wire         tdc_ready [16];
  logic [15:0] dl_frame   = 16'd0;
  wire  [31:0] ul_data;
  wire         ul_valid;
  logic        ul_ready   = 1'b1;

  initial begin
    for (int port = 0; port < 16; port++) begin
      tdc_data[port]  = 32'd0;
      tdc_valid[port] = 1'b0;
    end
  end

  concentrator dut (
    .core_clk        (core_clk),
    .bx_clk          (bx_clk),
    .core_rst_n      (core_rst_n),
    .bx_rst_n        (bx_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .tdc_s0_l0_data  (tdc_data[0]),
    .tdc_s0_l0_valid (tdc_valid[0]),
    .tdc_s0_l0_ready (tdc_ready[0]),
    .tdc_s0_l1_data  (tdc_data[1]),
    .tdc_s0_l1_valid (tdc_valid[1]),
    .tdc_s0_l1_ready (tdc_ready[1]),
    .tdc_s0_l2_data  (tdc_data[2]),
    .tdc_s0_l2_valid (tdc_valid[2]),
    .tdc_s0_l2_ready (tdc_ready[2]),
    .tdc_s0_l3_data  (tdc_data[3]),
    .tdc_s0_l3_valid (tdc_valid[3]),
    .tdc_s0_l3_ready (tdc_ready[3]),
    .tdc_s1_l0_data  (tdc_data[4]),
    .tdc_s1_l0_valid (tdc_valid[4]),
    .tdc_s1_l0_ready (tdc_ready[4]),
    .tdc_s1_l1_data  (tdc_data[5]),
    .tdc_s1_l1_valid (tdc_valid[5]),
    .tdc_s1_l1_ready (tdc_ready[5]),
    .tdc_s1_l2_data  (tdc_data[6]),
    .tdc_s1_l2_valid (tdc_valid[6]),
    .tdc_s1_l2_ready (tdc_ready[6]),
    .tdc_s1_l3_data  (tdc_data[7]),
    .tdc_s1_l3_valid (tdc_valid[7]),
    .tdc_s1_l3_ready (tdc_ready[7]),
    .tdc_s2_l0_data  (tdc_data[8]),
    .tdc_s2_l0_valid (tdc_valid[8]),
    .tdc_s2_l0_ready (tdc_ready[8]),
    .tdc_s2_l1_data  (tdc_data[9]),
    .tdc_s2_l1_valid (tdc_valid[9]),
    .tdc_s2_l1_ready (tdc_ready[9]),
    .tdc_s2_l2_data  (tdc_data[10]),
    .tdc_s2_l2_valid (tdc_valid[10]),
    .tdc_s2_l2_ready (tdc_ready[10]),
    .tdc_s2_l3_data  (tdc_data[11]),
    .tdc_s2_l3_valid (tdc_valid[11]),
    .tdc_s2_l3_ready (tdc_ready[11]),
    .tdc_s3_l0_data  (tdc_data[12]),
    .tdc_s3_l0_valid (tdc_valid[12]),
    .tdc_s3_l0_ready (tdc_ready[12]),
    .tdc_s3_l1_data  (tdc_data[13]),
    .tdc_s3_l1_valid (tdc_valid[13]),
    .tdc_s3_l1_ready (tdc_ready[13]),
    .tdc_s3_l2_data  (tdc_data[14]),
    .tdc_s3_l2_valid (tdc_valid[14]),
    .tdc_s3_l2_ready (tdc_ready[14]),
    .tdc_s3_l3_data  (tdc_data[15]),
    .tdc_s3_l3_valid (tdc_valid[15]),
    .tdc_s3_l3_ready (tdc_ready[15]),
    .dl_frame        (dl_frame),
    .ul_data         (ul_data),
    .ul_valid        (ul_valid),
    .ul_ready        (ul_ready)
  );

  // ==========================================================================
  // Run settings
  // ==========================================================================

  localparam int  HIT_PPM         = 91000;
  localparam int  TRIGGER_PPM     = 30500;
  localparam real BX_PERIOD_NS    = 24.95;
  localparam int  RESET_CROSSINGS = 8;

  string test_name;
  int    seed;
  real   core_period_ns;
  real   bx_phase_ns;

  int    error_count;
  int    print_limit;
  int    crossing;
  longint core_cycle;
  bit    armed;

  // Stimulus controls
  bit    traffic_on;
  int    rate_ppm [16];
  int    late_max;
  bit    random_triggers;
  int    trigger_ppm;
  int    trigger_gate;
  int    ready_mode;
  bit    allow_withheld;
  bit    allow_truncated_events;
  bit    strict_ready;
  int    relax_from;
  int    relax_to;
  bit    allow_flags;
  bit    judge_reset;

  // Register model
  int    latency;
  int    run_latency;
  int    orbit_length;
  int    run_orbit;
  bit    trigger_enable;
  int    part_window    [4];
  int    part_t0        [4];
  int    part_tmax      [4];
  int    part_tolerance [4];
  int    part_mask      [4];

  // Bench numbering
  bit    live_known;
  int    live_value;
  int    live_number [int];
  bit    frame_bcr   [int];
  int    epoch;
  int    first_numbered;
  int    reset_settle;
  int    bx_release;

  // Downlink
  logic [14:0] command_at    [int];
  bit          trigger_at    [int];
  logic [14:0] command_fifo  [$];
  int          recent_triggers [$];
  logic [3:0][1:0][31:0] track_at [int];

  // Hit ports
  hit_t  pending    [16][$];
  hit_t  sent       [16][$];
  hit_t  presented  [16];
  bit    presenting [16];
  bit    flush_ports;
  int    legal_taken   [16];
  int    illegal_taken [16];
  int    optional_taken [16];
  int    beyond_taken  [16];

  // Scoreboard
  trigger_t    triggers [$];
  int          triggers_sent;
  int          events_received;
  int          truncated_events;
  int          withheld_seen;
  int          lost_hits;
  int          lost_triggers;
  int          hits_checked;
  int          candidates_checked;
  int          cand_loss_windows [4];
  int          last_event_number;
  int          last_event_epoch;
  int          probes_found [16];
  int          truncated_blocks;
  int          truncated_windows [4];
  int          withheld_ordinals [$];
  int          track_blocks;
  int          track_candidates_lost;
  int          corrupt_candidate;

  // Uplink monitor
  logic [31:0] event_words [$];
  bit          in_event;
  bit          held_valid;
  logic [31:0] held_data;

  // Configuration reads
  logic [10:0] read_expect [$];
  logic [15:0] read_result [$];

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void fail(string message);
    error_count++;
    if (error_count <= print_limit) begin
      $display("ERROR %0.1f ns crossing %0d: %s", $realtime, crossing, message);
    end
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
      foreach (test_name[index]) seed = seed * 31 + int'(test_name[index]);
    end
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 8.51;
    if (!$value$plusargs("errors=%d", print_limit)) print_limit = 60;
    if (!$value$plusargs("corrupt=%d", corrupt_candidate)) corrupt_candidate = 0;
    void'($urandom(seed));
    bx_phase_ns = real'($urandom_range(0, 2494)) / 100.0;
    $display("run %s seed %0d core period %0.3f ns bx phase %0.2f ns",
             test_name, seed, core_period_ns, bx_phase_ns);
    fork
      forever #(core_period_ns / 2.0) core_clk = ~core_clk;
      begin
        #(bx_phase_ns);
        forever #(BX_PERIOD_NS / 2.0) bx_clk = ~bx_clk;
      end
    join
  end

  // Origin of the internal crossing count
  always @(posedge bx_rst_n) bx_release = crossing;

  // Watchdog
  initial begin
    #3_000_000;
    $display("ERROR watchdog expired at crossing %0d", crossing);
    $display("BENCH FAIL");
    $finish;
  end

  // ==========================================================================
  // Downlink and hit ports (bx_clk)
  // ==========================================================================

  function automatic bit trigger_rules_ok(int frame);
    return trigger_rules_allow(frame, recent_triggers);
  endfunction

  function automatic bit trigger_rules_allow(int frame, int history [$]);
    int close_count;
    close_count = 0;
    foreach (history[index]) begin
      if (frame - history[index] < 3) return 0;
      if (frame - history[index] < 25) close_count++;
    end
    return close_count <= 1;
  endfunction

  function automatic bit directed_near(int frame);
    for (int distance = -25; distance <= 25; distance++) begin
      if (trigger_at.exists(frame + distance)) return 1;
    end
    return 0;
  endfunction

  function automatic void issue_trigger(int frame);
    trigger_t record;
    record.frame = frame;
    record.start = frame - latency;
    if (!live_number.exists(record.start)) begin
      fail($sformatf("bench issued a trigger at %0d without a numbered window", frame));
      return;
    end
    record.number = live_number[record.start][11:0];
    for (int part = 0; part < 4; part++) begin
      record.window[part]    = part_window[part][4:0];
      record.t0[part]        = part_t0[part][9:0];
      record.tmax[part]      = part_tmax[part][9:0];
      record.tolerance[part] = part_tolerance[part][5:0];
    end
    record.relaxed  = (frame >= relax_from) && (frame <= relax_to);
    record.vanish   = 1'b0;
    record.withheld = !trigger_enable;
    record.epoch    = epoch;
    record.ordinal  = triggers_sent;
    record.track    = track_at.exists(frame);
    record.reset_crossing = -1;
    if (record.track) record.track_candidates = track_at[frame];

    // Entries of the reset crossings are not taken, and the release edge is not fixed
    if (!core_rst_n || !bx_rst_n || frame <= reset_settle) begin
      record.vanish  = 1'b1;
      record.relaxed = 1'b1;
    end
    triggers.push_back(record);
    triggers_sent++;
    recent_triggers.push_back(frame);
    while (recent_triggers.size() > 0 && frame - recent_triggers[0] > 30) begin
      void'(recent_triggers.pop_front());
    end
  endfunction

  function automatic void record_transfer(int port, int edge_crossing);
    hit_t hit;
    hit = presented[port];
    hit.taken = edge_crossing;
    if (hit.numbered && edge_crossing - hit.stamp > 4) hit.optional = 1'b1;
    if (hit.numbered && edge_crossing - hit.stamp > LATE_MAX) hit.numbered = 1'b0;
    if (!part_mask[port / 4][port % 4]) begin
      return;
    end else if (hit.word[31:27] >= 5'd24) begin
      illegal_taken[port]++;
    end else begin
      legal_taken[port]++;
      if (presented[port].numbered && edge_crossing - hit.stamp > LATE_MAX) begin
        beyond_taken[port]++;
      end else if (presented[port].numbered && edge_crossing - hit.stamp > 4) begin
        optional_taken[port]++;
      end
      if (hit.numbered) sent[port].push_back(hit);
    end
  endfunction

  function automatic void prune_hits(int next);
    int limit;
    limit = next - latency - 80;
    foreach (triggers[index]) begin
      if (triggers[index].start - 40 < limit) limit = triggers[index].start - 40;
    end
    for (int port = 0; port < 16; port++) begin
      while (sent[port].size() > 0 && sent[port][0].crossing < limit) begin
        void'(sent[port].pop_front());
      end
    end
  endfunction

  always @(posedge bx_clk) begin
    int          next;
    bit          want_trigger;
    logic [14:0] command;

    crossing = crossing + 1;
    next     = crossing + 1;

    // Port transfers on this edge
    for (int port = 0; port < 16; port++) begin
      if (armed && tdc_ready[port] === 1'b1 && !(core_rst_n && bx_rst_n)) begin
        fail($sformatf("port %0d ready while a reset is asserted", port));
      end
      if (armed && strict_ready && core_rst_n && bx_rst_n && tdc_valid[port] && tdc_ready[port] !== 1'b1) begin
        fail($sformatf("port %0d not ready in normal operation", port));
      end
      if (tdc_valid[port] && tdc_ready[port] === 1'b1) begin
        record_transfer(port, crossing);
        presenting[port] = 1'b0;
      end
    end

    // Live numbering of the next crossing
    // The first number after a crossing reset is not fixed at the ports, so
    // numbering starts only at the first BCR the bench sends.
    if (!bx_rst_n) live_known = 1'b0;
    if (!core_rst_n || !bx_rst_n) reset_settle = next + 10;
    if (frame_bcr.exists(crossing)) begin
      live_known = 1'b1;
      live_value = 0;
      if (first_numbered < 0 || first_numbered < crossing) first_numbered = next;
    end else if (live_known) begin
      live_value = (live_value + 1) % orbit_length;
    end
    if (live_known) live_number[next] = live_value;

    // Frame of the next crossing
    command = 15'd0;
    if (command_at.exists(next)) begin
      command = command_at[next];
    end else if (command_fifo.size() > 0) begin
      command = command_fifo.pop_front();
    end
    if (command[14:12] == CMD_BCR) frame_bcr[next] = 1'b1;

    want_trigger = trigger_at.exists(next);
    if (!want_trigger && random_triggers && next >= trigger_gate && live_known
        && core_rst_n && bx_rst_n && live_number.exists(next - latency)
        && next - latency >= first_numbered && !directed_near(next)
        && trigger_rules_ok(next) && $urandom_range(0, 999_999) < trigger_ppm) begin
      want_trigger = 1'b1;
    end
    if (want_trigger) begin
      if (!trigger_rules_ok(next)) fail($sformatf("bench trigger at %0d breaks the trigger rules", next));
      issue_trigger(next);
    end

    // An ECR applies from the first trigger after its own frame
    if (command[14:12] == CMD_ECR) epoch++;
    dl_frame <= {want_trigger, command};

    // Random hits of the next crossing
    if (!bx_rst_n) flush_ports = 1'b1;
    if (flush_ports) begin
      for (int port = 0; port < 16; port++) begin
        pending[port].delete();
        presenting[port] = 1'b0;
      end
      flush_ports = 1'b0;
    end
    if (traffic_on && live_known && bx_rst_n) begin
      for (int port = 0; port < 16; port++) begin
        if (rate_ppm[port] > 0 && $urandom_range(0, 999_999) < rate_ppm[port]) begin
          hit_t hit;
          int   lateness;
          lateness      = $urandom_range(0, late_max);
          hit.crossing  = next;
          hit.stamp     = next;
          hit.offer     = next + lateness;
          hit.taken     = -1;
          hit.numbered  = 1'b1;
          hit.optional  = 1'b0;
          hit.random    = 1'b1;
          hit.tube      = 5'($urandom_range(0, 23));
          hit.fine      = 5'($urandom_range(0, 31));
          hit.width     = 10'($urandom_range(0, 1023));
          hit.word      = 32'd0;
          pending[port].push_back(hit);
        end
      end
    end

    // Presentation for the next edge
    for (int port = 0; port < 16; port++) begin
      while (!presenting[port]) begin
        int best;
        best = -1;
        foreach (pending[port][index]) begin
          if (pending[port][index].offer <= next) begin
            if (best < 0 || pending[port][index].offer < pending[port][best].offer
                || (pending[port][index].offer == pending[port][best].offer
                    && pending[port][best].random && !pending[port][index].random)) begin
              best = index;
            end
          end
        end
        if (best < 0) break;
        presented[port] = pending[port][best];
        pending[port].delete(best);
        // Random traffic stays out of the 5 to 6 crossing band, where taking is optional
        if (presented[port].random && next - presented[port].crossing > 4) continue;
        if (presented[port].numbered) begin
          int number;
          // An early hit takes the number that its crossing will have
          if (live_number.exists(presented[port].stamp)) begin
            number = live_number[presented[port].stamp];
          end else if (presented[port].stamp > next && live_number.exists(next)) begin
            number = (live_number[next] + presented[port].stamp - next) % orbit_length;
          end else begin
            fail($sformatf("bench hit on port %0d has no crossing number", port));
            continue;
          end
          presented[port].word = {presented[port].tube,
                                  12'(number),
                                  presented[port].fine,
                                  presented[port].width};
        end
        presenting[port] = 1'b1;
      end
      tdc_valid[port] <= presenting[port];
      tdc_data[port]  <= presenting[port] ? presented[port].word : 32'd0;
    end

    if (next % 64 == 0) prune_hits(next);
  end

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  function automatic logic [15:0] crc_update(logic [15:0] crc, logic [31:0] word);
    logic feedback;
    for (int bit_index = 31; bit_index >= 0; bit_index--) begin
      feedback = crc[15] ^ word[bit_index];
      crc      = {crc[14:0], 1'b0};
      if (feedback) crc = crc ^ 16'h1021;
    end
    return crc;
  endfunction

  function automatic int drift_time(int offset, int fine, int t0);
    return 32 * offset + fine - t0;
  endfunction

  // Last hit crossing that the matcher can have compared before a crossing reset
  // The entry of crossing N reaches the partitions about three crossings after N,
  // and no entry of the reset crossing is taken, so two crossings of margin remain.
  function automatic int last_due_crossing(trigger_t record);
    return record.reset_crossing - (record.frame - record.start) + 2;
  endfunction

  // Flags of a block whose window was open at a crossing reset
  function automatic void check_reset_block(trigger_t record, int part, logic [2:0] flags);
    if (flags[1]) begin
      fail($sformatf("trigger %0d sl%0d: cut flag after the crossing reset at %0d",
                     record.frame, part, record.reset_crossing));
    end
    if (flags[2]) return;
    for (int layer = 0; layer < 4; layer++) begin
      int port;
      port = part * 4 + layer;
      foreach (sent[port][index]) begin
        if (sent[port][index].crossing > last_due_crossing(record) && !sent[port][index].optional
            && sent[port][index].crossing >= record.start
            && sent[port][index].crossing < record.start + int'(record.window[part])) begin
          fail($sformatf("trigger %0d sl%0d: not truncated, though its hit of crossing %0d in layer %0d was due after the crossing reset at %0d",
                         record.frame, part, sent[port][index].crossing, layer, record.reset_crossing));
          return;
        end
      end
    end
  endfunction

  // Layer hits against the window
  function automatic void compare_layer(
    input  trigger_t    record,
    input  int          part,
    input  int          layer,
    input  logic [31:0] words [$],
    input  bit          lenient,
    output paired_t     matched [$]
  );
    hit_t  expected [$];
    bit    used     [$];
    int    port;
    int    window;
    int    last_index;
    port   = part * 4 + layer;
    window = int'(record.window[part]);
    matched.delete();

    // Expected hits in crossing order
    foreach (sent[port][index]) begin
      if (sent[port][index].crossing >= record.start
          && sent[port][index].crossing < record.start + window) begin
        int position;
        position = expected.size();
        while (position > 0 && expected[position - 1].crossing > sent[port][index].crossing) position--;
        expected.insert(position, sent[port][index]);
        used.push_back(1'b0);
      end
    end

    last_index = -1;
    foreach (words[word_index]) begin
      logic [31:0] word;
      int          found;
      word  = words[word_index];
      found = -1;
      foreach (expected[index]) begin
        logic [11:0] number;
        number = 12'((int'(record.number) + expected[index].crossing - record.start) % orbit_length);
        if (!used[index] && word[31:27] == expected[index].tube && word[26:15] == number
            && word[14:10] == expected[index].fine && word[9:0] == expected[index].width) begin
          found = index;
          break;
        end
      end
      if (found < 0) begin
        fail($sformatf("trigger %0d sl%0d layer %0d: hit %08h belongs to no hit of the window",
                       record.frame, part, layer, word));
      end else begin
        paired_t entry;
        if (record.reset_crossing >= 0 && expected[found].crossing > last_due_crossing(record)) begin
          fail($sformatf("trigger %0d sl%0d layer %0d: hit of crossing %0d was not due before the crossing reset at %0d",
                         record.frame, part, layer, expected[found].crossing, record.reset_crossing));
        end
        if (found < last_index) begin
          fail($sformatf("trigger %0d sl%0d layer %0d: hit %08h out of crossing order",
                         record.frame, part, layer, word));
        end
        last_index = found;
        used[found] = 1'b1;
        entry.offset = expected[found].crossing - record.start;
        entry.fine   = int'(expected[found].fine);
        entry.tube   = int'(expected[found].tube);
        matched.push_back(entry);
        if (expected[found].optional) probes_found[port]++;
        hits_checked++;
      end
    end

    foreach (expected[index]) begin
      if (!used[index] && !expected[index].optional && !lenient && !record.relaxed) begin
        lost_hits++;
        fail($sformatf("trigger %0d sl%0d layer %0d: hit of crossing %0d tube %0d taken at %0d missing",
                       record.frame, part, layer, expected[index].crossing, expected[index].tube,
                       expected[index].taken));
      end
    end
  endfunction

  // Mean-timer candidates of one block
  function automatic void predict_candidates(
    input  trigger_t    record,
    input  int          part,
    input  paired_t     layers [4][$],
    output logic [31:0] candidates [$]
  );
    candidates.delete();
    for (int set = 0; set < 2; set++) begin
      int loaded [3];
      for (int role = 0; role < 3; role++) begin
        loaded[role] = layers[set + role].size() < PAIR_DEPTH ? layers[set + role].size() : PAIR_DEPTH;
      end
      for (int index_a = 0; index_a < loaded[0]; index_a++) begin
        for (int index_c = 0; index_c < loaded[2]; index_c++) begin
          for (int index_b = 0; index_b < loaded[1]; index_b++) begin
            paired_t hit_a;
            paired_t hit_b;
            paired_t hit_c;
            int      time_a;
            int      time_b;
            int      time_c;
            int      sum;
            bit      tube_ok;
            hit_a  = layers[set][index_a];
            hit_b  = layers[set + 1][index_b];
            hit_c  = layers[set + 2][index_c];
            time_a = drift_time(hit_a.offset, hit_a.fine, int'(record.t0[part]));
            time_b = drift_time(hit_b.offset, hit_b.fine, int'(record.t0[part]));
            time_c = drift_time(hit_c.offset, hit_c.fine, int'(record.t0[part]));
            if (time_a < 0 || time_a > 1023 || time_b < 0 || time_b > 1023 || time_c < 0 || time_c > 1023) continue;
            if (hit_c.tube != hit_a.tube) continue;
            if (set == 0) tube_ok = (hit_b.tube == hit_a.tube - 1) || (hit_b.tube == hit_a.tube);
            else          tube_ok = (hit_b.tube == hit_a.tube) || (hit_b.tube == hit_a.tube + 1);
            if (!tube_ok) continue;
            sum = time_a + 2 * time_b + time_c - 2 * int'(record.tmax[part]);
            if (sum < 0) sum = -sum;
            if (sum <= int'(record.tolerance[part])) begin
              candidates.push_back({TYPE_CANDIDATE, set[0], hit_a.tube[4:0], hit_b.tube != hit_a.tube,
                                    time_a[9:0], time_c[9:0]});
            end
          end
        end
      end
    end
  endfunction

  function automatic void compare_candidates(
    input trigger_t    record,
    input int          part,
    input logic [31:0] received  [$],
    input logic [31:0] predicted [$]
  );
    int expected_count;
    expected_count = predicted.size() < CANDIDATE_MAX ? predicted.size() : CANDIDATE_MAX;
    if (received.size() != expected_count) begin
      fail($sformatf("trigger %0d sl%0d: %0d candidates of %0d found, expected %0d",
                     record.frame, part, received.size(), predicted.size(), expected_count));
    end

    // The first ones found, in search order
    foreach (received[index]) begin
      if (index >= predicted.size() || received[index] != predicted[index]) begin
        fail($sformatf("trigger %0d sl%0d: candidate %0d is %08h, expected %08h",
                       record.frame, part, index, received[index],
                       index < predicted.size() ? predicted[index] : 32'd0));
      end else begin
        candidates_checked++;
      end
    end
  endfunction

  // Hits that a lost trigger should have carried
  function automatic int window_hits(trigger_t record);
    int count;
    count = 0;
    for (int port = 0; port < 16; port++) begin
      foreach (sent[port][index]) begin
        if (sent[port][index].crossing >= record.start && !sent[port][index].optional
            && sent[port][index].crossing < record.start + int'(record.window[port / 4])) count++;
      end
    end
    return count;
  endfunction

  // A track that the pairing buffer held must be among the predicted candidates
  function automatic void check_track(trigger_t record, int part, logic [31:0] predicted [$], bit over_depth);
    track_blocks++;
    for (int set = 0; set < 2; set++) begin
      bit found;
      found = 1'b0;
      foreach (predicted[index]) if (predicted[index] == record.track_candidates[part][set]) found = 1'b1;
      if (found) continue;
      if (over_depth) begin
        track_candidates_lost++;
      end else begin
        fail($sformatf("trigger %0d sl%0d: track candidate %08h of set %0d is not predicted",
                       record.frame, part, record.track_candidates[part][set], set));
      end
    end
  endfunction

  // Trigger of an event header
  function automatic int match_trigger(logic [31:0] header);
    int free_skips;
    int all_skips;
    int field;
    field      = int'(header[3:0]);
    free_skips = 0;
    all_skips  = 0;
    foreach (triggers[index]) begin
      int low;
      int high;
      low  = free_skips < 15 ? free_skips : 15;
      high = all_skips < 15 ? all_skips : 15;
      if (!triggers[index].withheld && triggers[index].number == header[15:4]
          && field >= low && field <= high) return index;
      all_skips++;
      if (!triggers[index].vanish || triggers[index].withheld) free_skips++;
    end
    return -1;
  endfunction

  function automatic void check_event(logic [31:0] words [$]);
    logic [31:0] header;
    logic [31:0] trailer;
    logic [15:0] crc;
    int          index;
    int          position;
    trigger_t    record;
    int          expected_number;

    header  = words[0];
    trailer = words[words.size() - 1];
    events_received++;

    // Trailer count and CRC
    crc = 16'hFFFF;
    for (int word_index = 0; word_index < words.size() - 1; word_index++) begin
      crc = crc_update(crc, words[word_index]);
    end
    if (trailer[15:0] != crc) begin
      fail($sformatf("event trailer CRC %04h, expected %04h", trailer[15:0], crc));
    end
    if (int'(trailer[25:16]) != words.size() - 2) begin
      fail($sformatf("event trailer word count %0d, event holds %0d", trailer[25:16], words.size() - 2));
    end

    // Trigger of the event
    index = match_trigger(header);
    if (index < 0) begin
      if (triggers.size() > 0) begin
        fail($sformatf("event header %08h (number %0d, crossing %0d) matches no trigger, oldest waits at frame %0d with crossing %0d",
                       header, header[26:16], header[15:4], triggers[0].frame, triggers[0].number));
      end else begin
        fail($sformatf("event header %08h matches no trigger in flight", header));
      end
      return;
    end
    for (int skip = 0; skip < index; skip++) begin
      trigger_t lost;
      lost = triggers.pop_front();
      if (lost.withheld) begin
        withheld_seen++;
        continue;
      end
      if (lost.vanish) continue;
      if (allow_withheld) begin
        withheld_seen++;
        withheld_ordinals.push_back(lost.ordinal);
      end else begin
        lost_triggers++;
        lost_hits += window_hits(lost);
        fail($sformatf("trigger at crossing %0d has no event", lost.frame));
      end
    end
    record = triggers.pop_front();

    // Event number
    expected_number = (record.epoch != last_event_epoch) ? 0 : (last_event_number + 1) % 2048;
    if (int'(header[26:16]) != expected_number) begin
      fail($sformatf("trigger %0d: event number %0d, expected %0d", record.frame, header[26:16], expected_number));
    end
    last_event_number = int'(header[26:16]);
    last_event_epoch  = record.epoch;

    // Truncated event
    if (trailer[26] && words.size() != 2) begin
      fail($sformatf("trigger %0d: event trailer truncated with %0d words", record.frame, words.size() - 2));
      return;
    end
    if (trailer[26]) begin
      truncated_events++;
      if (!allow_truncated_events && !record.relaxed) begin
        fail($sformatf("trigger %0d: event truncated", record.frame));
      end
      return;
    end

    position = 1;
    for (int part = 0; part < 4; part++) begin
      paired_t     layers [4][$];
      logic [31:0] received [$];
      logic [31:0] predicted [$];
      logic [2:0]  flags;
      bit          lenient;
      bit          over_depth;
      logic [31:0] word;

      flags   = 3'd0;
      lenient = 1'b0;
      over_depth = 1'b0;
      for (int layer = 0; layer < 4; layer++) begin
        logic [31:0] hit_words [$];
        int          count;
        if (position >= words.size() - 1) begin
          fail($sformatf("trigger %0d: event ends inside sl%0d", record.frame, part));
          return;
        end
        word = words[position++];
        if (word[31:27] != TYPE_LAYER_HEADER || word[26:25] != part[1:0] || word[24:23] != layer[1:0]
            || word[19:10] != 10'd0) begin
          fail($sformatf("trigger %0d: word %08h is not the header of sl%0d layer %0d",
                         record.frame, word, part, layer));
          return;
        end
        if (layer == 0) begin
          flags = word[22:20];
          if (flags[2]) begin
            truncated_blocks++;
            truncated_windows[part]++;
          end
          if (record.reset_crossing >= 0) begin
            check_reset_block(record, part, flags);
          end else if ((flags[2] || flags[1]) && !record.relaxed && !allow_flags) begin
            fail($sformatf("trigger %0d sl%0d: truncated or cut flag %03b", record.frame, part, flags));
          end
          lenient = flags[2] || flags[1];
        end else if (word[22:20] != flags) begin
          fail($sformatf("trigger %0d sl%0d: layer %0d flags differ", record.frame, part, layer));
        end
        count = int'(word[9:0]);
        if (count > PAIR_DEPTH) over_depth = 1'b1;
        for (int hit_index = 0; hit_index < count; hit_index++) begin
          if (position >= words.size() - 1 || words[position][31:27] >= 5'd24) begin
            fail($sformatf("trigger %0d sl%0d layer %0d: fewer hits than the count %0d",
                           record.frame, part, layer, count));
            return;
          end
          hit_words.push_back(words[position++]);
        end
        compare_layer(record, part, layer, hit_words, lenient, layers[layer]);
      end

      // Candidates and trailer
      while (position < words.size() - 1 && words[position][31:27] == TYPE_CANDIDATE) begin
        received.push_back(words[position++]);
      end
      if (position >= words.size() - 1) begin
        fail($sformatf("trigger %0d: sl%0d trailer missing", record.frame, part));
        return;
      end
      word = words[position++];
      if (word[31:27] != TYPE_SL_TRAILER || word[26:25] != part[1:0] || word[24:23] != 2'd0
          || word[19:8] != 12'd0 || word[22:20] != flags || int'(word[7:0]) != received.size()) begin
        fail($sformatf("trigger %0d: bad sl%0d trailer %08h (flags %03b, %0d candidates)",
                       record.frame, part, word, flags, received.size()));
      end
      if (!lenient) begin
        predict_candidates(record, part, layers, predicted);
        compare_candidates(record, part, received, predicted);
        if (record.track) check_track(record, part, predicted, over_depth);
        if (flags[0] != (over_depth || predicted.size() > CANDIDATE_MAX)) begin
          fail($sformatf("trigger %0d sl%0d: candidate loss flag %0d, expected %0d",
                         record.frame, part, flags[0], over_depth || predicted.size() > CANDIDATE_MAX));
        end
      end
      if (flags[0]) cand_loss_windows[part]++;
    end
    if (position != words.size() - 1) begin
      fail($sformatf("trigger %0d: %0d words after the last block", record.frame, words.size() - 1 - position));
    end
  endfunction

  // ==========================================================================
  // Uplink monitor (core_clk)
  // ==========================================================================

  function automatic void take_word(logic [31:0] word);
    if (in_event) begin
      if (word[31:27] == TYPE_EVENT_HEADER || word[31:27] == TYPE_READBACK) begin
        fail($sformatf("word %08h inside an event", word));
      end
      event_words.push_back(word);
      if (word[31:27] == TYPE_EVENT_TRAILER) begin
        in_event = 1'b0;
        check_event(event_words);
        event_words.delete();
      end
    end else if (word[31:27] == TYPE_EVENT_HEADER) begin
      in_event = 1'b1;
      event_words.delete();
      event_words.push_back(word);
    end else if (word[31:27] == TYPE_READBACK) begin
      if (read_expect.size() == 0) begin
        fail($sformatf("readback %08h without a read", word));
      end else begin
        logic [10:0] expected;
        expected = read_expect.pop_front();
        if (word[26:16] != expected) begin
          fail($sformatf("readback %08h, expected target %0d address %02h", word, expected[10:8], expected[7:0]));
        end
        read_result.push_back(word[15:0]);
      end
    end else begin
      fail($sformatf("word %08h outside any record", word));
    end
  endfunction

  // Bench-side fault: +corrupt=N flips one drift-time bit of the Nth candidate received
  function automatic logic [31:0] inject_fault(logic [31:0] word);
    if (corrupt_candidate > 0 && word[31:27] == TYPE_CANDIDATE) begin
      corrupt_candidate--;
      if (corrupt_candidate == 0) word[10] = ~word[10];
    end
    return word;
  endfunction

  always @(posedge core_clk) begin
    core_cycle++;
    if (armed) begin
      if (!core_rst_n) begin
        if (ul_valid !== 1'b0) fail("ul_valid while core_rst_n is asserted");
        in_event   = 1'b0;
        held_valid = 1'b0;
        event_words.delete();
      end else begin
        if (ul_valid !== 1'b0 && ul_valid !== 1'b1) fail("ul_valid unknown");
        if (held_valid && (ul_valid !== 1'b1 || ul_data !== held_data)) begin
          fail("uplink word changed while ul_ready was low");
        end
        if (ul_valid === 1'b1 && ul_ready) take_word(inject_fault(ul_data));
        held_valid = (ul_valid === 1'b1) && !ul_ready;
        held_data  = ul_data;
      end
    end
    case (ready_mode)
      0:       ul_ready <= 1'b1;
      1:       ul_ready <= $urandom_range(0, 9) != 0;
      default: ul_ready <= 1'b0;
    endcase
  end

  // ==========================================================================
  // Stimulus tasks
  // ==========================================================================

  task automatic wait_crossings(int count);
    repeat (count) @(negedge bx_clk);
  endtask

  task automatic wait_until(int target);
    while (crossing < target) @(negedge bx_clk);
  endtask

  task automatic set_traffic(int ppm);
    for (int port = 0; port < 16; port++) rate_ppm[port] = ppm;
  endtask

  task automatic send_hit(int port, int hit_crossing, int lateness, int tube, int fine, int width,
                          bit optional = 1'b0);
    hit_t hit;
    hit.crossing = hit_crossing;
    hit.stamp    = hit_crossing;
    hit.offer    = hit_crossing + lateness;
    hit.taken    = -1;
    hit.numbered = 1'b1;
    hit.optional = optional;
    hit.random   = 1'b0;
    hit.tube     = tube[4:0];
    hit.fine     = fine[4:0];
    hit.width    = width[9:0];
    hit.word     = 32'd0;
    if (hit.offer < crossing + 2) fail("bench hit scheduled in the past");
    pending[port].push_back(hit);
  endtask

  task automatic send_raw(int port, logic [31:0] word);
    hit_t hit;
    hit.crossing = -1_000_000;
    hit.stamp    = -1_000_000;
    hit.offer    = crossing + 1;
    hit.taken    = -1;
    hit.numbered = 1'b0;
    hit.optional = 1'b1;
    hit.random   = 1'b0;
    hit.tube     = word[31:27];
    hit.fine     = word[14:10];
    hit.width    = word[9:0];
    hit.word     = word;
    pending[port].push_back(hit);
  endtask

  function automatic int random_width();
    return $urandom_range(0, 1023);
  endfunction

  task automatic schedule_trigger(int frame);
    if (frame < crossing + 2) fail("bench trigger scheduled in the past");
    trigger_at[frame] = 1'b1;
  endtask

  task automatic schedule_command(int frame, logic [2:0] code, logic [11:0] argument);
    command_at[frame] = {code, argument};
  endtask

  // Called at the later release, so the edges counted are those after it
  task automatic wait_ports_ready();
    int edges;
    edges = 0;
    forever begin
      bit all_ready;
      all_ready = 1'b1;
      for (int port = 0; port < 16; port++) if (tdc_ready[port] !== 1'b1) all_ready = 1'b0;
      if (all_ready) break;
      if (edges == RESET_CROSSINGS) begin
        fail($sformatf("ports not ready %0d crossings after reset", RESET_CROSSINGS));
      end
      if (edges > 200) break;
      @(posedge bx_clk);
      #1;
      edges++;
    end
    @(negedge bx_clk);
  endtask

  // Configuration access
  function automatic void model_write(int target, int address, int value);
    for (int part = 0; part < 4; part++) begin
      if (target == 7 || target == part + 1) begin
        case (address)
          8'h00: part_window[part]    = value & 31;
          8'h01: part_t0[part]        = value & 1023;
          8'h02: part_tmax[part]      = value & 1023;
          8'h03: part_tolerance[part] = value & 63;
          8'h05: part_mask[part]      = value & 15;
          default: ;
        endcase
      end
    end
    if (target == 0 && address == 8'h01) latency = value & 2047;
    if (target == 0 && address == 8'h02) orbit_length = value & 4095;
    if (target == 0 && address == 8'h03) trigger_enable = value[0];
  endfunction

  function automatic void model_defaults();
    latency        = int'(LATENCY_DEFAULT);
    orbit_length   = int'(ORBIT_DEFAULT);
    trigger_enable = 1'b1;
    for (int part = 0; part < 4; part++) begin
      part_window[part]    = int'(WINDOW_DEFAULT);
      part_t0[part]        = 0;
      part_tmax[part]      = int'(TMAX_DEFAULT);
      part_tolerance[part] = int'(TOLERANCE_DEFAULT);
      part_mask[part]      = 15;
    end
  endfunction

  task automatic cfg_write(int target, int address, int value);
    command_fifo.push_back({CMD_CFG_HEAD, 1'b1, target[2:0], address[7:0]});
    command_fifo.push_back({CMD_CFG_DATA, 4'd0, value[15:8]});
    command_fifo.push_back({CMD_CFG_DATA, 4'd0, value[7:0]});
    while (command_fifo.size() > 0) @(negedge bx_clk);
    wait_crossings(8);
    model_write(target, address, value);
  endtask

  task automatic cfg_read(int target, int address, output logic [15:0] data);
    int waited;
    read_result.delete();
    read_expect.push_back({target[2:0], address[7:0]});
    command_fifo.push_back({CMD_CFG_HEAD, 1'b0, target[2:0], address[7:0]});
    waited = 0;
    while (read_result.size() == 0 && waited < 2_000) begin
      @(negedge bx_clk);
      waited++;
    end
    if (read_result.size() == 0) begin
      fail($sformatf("no readback for target %0d address %02h", target, address));
      read_expect.delete();
      data = 16'hxxxx;
    end else begin
      data = read_result.pop_front();
    end
  endtask

  task automatic expect_register(int target, int address, int value, string name);
    logic [15:0] data;
    cfg_read(target, address, data);
    if (data !== value[15:0]) begin
      fail($sformatf("register %s (target %0d address %02h) reads %04h, expected %04h",
                     name, target, address, data, value[15:0]));
    end
  endtask

  // One counter of every layer of every partition, from its layer 0 address
  task automatic expect_layer_counters(int address, string name, int value, string suffix);
    for (int part = 0; part < 4; part++) begin
      for (int layer = 0; layer < 4; layer++) begin
        expect_register(part + 1, address + layer, value, $sformatf("sl%0d %s %0d%s", part, name, layer, suffix));
      end
    end
  endtask

  // Resets
  // Scheduled triggers are dropped where their crossing numbers become undefined
  function automatic void cancel_triggers();
    int frames [$];
    foreach (trigger_at[frame]) if (frame > crossing) frames.push_back(frame);
    foreach (frames[index]) trigger_at.delete(frames[index]);
  endfunction

  function automatic void core_reset_effects();
    epoch++;
    foreach (triggers[index]) begin
      triggers[index].vanish  = 1'b1;
      triggers[index].relaxed = 1'b1;
    end
    for (int port = 0; port < 16; port++) begin
      foreach (sent[port][index]) sent[port][index].optional = 1'b1;
      legal_taken[port]    = 0;
      illegal_taken[port]  = 0;
      optional_taken[port] = 0;
      beyond_taken[port]   = 0;
    end
    read_expect.delete();
    model_defaults();

    // A latency other than the default leaves the trigger numbering undefined until it is restored
    if (run_latency != latency || run_orbit != orbit_length) begin
      cancel_triggers();
      trigger_gate = 1 << 30;
    end
  endfunction

  function automatic void bx_reset_effects();
    foreach (triggers[index]) begin
      // A trigger of the last six crossings may still be cleared with the time FIFO,
      // and a window due in full 40 crossings before the reset keeps every check
      if (judge_reset && triggers[index].frame <= crossing - 6) begin
        if (triggers[index].start + 31 >= crossing - latency - 40) triggers[index].reset_crossing = crossing;
      end else if (triggers[index].frame >= crossing - 40) begin
        triggers[index].vanish  = 1'b1;
        triggers[index].relaxed = 1'b1;
      end
    end
    for (int port = 0; port < 16; port++) begin
      foreach (sent[port][index]) begin
        if (sent[port][index].taken >= crossing - 10) sent[port][index].optional = 1'b1;
      end
    end
    live_known   = 1'b0;
    flush_ports  = 1'b1;
    trigger_gate = 1 << 30;
    cancel_triggers();
  endfunction

  // Assert one or both resets for exactly the minimum length, a set time after a bx_clk edge
  task automatic pulse_reset(bit core, bit bx, real offset_ns, real stagger_ns = 0.0);
    @(posedge bx_clk);
    #(offset_ns);
    if (core) begin
      core_rst_n = 1'b0;
      core_reset_effects();
    end
    if (bx) begin
      bx_rst_n = 1'b0;
      bx_reset_effects();
    end
    #(RESET_CROSSINGS * BX_PERIOD_NS);
    if (stagger_ns >= 0.0) begin
      if (bx) bx_rst_n = 1'b1;
      #(stagger_ns);
      if (core) core_rst_n = 1'b1;
    end else begin
      if (core) core_rst_n = 1'b1;
      #(-stagger_ns);
      if (bx) bx_rst_n = 1'b1;
    end
  endtask

  // Latency and orbit change with triggers disabled, as the top registers require
  task automatic set_timing(int latency_value, int orbit_value);
    run_latency = latency_value;
    run_orbit   = orbit_value;
    if (latency == latency_value && orbit_length == orbit_value) return;
    trigger_gate = 1 << 30;
    cfg_write(0, 8'h03, 0);
    if (latency != latency_value) cfg_write(0, 8'h01, latency_value);
    if (orbit_length != orbit_value) begin
      cfg_write(0, 8'h02, orbit_value);
      cfg_write(7, 8'h04, orbit_value);
    end
    send_bcr();
    cfg_write(0, 8'h03, 1);
  endtask

  // A core reset returns latency and orbit to their defaults
  task automatic restore_after_core_reset();
    set_timing(run_latency, run_orbit);
  endtask

  // Wait for every scheduled trigger and its event
  task automatic wait_scheduled(int limit);
    int last;
    last = crossing;
    foreach (trigger_at[frame]) if (frame > last) last = frame;
    wait_until(last + 1);
    drain(limit);
  endtask

  // Renumber after a crossing reset, then allow triggers one latency on
  task automatic send_bcr();
    int frame;
    frame = crossing + 3;
    schedule_command(frame, CMD_BCR, 12'd0);
    wait_until(frame + 1);
    trigger_gate = frame + 1 + latency;
  endtask

  task automatic send_ecr();
    int frame;
    frame = crossing + 3;
    while (trigger_at.exists(frame) || command_at.exists(frame)) frame++;
    schedule_command(frame, CMD_ECR, 12'd0);
    wait_until(frame + 1);
    if (trigger_gate < frame + 2) trigger_gate = frame + 2;
  endtask

  task automatic startup(int start_latency = int'(LATENCY_DEFAULT), int start_orbit = int'(ORBIT_DEFAULT));
    model_defaults();
    trigger_gate = 1 << 30;
    relax_from   = 1 << 30;
    relax_to     = -1;
    first_numbered = -1;
    late_max     = 4;
    #1;
    core_rst_n = 1'b0;
    bx_rst_n   = 1'b0;

    // Reset in test mode, which passes the reset pins straight through
    test_mode = 1'b1;
    repeat (RESET_CROSSINGS) @(posedge bx_clk);
    armed = 1'b1;
    #(real'($urandom_range(0, 2000)) / 100.0);
    bx_rst_n   = 1'b1;
    core_rst_n = 1'b1;
    wait_ports_ready();
    wait_crossings(4);
    if (ul_valid !== 1'b0) fail("uplink not idle after a reset in test mode");

    // One word a crossing keeps every port ready
    strict_ready = 1'b1;
    for (int index = 0; index < 14; index++) begin
      for (int port = 0; port < 16; port++) send_raw(port, {5'd31, 12'd0, 5'(index), 10'(port)});
    end
    wait_crossings(24);
    strict_ready = 1'b0;
    for (int port = 0; port < 16; port++) begin
      if (presenting[port] || pending[port].size() != 0) fail($sformatf("port %0d still holds test-mode words", port));
      illegal_taken[port] = 0;
    end

    // Functional reset after test
    core_rst_n = 1'b0;
    bx_rst_n   = 1'b0;
    repeat (2) @(posedge bx_clk);
    test_mode = 1'b0;
    repeat (2) @(posedge bx_clk);
    #(real'($urandom_range(0, 2000)) / 100.0);
    #(RESET_CROSSINGS * BX_PERIOD_NS);
    if ($urandom_range(0, 1)) begin
      bx_rst_n = 1'b1;
      #(real'($urandom_range(0, 3000)) / 100.0);
      core_rst_n = 1'b1;
    end else begin
      core_rst_n = 1'b1;
      #(real'($urandom_range(0, 3000)) / 100.0);
      bx_rst_n = 1'b1;
    end
    wait_ports_ready();
    wait_crossings(8);
    send_bcr();
    set_timing(start_latency, start_orbit);
  endtask

  // Every word taken at a port is written, dropped late or illegal, or dropped on overflow
  task automatic check_hit_accounting(bit expect_no_drops);
    for (int port = 0; port < 16; port++) begin
      logic [15:0] written;
      logic [15:0] late;
      logic [15:0] overflow;
      cfg_read(port / 4 + 1, 8'h20 + port % 4, written);
      cfg_read(port / 4 + 1, 8'h10 + port % 4, late);
      cfg_read(port / 4 + 1, 8'h14 + port % 4, overflow);
      if (int'(written) + int'(late) + int'(overflow) != legal_taken[port] + illegal_taken[port]) begin
        fail($sformatf("sl%0d layer %0d: %0d written, %0d late, %0d overflow, but %0d words taken",
                       port / 4, port % 4, written, late, overflow, legal_taken[port] + illegal_taken[port]));
      end
      if (expect_no_drops && (int'(written) > legal_taken[port] - beyond_taken[port]
                              || int'(written) < legal_taken[port] - beyond_taken[port] - optional_taken[port])) begin
        fail($sformatf("sl%0d layer %0d: %0d hits written of %0d, %0d of them 5 or 6 and %0d over 6 crossings late",
                       port / 4, port % 4, written, legal_taken[port], optional_taken[port], beyond_taken[port]));
      end
    end
    for (int part = 0; part < 4; part++) begin
      expect_register(part + 1, 8'h1D, truncated_windows[part], $sformatf("sl%0d truncated", part));
    end
  endtask

  function automatic int open_triggers();
    int count;
    count = 0;
    foreach (triggers[index]) if (!triggers[index].vanish) count++;
    return count;
  endfunction

  task automatic drain(int limit);
    int waited;
    waited = 0;
    while (open_triggers() > 0 && waited < limit) begin
      @(negedge bx_clk);
      waited++;
    end
  endtask

  // Drain and summary of one sequence
  task automatic end_sequence();
    traffic_on      = 1'b0;
    random_triggers = 1'b0;
    if (ready_mode == 2) ready_mode = 1;
    drain(latency + 4000);
    wait_crossings(40);
    foreach (triggers[index]) begin
      if (!triggers[index].vanish) begin
        lost_triggers++;
        lost_hits += window_hits(triggers[index]);
        fail($sformatf("trigger at crossing %0d has no event", triggers[index].frame));
      end
    end
    triggers.delete();
    wait_crossings(100);
    if (in_event) fail("uplink stopped inside an event");
    $display("SUMMARY triggers %0d events %0d truncated %0d blocks truncated %0d withheld %0d hits %0d candidates %0d errors %0d",
             triggers_sent, events_received, truncated_events, truncated_blocks, withheld_seen, hits_checked,
             candidates_checked, error_count);
    if (error_count == 0 && events_received == 0) fail("no event was checked");
  endtask

  // Verdict over every sequence of the run
  task automatic report_verdict();
    $display("FIGURE cycles %0d", core_cycle);
    if (error_count == 0) $display("BENCH PASS");
    else                  $display("BENCH FAIL");
    $finish;
  endtask

  task automatic finish_run();
    end_sequence();
    report_verdict();
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // Design point with measured figures
  task automatic run_workload();
    int          target_triggers;
    int          traffic_start;
    int          traffic_stop;
    int          trigger_start;
    int          triggers_at_start;
    int          hits_at_start;
    int          hits_total;
    real         seconds;
    logic [15:0] data;
    if (!$value$plusargs("triggers=%d", target_triggers)) target_triggers = 400;
    startup();
    strict_ready = 1'b1;
    ready_mode   = 1;
    set_traffic(HIT_PPM);
    traffic_on    = 1'b1;
    traffic_start = crossing;
    hits_at_start = 0;
    for (int port = 0; port < 16; port++) hits_at_start += legal_taken[port];
    trigger_ppm     = TRIGGER_PPM;
    random_triggers = 1'b1;

    // Windows across the orbit wrap, with hits up to 4 crossings late on both sides
    for (int orbit_index = 0; orbit_index < 4; orbit_index++) begin
      int wrap;
      wrap = first_numbered + orbit_length * (orbit_index + 1);
      schedule_trigger(wrap - 8 + latency);
      for (int port = 0; port < 16; port++) begin
        for (int offset = -4; offset <= 4; offset += 2) begin
          send_hit(port, wrap + offset + port % 2, 4, $urandom_range(0, 23), $urandom_range(0, 31), random_width());
        end
      end
    end
    wait_until(trigger_gate);
    trigger_start     = crossing;
    triggers_at_start = triggers_sent;
    $display("FIGURE traffic_start_ns %0.0f", $realtime);
    while (triggers_sent - triggers_at_start < target_triggers) @(negedge bx_clk);
    random_triggers = 1'b0;
    traffic_stop = crossing;
    traffic_on   = 1'b0;
    $display("FIGURE traffic_end_ns %0.0f", $realtime);
    hits_total = -hits_at_start;
    for (int port = 0; port < 16; port++) hits_total += legal_taken[port];
    seconds = real'(traffic_stop - traffic_start) * BX_PERIOD_NS * 1.0e-9;
    $display("FIGURE tube_rate_khz %0.1f", real'(hits_total) / (16.0 * 24.0) / seconds / 1000.0);
    seconds = real'(traffic_stop - trigger_start) * BX_PERIOD_NS * 1.0e-9;
    $display("FIGURE trigger_rate_khz %0.1f", real'(triggers_sent - triggers_at_start) / seconds / 1000.0);
    $display("FIGURE window_bx %0d", part_window[0]);

    // Drain, then counters
    drain(latency + 4000);
    wait_crossings(30);
    check_hit_accounting(1'b1);
    expect_register(0, 8'h00, 16'hC0DE, "id");
    expect_register(0, 8'h10, triggers_sent, "triggers");
    expect_register(0, 8'h11, 0, "withheld");
    expect_register(0, 8'h12, events_received, "events");
    expect_register(5, 8'h00, 16'hDEAD, "target 5");
    expect_register(7, 8'h00, 16'hDEAD, "read of target 7");
    for (int part = 0; part < 4; part++) begin
      expect_register(part + 1, 8'h1C, cand_loss_windows[part], $sformatf("sl%0d cand_loss", part));
    end
    $display("FIGURE lost_hits %0d", lost_hits);
    $display("FIGURE lost_triggers %0d", lost_triggers + triggers.size());
    finish_run();
  endtask

  // Window with more hits in one layer than the pairing buffer holds
  task automatic run_r1_pair_overflow();
    int base;
    startup();
    base = trigger_gate + 10;

    // Window 1: 12 hits in one layer of each partition and a straight track
    for (int part = 0; part < 4; part++) begin
      int full_layer;
      full_layer = part;
      for (int layer = 0; layer < 4; layer++) begin
        send_hit(part * 4 + layer, base - latency + 7, 0, 5 + part, 26, random_width());
      end
      for (int offset = 0; offset < PAIR_DEPTH + 4; offset++) begin
        if (offset == 7) continue;
        send_hit(part * 4 + full_layer, base - latency + offset, 0, $urandom_range(12, 23),
                 $urandom_range(0, 31), random_width());
      end
    end
    schedule_trigger(base);

    // Window 2: tolerance edges without loss
    for (int part = 0; part < 4; part++) begin
      int start;
      start = base + 60 - latency;
      send_hit(part * 4 + 0, start + 7, 1, 10, 26, random_width());
      send_hit(part * 4 + 1, start + 7, 2, 9, 30, random_width());
      send_hit(part * 4 + 2, start + 7, 0, 10, 26, random_width());
      send_hit(part * 4 + 0, start + 3, 0, 15, 26, random_width());
      send_hit(part * 4 + 1, start + 11, 3, 15, 26, random_width());
      send_hit(part * 4 + 2, start + 7, 4, 15, 31, random_width());
      send_hit(part * 4 + 3, start + 7, 1, 9, 26 - part, random_width());
      send_hit(part * 4 + 0, start + 7, 0, 20, 26, random_width());
      send_hit(part * 4 + 1, start + 7, 0, 20, 26, random_width());
      send_hit(part * 4 + 2, start + 8, 0, 20, 3, random_width());
    end
    schedule_trigger(base + 60);

    // Window 3: more than 16 candidates in u_sl2
    for (int layer = 0; layer < 4; layer++) begin
      for (int offset = 5; offset < 10; offset++) begin
        send_hit(8 + layer, base + 120 - latency + offset, 0, 5, 26, random_width());
      end
    end
    schedule_trigger(base + 120);
    wait_until(base + 200);
    drain(4000);

    // Window 4: six tracks that use every pairing slot of every layer
    base = crossing + latency + 20;
    for (int part = 0; part < 4; part++) begin
      for (int track = 0; track < PAIR_DEPTH; track++) begin
        int tube;
        tube = 2 + 3 * track;
        send_hit(part * 4 + 0, base - latency + track + 1, 0, tube, 0, random_width());
        send_hit(part * 4 + 2, base - latency + track + 1, 0, tube, 0, random_width());
        send_hit(part * 4 + 1, base - latency + 14 - track, 0, tube, 20, random_width());
        send_hit(part * 4 + 3, base - latency + 14 - track, 0, tube, 20, random_width());
      end
    end
    schedule_trigger(base);
    wait_until(base + 20);
    drain(4000);

    // Window 5: a drift time below zero still holds its pairing slot in u_sl3
    cfg_write(4, 8'h01, 100);
    cfg_write(4, 8'h02, 440);
    base = crossing + latency + 20;
    send_hit(12, base - latency + 2, 0, 7, 0, random_width());
    for (int offset = 3; offset < 8; offset++) begin
      send_hit(12, base - latency + offset, 0, 12 + offset, 9, random_width());
    end
    send_hit(12, base - latency + 10, 0, 3, 0, random_width());
    send_hit(13, base - latency + 10, 0, 3, 0, random_width());
    send_hit(14, base - latency + 10, 0, 3, 0, random_width());
    send_hit(15, base - latency + 10, 0, 3, 0, random_width());
    schedule_trigger(base);
    wait_until(base + 20);
    drain(4000);

    // Window 6: the hit just after the window would complete a track
    // Only the window's own hits may reach the pairing buffer, so no candidate is expected.
    base = crossing + latency + 20;
    for (int part = 0; part < 3; part++) begin
      int window;
      int time_a;
      int time_b;
      int time_c;
      window = part_window[part];
      time_a = 32 * window - part_t0[part];
      time_b = (2 * part_tmax[part] - time_a) / 3;
      time_c = 2 * part_tmax[part] - time_a - 2 * time_b;
      send_hit(part * 4 + 0, base - latency + 1, 0, 4, 0, random_width());
      send_hit(part * 4 + 0, base - latency + window, 0, 10, 0, random_width());
      send_hit(part * 4 + 1, base - latency + (time_b + part_t0[part]) / 32, 0, 10, (time_b + part_t0[part]) % 32,
               random_width());
      send_hit(part * 4 + 2, base - latency + (time_c + part_t0[part]) / 32, 0, 10, (time_c + part_t0[part]) % 32,
               random_width());
    end
    schedule_trigger(base);
    wait_until(base + 40);
    drain(4000);
    if (candidates_checked == 0) fail("no candidate was checked");

    for (int part = 0; part < 4; part++) begin
      expect_register(part + 1, 8'h1C, cand_loss_windows[part], $sformatf("sl%0d cand_loss", part));
    end
    if (cand_loss_windows[0] != 1 || cand_loss_windows[1] != 1 || cand_loss_windows[2] != 2
        || cand_loss_windows[3] != 2) begin
      fail($sformatf("candidate loss windows %0d %0d %0d %0d", cand_loss_windows[0], cand_loss_windows[1],
                     cand_loss_windows[2], cand_loss_windows[3]));
    end
    end_sequence();
  endtask

  // Trigger sharing a frame with a BCR and with configuration frames
  task automatic run_r2_shared_frame();
    int          shared;
    int          head;
    logic [15:0] data;
    startup();
    set_traffic(HIT_PPM);
    traffic_on = 1'b1;
    shared = trigger_gate + 40;

    // Trigger and BCR in one frame, windows on both sides of the BCR
    schedule_trigger(shared - 30);
    schedule_trigger(shared);
    schedule_command(shared, CMD_BCR, 12'd0);
    schedule_trigger(shared + 40);
    schedule_trigger(shared + latency - 30);
    schedule_trigger(shared + latency);
    schedule_trigger(shared + latency + 3);
    schedule_trigger(shared + latency + 40);
    schedule_trigger(shared + latency + 80);

    // Trigger and ECR in one frame, the trigger keeps the old event number
    schedule_trigger(shared + latency + 110);
    schedule_command(shared + latency + 110, CMD_ECR, 12'd0);

    // Trigger and configuration frames: read head, write head, both data frames
    head = shared + latency + 120;
    read_expect.push_back({3'd0, 8'h00});
    schedule_command(head, CMD_CFG_HEAD, {1'b0, 3'd0, 8'h00});
    schedule_trigger(head);
    schedule_command(head + 30, CMD_CFG_HEAD, {1'b1, 3'd2, 8'h03});
    schedule_trigger(head + 30);
    schedule_command(head + 33, CMD_CFG_DATA, 12'h000);
    schedule_trigger(head + 33);
    schedule_command(head + 70, CMD_CFG_DATA, 12'd9);
    schedule_trigger(head + 70);
    wait_until(head + 71);
    wait_crossings(8);
    model_write(2, 8'h03, 9);
    schedule_trigger(crossing + 40);
    wait_until(head + 150);
    traffic_on = 1'b0;
    drain(4000);
    if (read_result.size() != 1 || read_result[0] != 16'hC0DE) begin
      fail("read of id sharing a frame with a trigger gave no or a wrong record");
    end
    read_result.delete();
    expect_register(2, 8'h03, 9, "sl1 tolerance");
    expect_register(0, 8'h10, triggers_sent, "triggers");

    // Four reads back to back come out in order
    begin
      int          addresses [4] = '{8'h00, 8'h01, 8'h02, 8'h04};
      int          targets   [4] = '{0, 0, 0, 4};
      int          values    [4] = '{16'hC0DE, 501, 3564, 3564};
      int          waited;
      for (int index = 0; index < 4; index++) begin
        read_expect.push_back({targets[index][2:0], addresses[index][7:0]});
        command_fifo.push_back({CMD_CFG_HEAD, 1'b0, targets[index][2:0], addresses[index][7:0]});
      end
      waited = 0;
      while (read_result.size() < 4 && waited < 2000) begin
        @(negedge bx_clk);
        waited++;
      end
      if (read_result.size() != 4) fail($sformatf("%0d of 4 queued reads answered", read_result.size()));
      foreach (read_result[index]) begin
        if (read_result[index] != values[index][15:0]) begin
          fail($sformatf("queued read %0d gave %04h, expected %04h", index, read_result[index], values[index][15:0]));
        end
      end
      read_result.delete();
    end

    // Reserved commands, a write cut short by a head, and stray data
    command_fifo.push_back({3'd5, 12'h123});
    command_fifo.push_back({3'd6, 12'h000});
    command_fifo.push_back({3'd7, 12'hFFF});
    command_fifo.push_back({CMD_CFG_HEAD, 1'b1, 3'd3, 8'h03});
    command_fifo.push_back({CMD_CFG_DATA, 4'd0, 8'h00});
    expect_register(3, 8'h03, int'(TOLERANCE_DEFAULT), "sl2 tolerance after a cut write");
    command_fifo.push_back({CMD_CFG_DATA, 4'd0, 8'h05});
    expect_register(3, 8'h03, int'(TOLERANCE_DEFAULT), "sl2 tolerance after stray data");
    expect_register(0, 8'h14, 3, "reserved");

    // Read-only and unused addresses
    cfg_write(0, 8'h00, 16'h1234);
    cfg_write(0, 8'h10, 16'h0055);
    cfg_write(1, 8'h10, 16'h0077);
    cfg_write(1, 8'h06, 16'h0033);
    expect_register(0, 8'h00, 16'hC0DE, "id after a write");
    expect_register(0, 8'h10, triggers_sent, "triggers after a write");
    expect_register(0, 8'h03, 1, "control");
    expect_register(0, 8'h20, 0, "unused top address");
    expect_register(1, 8'h10, 0, "sl0 late after a write");
    expect_register(1, 8'h06, 0, "unused sl0 address");
    expect_register(1, 8'h30, 0, "unused sl0 address 30");
    expect_layer_counters(8'h18, "lag", 0, "");

    // Partition settings read back
    cfg_write(2, 8'h01, 16'hFC00 | 16'd333);
    cfg_write(2, 8'h02, 16'hFC00 | 16'd777);
    cfg_write(3, 8'h04, 16'hF000 | 16'd3000);
    cfg_write(4, 8'h05, 16'hFFF6);
    expect_register(2, 8'h01, 333, "sl1 t0");
    expect_register(2, 8'h02, 777, "sl1 tmax");
    expect_register(3, 8'h04, 3000, "sl2 orbit");
    expect_register(4, 8'h05, 6, "sl3 layer_mask");
    expect_register(1, 8'h01, 0, "sl0 t0");
    expect_register(1, 8'h02, int'(TMAX_DEFAULT), "sl0 tmax");
    expect_register(2, 8'h00, int'(WINDOW_DEFAULT), "sl1 window");
    expect_register(1, 8'h04, int'(ORBIT_DEFAULT), "sl0 orbit after other writes");
    expect_register(2, 8'h04, int'(ORBIT_DEFAULT), "sl1 orbit after other writes");
    expect_register(2, 8'h03, part_tolerance[1], "sl1 tolerance after other writes");

    // Seven reads against a stalled uplink
    // Four records wait, and the uplink's output word and skid word are taken to count apart
    // from them, so four to six come out, in order, and the rest are dropped.
    begin
      int addresses [7] = '{8'h00, 8'h01, 8'h02, 8'h03, 8'h10, 8'h11, 8'h14};
      int values    [7];
      values = '{16'hC0DE, latency, orbit_length, 1, triggers_sent, 0, 3};
      ready_mode = 2;
      wait_crossings(4);
      foreach (addresses[index]) begin
        read_expect.push_back({3'd0, addresses[index][7:0]});
        command_fifo.push_back({CMD_CFG_HEAD, 1'b0, 3'd0, addresses[index][7:0]});
      end
      wait_crossings(60);
      if (read_result.size() != 0) fail("readback sent while ul_ready was low");
      ready_mode = 0;
      wait_crossings(60);
      if (read_result.size() < 4 || read_result.size() > 6) begin
        fail($sformatf("%0d of 7 reads against a stalled uplink answered", read_result.size()));
      end
      foreach (read_result[index]) begin
        if (read_result[index] != values[index][15:0]) begin
          fail($sformatf("waiting read %0d gave %04h, expected %04h", index, read_result[index], values[index][15:0]));
        end
      end
      read_result.delete();
      read_expect.delete();
    end
    end_sequence();
  endtask

  // Both sequences above in one run
  // The second one starts with the full reset of a new run, and the bench state
  // is cleared before it, so each keeps every check of its own run.
  task automatic run_r1_r2_directed();
    $display("sequence r1_pair_overflow");
    run_r1_pair_overflow();
    clear_run_state();
    $display("sequence r2_shared_frame");
    run_r2_shared_frame();
  endtask

  // Hits at the first and last crossing of every window and just outside
  task automatic run_r3_window_edges();
    int base;
    int windows [4];
    startup();
    cfg_write(7, 8'h00, 16);
    cfg_write(2, 8'h00, 1);
    cfg_write(3, 8'h00, 31);
    cfg_write(4, 8'h00, 7);
    expect_register(1, 8'h00, 16, "sl0 window");
    expect_register(2, 8'h00, 1, "sl1 window");
    expect_register(3, 8'h00, 31, "sl2 window");
    expect_register(4, 8'h00, 7, "sl3 window");
    cfg_write(4, 8'h05, 4'b1011);
    expect_register(4, 8'h05, 4'b1011, "sl3 layer_mask");
    for (int part = 0; part < 4; part++) windows[part] = part_window[part];
    base = crossing + latency + 60;
    if (base < trigger_gate + 10) base = trigger_gate + 10;

    for (int trigger_index = 0; trigger_index < 8; trigger_index++) begin
      int frame;
      int start;
      int lateness;
      frame    = base + 50 * trigger_index;
      start    = frame - latency;
      for (int part = 0; part < 4; part++) begin
        for (int layer = 0; layer < 4; layer++) begin
          int port;
          port     = part * 4 + layer;
          lateness = (trigger_index * 2 + layer) % 5;
          send_hit(port, start - 1, lateness, $urandom_range(0, 23), $urandom_range(0, 31), random_width());
          send_hit(port, start, lateness, $urandom_range(0, 23), $urandom_range(0, 31), random_width());
          if (windows[part] > 1) begin
            send_hit(port, start + windows[part] - 1, lateness, $urandom_range(0, 23),
                     $urandom_range(0, 31), random_width());
          end
          send_hit(port, start + windows[part], lateness, $urandom_range(0, 23),
                   $urandom_range(0, 31), random_width());
        end
      end
      schedule_trigger(frame);
    end

    // Overlapping windows three crossings apart
    begin
      int frame;
      frame = base + 50 * 8;
      for (int port = 0; port < 16; port++) begin
        int window;
        window = windows[port / 4];
        send_hit(port, frame - latency, port % 5, 1, 1, 1);
        send_hit(port, frame - latency + 3, port % 5, 2, 2, 2);
        if (window > 1) send_hit(port, frame + 3 - latency + window - 1, port % 5, 3, 3, 3);
        send_hit(port, frame + 3 - latency + window, port % 5, 4, 4, 4);
      end
      schedule_trigger(frame);
      schedule_trigger(frame + 3);
    end

    // A hit in every crossing of the longest window
    begin
      int frame;
      frame = base + 50 * 8 + 60;
      for (int port = 8; port < 12; port++) begin
        for (int offset = 0; offset < windows[2]; offset++) begin
          send_hit(port, frame - latency + offset, 0, $urandom_range(0, 23), $urandom_range(0, 31), random_width());
        end
      end
      schedule_trigger(frame);
    end
    wait_until(base + 50 * 8 + 80);
    drain(latency + 4000);
    wait_crossings(20);
    expect_register(4, 8'h22, 0, "sl3 hits of the masked layer");
    expect_register(4, 8'h12, 0, "sl3 late of the masked layer");
    early_burst(240);
    early_ramp(150, 1);
    early_ramp(150, 2);
    finish_run();
  endtask

  // A hit in every crossing on every port, early and then in mixed order
  // Hits two crossings early stay longest in the reorder stages and keep them
  // nearly full, and the mixed lateness then inserts hits between held ones.
  // No hit may be lost, and every port must be ready after the burst.
  task automatic early_burst(int length);
    int burst;
    int not_ready;
    burst     = crossing + 10;
    not_ready = 0;
    for (int offset = 0; offset < length; offset++) begin
      for (int port = 0; port < 16; port++) begin
        int lateness;
        lateness = (offset < length / 2) ? -2 : $urandom_range(0, 6) - 2;
        send_hit(port, burst + offset - lateness, lateness, $urandom_range(0, 23), $urandom_range(0, 31),
                 random_width());
      end
    end
    for (int frame = burst + latency + 12; frame < burst + latency + length; frame += 40) schedule_trigger(frame);
    while (crossing < burst + length + 20) begin
      @(negedge bx_clk);
      for (int port = 0; port < 16; port++) if (tdc_ready[port] !== 1'b1) not_ready++;
    end
    for (int port = 0; port < 16; port++) begin
      if (tdc_ready[port] !== 1'b1 || presenting[port] || pending[port].size() != 0) begin
        fail($sformatf("port %0d not ready or still holding hits after the early burst", port));
      end
    end
    $display("early burst: %0d port crossings not ready", not_ready);
    wait_until(burst + latency + length + 20);
    drain(4000);
    wait_crossings(20);
    check_hit_accounting(1'b1);
  endtask

  // A hit in every crossing on every port, offered ever earlier
  // The words are offered one crossing earlier every nine crossings, or two
  // earlier every eighteen, so after their wait in the crossing FIFO they are
  // still measured about two crossings early and each one stays nine crossings
  // in its reorder stage. The FIFOs then fill and ready falls, which never
  // happens at the design point. A step of two leaves two crossings in a row
  // without a hit. Hits this early may be dropped, but every word taken must be
  // written or counted, and those in a window must come out once and in
  // crossing order. Windows of 31 crossings, 32 apart, cover every hit, and
  // their events of about 520 words keep at most six triggers outstanding.
  task automatic early_ramp(int length, int step);
    int burst;
    int not_ready;
    cfg_write(7, 8'h00, 31);
    burst     = crossing + 10;
    not_ready = 0;
    for (int offset = 0; offset < length; offset++) begin
      for (int port = 0; port < 16; port++) begin
        int hit_crossing;
        hit_crossing = burst + offset + 2 + step * (offset / (9 * step));
        send_hit(port, hit_crossing, burst + offset - hit_crossing, $urandom_range(0, 23), $urandom_range(0, 31),
                 random_width(), 1'b1);
      end
    end
    for (int frame = burst + latency + 2; frame < burst + latency + length + 24; frame += 32) schedule_trigger(frame);
    while (crossing < burst + length + 40) begin
      @(negedge bx_clk);
      for (int port = 0; port < 16; port++) if (tdc_ready[port] !== 1'b1) not_ready++;
    end
    $display("early ramp in steps of %0d: %0d port crossings not ready", step, not_ready);
    wait_until(burst + latency + length + 40);
    drain(4000);
    wait_crossings(20);
    check_hit_accounting(1'b0);
  endtask

  // Single hits into an empty buffer, including the first one after each reset
  task automatic single_hits(int count);
    for (int index = 0; index < count; index++) begin
      int port;
      int hit_crossing;
      int offset;
      port         = $urandom_range(0, 15);
      hit_crossing = crossing + 3;
      offset       = $urandom_range(0, 15);
      if (offset > hit_crossing - first_numbered) offset = hit_crossing - first_numbered;
      send_hit(port, hit_crossing, $urandom_range(0, 4), $urandom_range(0, 23), $urandom_range(0, 31), random_width());
      schedule_trigger(hit_crossing + latency - offset);
      wait_crossings(30);
    end
  endtask

  task automatic first_hit_probe();
    int hit_crossing;
    hit_crossing = crossing + 2;
    for (int port = 0; port < 16; port++) begin
      send_hit(port, hit_crossing, 0, port + 4, 7, port * 9);
    end
    schedule_trigger(hit_crossing + latency - 2);
  endtask

  task automatic run_r4_empty_buffer();
    startup(300);
    first_hit_probe();
    wait_crossings(30);
    single_hits(12);

    // Core reset alone, with triggers withheld while the latency is restored
    wait_scheduled(2000);
    wait_crossings(20);
    pulse_reset(1'b1, 1'b0, 5.0);
    wait_ports_ready();
    trigger_gate = 1 << 30;
    cfg_write(0, 8'h03, 0);
    schedule_trigger(crossing + 4);
    schedule_trigger(crossing + 8);
    wait_crossings(12);
    cfg_write(0, 8'h01, run_latency);
    send_bcr();
    cfg_write(0, 8'h03, 1);
    send_ecr();
    first_hit_probe();
    wait_crossings(30);
    single_hits(12);

    // Crossing reset alone
    wait_scheduled(2000);
    expect_register(0, 8'h11, 2, "withheld after the core reset");
    wait_crossings(20);
    pulse_reset(1'b0, 1'b1, 13.0);
    wait_ports_ready();
    wait_crossings(8);
    send_bcr();
    send_ecr();
    first_hit_probe();
    wait_crossings(30);
    single_hits(12);
    wait_crossings(latency + 40);
    finish_run();
  endtask

  // Resets alone and together, with the release stepped through the crossing period
  task automatic run_r5_resets();
    int          kinds [8] = '{1, 2, 3, 1, 2, 3, 1, 2};
    logic [15:0] counts_before [4];
    logic [15:0] after;
    startup();
    set_traffic(HIT_PPM);
    ready_mode      = 1;
    traffic_on      = 1'b1;
    trigger_ppm     = TRIGGER_PPM;
    random_triggers = 1'b1;
    wait_until(trigger_gate + 100);

    for (int step = 0; step < 8; step++) begin
      bit  core;
      bit  bx;
      real offset;
      real stagger;
      int  probe_crossing;
      int  probe_frame;
      core    = kinds[step][0];
      bx      = kinds[step][1];
      offset  = BX_PERIOD_NS * real'(step) / 8.0;
      stagger = (step == 2) ? 9.0 : (step == 5) ? -14.0 : 0.0;
      wait_crossings($urandom_range(20, 200));

      // Quiet one layer of each partition and read its hit counter
      for (int part = 0; part < 4; part++) rate_ppm[part * 4 + step % 4] = 0;
      if (part_tolerance[0] != 9) cfg_write(7, 8'h03, 9);
      wait_crossings(12);
      if (!core) begin
        for (int part = 0; part < 4; part++) cfg_read(part + 1, 8'h20 + step % 4, counts_before[part]);
      end

      random_triggers = 1'b0;
      pulse_reset(core, bx, offset, stagger);
      trigger_gate = 1 << 30;

      // First crossing after release
      if (bx) begin
        for (int port = 0; port < 16; port++) send_raw(port, {5'(port), 12'd0, 5'd3, 10'(port)});
      end else begin
        probe_crossing = crossing + 1;
        for (int port = 0; port < 16; port++) begin
          hit_t hit;
          hit.crossing = probe_crossing;
          hit.stamp    = probe_crossing;
          hit.offer    = probe_crossing;
          hit.taken    = -1;
          hit.numbered = 1'b1;
          hit.optional = 1'b0;
          hit.random   = 1'b0;
          hit.tube     = 5'(port);
          hit.fine     = 5'd3;
          hit.width    = 10'(port);
          hit.word     = 32'd0;
          pending[port].push_back(hit);
        end
      end
      wait_ports_ready();
      wait_crossings(8);
      if (core) restore_after_core_reset();
      if (bx) send_bcr();
      send_ecr();
      probe_frame = crossing;
      if (!bx) begin
        trigger_gate = crossing + 2;
        probe_frame  = probe_crossing + latency - 5;
        schedule_trigger(probe_frame);
      end
      wait_crossings(12);
      for (int part = 0; part < 4; part++) begin
        int expected;
        expected = core ? 1 : int'(counts_before[part]) + 1;
        cfg_read(part + 1, 8'h20 + step % 4, after);
        if (after !== 16'(expected)) begin
          fail($sformatf("reset step %0d: sl%0d layer %0d hit counter %0d, expected %0d",
                         step, part, step % 4, after, expected));
        end
      end
      expect_register(step % 4 + 1, 8'h03, core ? int'(TOLERANCE_DEFAULT) : 9, "tolerance after a reset");
      for (int part = 0; part < 4; part++) rate_ppm[part * 4 + step % 4] = HIT_PPM;
      random_triggers = 1'b1;
      wait_until(trigger_gate + 60);
      wait_until(probe_frame + 40);
    end
    wait_crossings(200);
    end_sequence();
  endtask

  // Long uplink stall under traffic
  task automatic stall_run(int stall_crossings, bit relax_window, int dense_ppm = 0);
    int stall_start;
    int stall_end;
    int rate_before [16];

    // Dense u_sl3 traffic from before the stall to its end
    // Its blocks are then longer than its credits, so its readout stops inside
    // a block while all eight slots are in use, and its buffers wrap.
    rate_before = rate_ppm;
    if (dense_ppm > 0) begin
      for (int port = 12; port < 16; port++) rate_ppm[port] = dense_ppm;
    end
    allow_withheld         = 1'b1;
    allow_truncated_events = 1'b1;
    ready_mode      = 1;
    traffic_on      = 1'b1;
    trigger_ppm     = TRIGGER_PPM;
    random_triggers = 1'b1;
    wait_until(trigger_gate + 100);
    stall_start = crossing;
    if (relax_window) begin
      relax_from = stall_start - 40;
      relax_to   = stall_start + stall_crossings + latency + 800;
    end
    ready_mode = 2;
    wait_crossings(stall_crossings);
    ready_mode = 1;
    stall_end  = crossing;
    rate_ppm   = rate_before;
    wait_until(stall_end + latency + (relax_window ? 1400 : 800));
    random_triggers = 1'b0;
    traffic_on      = 1'b0;
    drain(latency + 6000);
    wait_crossings(30);
    if (withheld_seen == 0) fail("the stall withheld no trigger");
    expect_register(0, 8'h10, events_received, "triggers");
    expect_register(0, 8'h11, withheld_seen, "withheld");
    expect_register(0, 8'h12, events_received, "events");
    expect_register(0, 8'h13, truncated_events, "truncated");
    check_hit_accounting(1'b0);
    $display("stall: %0d events, %0d truncated, %0d withheld", events_received, truncated_events, withheld_seen);
  endtask

  task automatic run_uplink_stall();
    startup();
    set_traffic(HIT_PPM);
    stall_run(8016, 1'b1, 400_000);
    end_sequence();
  endtask

  task automatic run_backpressure_align();
    startup();
    for (int port = 0; port < 16; port++) begin
      rate_ppm[port] = (port < 4) ? 120_000 : (port < 8) ? HIT_PPM : (port < 12) ? 30_000 : 0;
    end
    stall_run(3206, 1'b0);
    end_sequence();
  endtask

  // The long stall, then back-pressure until triggers are withheld
  task automatic run_r6_uplink_stall();
    $display("sequence uplink_stall");
    run_uplink_stall();
    clear_run_state();
    $display("sequence backpressure_align");
    run_backpressure_align();
  endtask

  // BCR away from the orbit wrap with triggers every 40 crossings
  task automatic run_r7_bcr_offset();
    int bcr_frame;
    int phase;
    startup();
    set_traffic(HIT_PPM);
    traffic_on = 1'b1;
    bcr_frame  = first_numbered + 2000;
    schedule_command(bcr_frame, CMD_BCR, 12'd0);
    phase = bcr_frame - 8 + latency;
    for (int frame = phase - 40 * ((phase - trigger_gate) / 40); frame < bcr_frame + latency + 400; frame += 40) begin
      schedule_trigger(frame);
    end

    // Hits that straddle the BCR, up to 4 crossings late
    wait_until(bcr_frame - 24);
    traffic_on = 1'b0;
    wait_crossings(8);
    for (int port = 0; port < 16; port++) begin
      for (int offset = -4; offset <= 4; offset++) begin
        if (port % 2 == 0) begin
          send_hit(port, bcr_frame + offset, 4, $urandom_range(0, 23), $urandom_range(0, 31), random_width());
        end else if (port % 4 == 3) begin
          send_hit(port, bcr_frame + offset, 0, $urandom_range(0, 23), $urandom_range(0, 31), random_width());
        end else if (offset % 2 == 0) begin
          send_hit(port, bcr_frame + offset, 4 - (offset + 4) / 2, $urandom_range(0, 23),
                   $urandom_range(0, 31), random_width());
        end
      end
    end
    wait_until(bcr_frame + 10);
    traffic_on = 1'b1;
    wait_until(bcr_frame + 2);
    if (live_number[bcr_frame + 1] != 0 || live_number[bcr_frame] != 2000) fail("bench BCR misplaced");
    wait_until(bcr_frame + latency + 420);
    finish_run();
  endtask

  // A window closing while the readout of the previous one is busy
  task automatic run_window_close();
    int base;
    int bcr_frame;
    startup(16, 2120);
    set_traffic(30_000);
    traffic_on = 1'b1;
    base = trigger_gate + 30;
    for (int pair = 0; pair < 8; pair++) begin
      int frame_a;
      int start_b;
      frame_a = base + 150 * pair;
      start_b = frame_a + 3 - latency;
      wait_until(frame_a - latency - 4);
      for (int port = 0; port < 16; port++) begin
        if (port % 4 > 1) continue;
        for (int offset = 0; offset < 10; offset++) begin
          send_hit(port, frame_a - latency + offset, 0, $urandom_range(0, 23), $urandom_range(0, 31), random_width());
        end
      end
      for (int part = 0; part < 4; part++) begin
        send_hit(part * 4 + 3, start_b + 15, pair % 5, 20, 31, pair * 100 + part);
      end
      schedule_trigger(frame_a);
      schedule_trigger(frame_a + 3);
    end
    wait_until(base + 150 * 8 + 40);

    // BCR three crossings before the short orbit wraps
    // Traffic stops around it, because an old hit number there is also legal in the new
    // numbering and is placed by it
    bcr_frame = first_numbered + orbit_length - 3;
    schedule_command(bcr_frame, CMD_BCR, 12'd0);
    for (int frame = bcr_frame - 8; frame < bcr_frame + 120; frame += 20) schedule_trigger(frame + latency);
    wait_until(bcr_frame - 12);
    traffic_on = 1'b0;

    // A hit of the crossing before the BCR, 3 late at the port, is 5 late in the new
    // numbering, which wins, so it is placed two crossings early
    schedule_trigger(bcr_frame - 17 + latency);
    for (int port = 0; port < 16; port++) begin
      send_hit(port, bcr_frame - 1, 3, port, port, random_width());
      pending[port][pending[port].size() - 1].crossing = bcr_frame - 3;
    end
    wait_until(bcr_frame + 12);
    traffic_on = 1'b1;
    if (live_number[bcr_frame + 1] != 0 || live_number[bcr_frame] != orbit_length - 3) fail("bench BCR misplaced");
    wait_until(bcr_frame + latency + 140);
    end_sequence();
  endtask

  // Latency step from 1100 to 16 crossings
  // Eight probes a port lie 1062 to 1076 crossings behind the trigger count
  // after the step, so each is a lag discard. The u_sl3 ports carry a hit
  // every crossing from 480 crossings before the step, which makes a backlog
  // of due hits that the matchers must work off in the 400 crossings with
  // triggers disabled. The densest pattern then finds no window still open.
  task automatic run_latency_step();
    int probe_start;
    int write_frame;
    int base;
    startup(1100);
    cfg_write(0, 8'h03, 0);
    probe_start = crossing + 10;
    for (int port = 0; port < 16; port++) begin
      for (int index = 0; index < 8; index++) begin
        send_hit(port, probe_start + 2 * index, $urandom_range(0, 4), $urandom_range(0, 23), $urandom_range(0, 31),
                 random_width());
      end
    end

    // Backlog in u_sl3
    // Hits are queued a few crossings ahead, because the port queues are
    // searched in full every crossing.
    write_frame = probe_start + 1068;
    fork
      for (int offset = write_frame - 472; offset < write_frame + 480; offset++) begin
        wait_until(offset - 4);
        for (int port = 12; port < 16; port++) begin
          send_hit(port, offset, 0, $urandom_range(0, 23), $urandom_range(0, 31), random_width());
        end
      end
    join_none

    // The write's frames leave in the next three crossings
    wait_until(write_frame);
    cfg_write(0, 8'h01, 16);
    send_bcr();
    wait_until(write_frame + 410);
    cfg_write(0, 8'h03, 1);

    // Two windows every 25 crossings, the fifth one with four still open
    base = crossing + 4;
    for (int pair = 0; pair < 3; pair++) begin
      schedule_trigger(base + 25 * pair);
      if (pair < 2) schedule_trigger(base + 25 * pair + 3);
    end
    wait_until(base + 60);
    drain(latency + 4000);
    wait_crossings(20);
    expect_layer_counters(8'h18, "lag", 8, " after the latency step");
    check_hit_accounting(1'b1);
    end_sequence();
  endtask

  // Both sequences of the window_close run
  task automatic run_window_close_step();
    $display("sequence window_close");
    run_window_close();
    clear_run_state();
    $display("sequence latency_step");
    run_latency_step();
  endtask

  // Crossing reset with hits of the old time base in the buffers
  task automatic run_bx_reset_flush();
    startup();
    set_traffic(HIT_PPM);
    ready_mode      = 1;
    traffic_on      = 1'b1;
    trigger_ppm     = TRIGGER_PPM;
    random_triggers = 1'b1;
    cfg_write(7, 8'h03, 9);
    wait_until(trigger_gate + 400);
    random_triggers = 1'b0;
    wait_crossings(30);
    schedule_trigger(crossing + 3);
    wait_crossings(4);
    pulse_reset(1'b0, 1'b1, 7.0);
    trigger_gate = 1 << 30;
    wait_ports_ready();
    wait_crossings(8);
    send_bcr();
    send_ecr();
    random_triggers = 1'b1;
    wait_until(trigger_gate + 1400);
    random_triggers = 1'b0;
    traffic_on      = 1'b0;
    drain(latency + 4000);
    wait_crossings(20);
    expect_register(3, 8'h03, 9, "sl2 tolerance after the crossing reset");
    expect_register(0, 8'h10, events_received, "triggers after the crossing reset");
    for (int part = 0; part < 4; part++) begin
      expect_register(part + 1, 8'h1D, truncated_windows[part], $sformatf("sl%0d truncated", part));
    end
    finish_run();
  endtask

  // Core reset alone, then windows over the wrap of the internal count to 0
  // The reset comes at internal count 2650, where the trigger count is 2150
  // at the default latency. Time 0 is then ahead of the trigger count, and
  // stays so until the windows over the wrap close, so a record of dropped
  // hits at time 0 left standing by the reset would cut them. No hit is
  // dropped after the reset, so no block may carry the cut or truncated
  // flag, neither those over the wrap nor that of the window before them.
  task automatic run_core_reset_wrap();
    int wrap_frame;
    startup();
    set_traffic(HIT_PPM);
    ready_mode = 1;
    wait_until(bx_release + 2650);
    $display("core reset at internal count about %0d", crossing - bx_release);
    pulse_reset(1'b1, 1'b0, 5.0);
    trigger_gate = 1 << 30;
    wait_ports_ready();
    wait_crossings(8);
    restore_after_core_reset();
    send_ecr();
    trigger_gate = crossing + 2;

    // The bench crossing whose window starts at internal count 4096
    wrap_frame = bx_release + 4096 + latency;
    wait_until(wrap_frame - latency - 80);
    traffic_on = 1'b1;
    schedule_trigger(wrap_frame - 50);
    schedule_trigger(wrap_frame - 10);
    schedule_trigger(wrap_frame - 4);
    wait_until(wrap_frame - latency + 40);
    traffic_on = 1'b0;
    wait_until(wrap_frame + 20);
    drain(latency + 4000);
    wait_crossings(20);
    expect_layer_counters(8'h14, "overflow", 0, " after the core reset");
    check_hit_accounting(1'b1);
    end_sequence();
  endtask

  // Both sequences of the r5_resets run
  task automatic run_r5_resets_wrap();
    $display("sequence r5_resets");
    run_r5_resets();
    clear_run_state();
    $display("sequence core_reset_wrap");
    run_core_reset_wrap();
  endtask

  // Hits exactly four crossings late, with later probes and illegal words
  task automatic run_late_hold();
    int base;
    int probes [16];
    logic [15:0] data;
    startup();
    base = trigger_gate + 20;
    for (int port = 0; port < 16; port++) probes[port] = 0;

    // Words far outside the lateness range
    // The first set is 514 crossings late. The second is offered at crossing
    // number 1022 with the number 4 below the orbit length, so it is 1026 late,
    // and is taken before the late counters are first read.
    for (int port = 3; port < 16; port += 4) begin
      send_raw(port, {5'd20, 12'((live_number[crossing] + 2 + orbit_length - 514) % orbit_length), 5'd9, 10'(port)});
      probes[port]++;
      beyond_taken[port]++;
    end
    for (int port = 12; port < 16; port++) begin
      hit_t probe;
      probe.crossing = -1_000_000;
      probe.stamp    = -1_000_000;
      probe.offer    = first_numbered + 1022;
      probe.taken    = -1;
      probe.numbered = 1'b0;
      probe.optional = 1'b1;
      probe.random   = 1'b0;
      probe.tube     = 5'd21;
      probe.fine     = 5'd10;
      probe.width    = 10'(port);
      probe.word     = {5'd21, 12'(orbit_length - 4), 5'd10, 10'(port)};
      pending[port].push_back(probe);
      probes[port]++;
      beyond_taken[port]++;
    end

    // The 514-late word again on every port, once the numbering before the
    // BCR has expired, so both numberings give the same wrapped distance
    wait_crossings(12);
    for (int port = 0; port < 16; port++) begin
      send_raw(port, {5'd19, 12'((live_number[crossing] + 2 + orbit_length - 514) % orbit_length), 5'd8, 10'(port)});
      probes[port]++;
      beyond_taken[port]++;
    end

    for (int trigger_index = 0; trigger_index < 10; trigger_index++) begin
      int frame;
      int start;
      frame = base + 45 * trigger_index;
      start = frame - latency;
      wait_until(start - 10);
      for (int port = 0; port < 16; port++) begin
        send_hit(port, start, 4, $urandom_range(0, 23), $urandom_range(0, 31), random_width());
        send_hit(port, start + 5 + trigger_index % 3, 4, $urandom_range(0, 23), $urandom_range(0, 31), random_width());
        send_hit(port, start + 15, 4, $urandom_range(0, 23), $urandom_range(0, 31), random_width());
        if (trigger_index % 2 == 1) begin
          send_hit(port, start + 9, 5 + (port + trigger_index) % 2, 22, 11, random_width(), 1'b1);
          probes[port]++;
        end
        if (trigger_index % 4 == 2) begin
          send_hit(port, start + 1, 12, 23, 12, random_width(), 1'b1);
          probes[port]++;
        end

        // Seven late is always dropped, and four early may only be taken at its own crossing
        send_hit(port, start + 13 + (port + trigger_index) % 8, 7, 22, 13, random_width());
        probes[port]++;
        send_hit(port, start + 11, -4, 18, 14, random_width(), 1'b1);
        probes[port]++;
        optional_taken[port]++;
      end
      schedule_trigger(frame);
      if (trigger_index == 3) begin
        for (int port = 0; port < 16; port++) send_raw(port, {5'(24 + port % 8), 12'd0, 5'd0, 10'd0});
      end
    end
    wait_until(base + 45 * 10 + 20);
    drain(latency + 4000);
    wait_crossings(20);
    for (int port = 0; port < 16; port++) begin
      int expected;
      expected = illegal_taken[port] + probes[port] - probes_found[port];
      expect_register(port / 4 + 1, 8'h10 + port % 4, expected, $sformatf("sl%0d late %0d", port / 4, port % 4));
    end

    // A hit every other crossing in u_sl0 and u_sl1 for 1300 crossings
    // The buffers stay below half full, so no hit may be lost, while the discard pointer
    // follows windows 120 crossings apart round all eight slots.
    begin
      int burst;
      burst = crossing + 10;
      for (int offset = 0; offset < 1300; offset += 2) begin
        for (int port = 0; port < 8; port++) begin
          send_hit(port, burst + offset + port % 2, 0, (offset + port) % 24, offset % 32, random_width());
        end
      end
      for (int frame = burst + latency + 20; frame < burst + latency + 1280; frame += 120) schedule_trigger(frame);
      wait_until(burst + latency + 1300);
      drain(4000);
      check_hit_accounting(1'b1);
    end

    // Three hits in four crossings on every port, windows 60 crossings apart
    // A window holds about 390 words above the discard pointer until it is
    // read out, so no hit may overflow, and the discard pointer must follow
    // the oldest window round all eight slots.
    begin
      int burst;
      burst = crossing + 10;
      for (int offset = 0; offset < 720; offset++) begin
        if (offset % 4 == 3) continue;
        for (int port = 0; port < 16; port++) begin
          send_hit(port, burst + offset, 0, (offset + 5 * port) % 24, (offset + port) % 32, random_width());
        end
      end
      for (int frame = burst + latency + 30; frame < burst + latency + 700; frame += 60) schedule_trigger(frame);
      wait_until(burst + latency + 720);
      drain(4000);
      check_hit_accounting(1'b1);
    end

    // A hit in every crossing for longer than the buffer holds
    // Windows of the burst may lose hits to the overflow, so their hits are optional,
    // but every hit read out must still be one of the window's own.
    begin
      int          burst;
      logic [15:0] overflow;
      burst      = crossing + 10;
      relax_from = burst + latency;
      relax_to   = burst + latency + 800;
      for (int offset = 0; offset < 700; offset++) begin
        send_hit(1, burst + offset, 0, offset % 24, offset % 32, random_width());
        send_hit(6, burst + offset, 0, (offset * 7) % 24, (offset * 3) % 32, random_width());
        send_hit(11, burst + offset, 0, (offset * 5) % 24, (offset * 7) % 32, random_width());
        send_hit(12, burst + offset, 0, (offset * 11) % 24, (offset * 5) % 32, random_width());
      end

      // Overlapping pairs keep two windows holding hits, and the single window
      // in the middle moves the pairs to the other slot parity
      for (int frame = burst + latency + 40; frame < burst + latency + 700; frame += 60) begin
        schedule_trigger(frame);
        if (frame != burst + latency + 340) schedule_trigger(frame + 3);
      end
      wait_until(burst + latency + 720);
      drain(4000);
      check_hit_accounting(1'b0);
      cfg_read(1, 8'h15, overflow);
      if (overflow == 16'd0) fail("sl0 layer 1 counted no overflow");
      cfg_read(2, 8'h16, overflow);
      if (overflow == 16'd0) fail("sl1 layer 2 counted no overflow");
      cfg_read(3, 8'h17, overflow);
      if (overflow == 16'd0) fail("sl2 layer 3 counted no overflow");
      cfg_read(4, 8'h14, overflow);
      if (overflow == 16'd0) fail("sl3 layer 0 counted no overflow");
    end
    for (int port = 12; port < 16; port++) begin
      expect_register(4, 8'h10 + port % 4, illegal_taken[port] + probes[port] - probes_found[port],
                      $sformatf("sl3 late %0d at the end", port % 4));
    end

    // Exactly 511 words fit in a buffer
    // With a latency of 700 crossings and no trigger, no hit of a 600-crossing
    // burst is due before the burst ends, so each port writes 511 words and
    // counts 89 overflows.
    begin
      int          burst;
      logic [15:0] written_before  [16];
      logic [15:0] overflow_before [16];
      logic [15:0] written;
      logic [15:0] overflow;
      set_timing(700, orbit_length);
      wait_crossings(720);
      for (int port = 0; port < 16; port++) begin
        cfg_read(port / 4 + 1, 8'h20 + port % 4, written_before[port]);
        cfg_read(port / 4 + 1, 8'h14 + port % 4, overflow_before[port]);
      end
      burst = crossing + 10;
      for (int offset = 0; offset < 600; offset++) begin
        for (int port = 0; port < 16; port++) begin
          send_hit(port, burst + offset, 0, (offset + 3 * port) % 24, offset % 32, random_width());
        end
      end
      wait_until(burst + 630);
      for (int port = 0; port < 16; port++) begin
        cfg_read(port / 4 + 1, 8'h20 + port % 4, written);
        cfg_read(port / 4 + 1, 8'h14 + port % 4, overflow);
        if (written - written_before[port] != 16'd511 || overflow - overflow_before[port] != 16'd89) begin
          fail($sformatf("sl%0d layer %0d: %0d written and %0d overflows in a 600-hit burst, expected 511 and 89",
                         port / 4, port % 4, written - written_before[port], overflow - overflow_before[port]));
        end
      end
    end
    finish_run();
  endtask

  // Straight track through all four superlayers of one trigger's window
  // Positions are in fine-time units with the drift velocity taken as constant, so a tube
  // is 2 Tmax wide. Layers 1 and 3 are offset by half a tube, and a track that stays between
  // the wires of tube A in layers 0 and 2 and the facing wires of layers 1 and 3 gives
  // t1 + 2 t2 + t3 = 2 Tmax exactly in both triplet sets.
  task automatic send_track(int frame, int skew);
    logic [3:0][1:0][31:0] candidates;
    int start;
    start = frame - latency;
    for (int part = 0; part < 4; part++) begin
      int tmax;
      int tube;
      int side;
      int near_tube;
      int margin;
      int position;
      int step_low;
      int step_high;
      int step;
      int drift [4];
      tmax      = part_tmax[part];
      margin    = 8;
      tube      = $urandom_range(1, 22);
      side      = $urandom_range(0, 1) ? 1 : -1;
      near_tube = side > 0 ? tube : tube - 1;

      // Distance from the wire of layer 0, then a slope that keeps every layer in range
      position  = $urandom_range(margin, tmax - margin);
      step_low  = -((position - margin) / 3);
      step_high = (tmax - margin - position) / 3;
      step      = step_low + $urandom_range(0, step_high - step_low);
      for (int layer = 0; layer < 4; layer++) begin
        int distance;
        distance     = position + step * layer;
        drift[layer] = (layer % 2 == 0) ? distance : tmax - distance;
      end

      for (int layer = 0; layer < 4; layer++) begin
        int fine_time;
        fine_time = drift[layer] + part_t0[part] + (layer == 1 ? skew : 0);
        if (fine_time / 32 >= part_window[part]) fail($sformatf("track hit of frame %0d outside its window", frame));
        send_hit(part * 4 + layer, start + fine_time / 32, 0, (layer % 2 == 0) ? tube : near_tube,
                 fine_time % 32, random_width());
      end
      candidates[part][0] = {TYPE_CANDIDATE, 1'b0, 5'(tube), side < 0, 10'(drift[0]), 10'(drift[2])};
      candidates[part][1] = {TYPE_CANDIDATE, 1'b1, 5'(near_tube), side < 0, 10'(drift[1]), 10'(drift[3])};
    end
    track_at[frame] = candidates;
  endtask

  function automatic int hits_taken();
    int count;
    count = 0;
    for (int port = 0; port < 16; port++) count += legal_taken[port];
    return count;
  endfunction

  // Design point with a track in every trigger, uplink always ready
  // Random hits make up the rest of 150 kHz a tube: 24 tubes x 150 kHz x 24.95 ns is
  // 89,820 ppm a layer and crossing, and one track hit a layer for each trigger takes
  // 24,940 ppm of it, the mean that 28,800 ppm of trigger attempts gives under the trigger
  // rules (1.00 MHz). That leaves 64,880 ppm, raised to 65,200 because about 0.5% of random
  // hits are already 4 crossings late when a track hit holds their port, and are not sent.
  task automatic run_track_rate();
    int target_triggers;
    int attempt_ppm;
    int random_ppm;
    int tracks;
    int skew;
    int scheduled;
    int recent [$];
    int first_frame;
    int last_frame;
    int measure_from;
    int measure_to;
    int hits_from;
    int hits_to;
    real seconds;
    logic [15:0] data;
    if (!$value$plusargs("triggers=%d", target_triggers)) target_triggers = 400;
    if (!$value$plusargs("trigger_ppm=%d", attempt_ppm)) attempt_ppm = 28_800;
    if (!$value$plusargs("hit_ppm=%d", random_ppm)) random_ppm = 65_200;
    if (!$value$plusargs("tracks=%d", tracks)) tracks = 1;
    if (!$value$plusargs("track_skew=%d", skew)) skew = 0;
    startup();
    strict_ready   = 1'b1;
    ready_mode     = 0;
    allow_withheld = 1'b1;
    set_traffic(random_ppm);
    traffic_on = 1'b1;
    wait_until(trigger_gate);

    // Triggers are drawn one latency ahead, so that their tracks reach the ports in time
    scheduled    = 0;
    first_frame  = crossing + latency + 4;
    last_frame   = first_frame;
    measure_from = first_frame - latency;
    measure_to   = -1;
    hits_from    = hits_taken();
    hits_to      = 0;
    while (scheduled < target_triggers) begin
      int frame;
      frame = crossing + latency + 4;
      if (crossing == measure_from) hits_from = hits_taken();
      while (recent.size() > 0 && frame - recent[0] >= 25) void'(recent.pop_front());
      if (trigger_rules_allow(frame, recent) && $urandom_range(0, 999_999) < attempt_ppm) begin
        schedule_trigger(frame);
        if (tracks != 0) send_track(frame, skew);
        recent.push_back(frame);
        last_frame = frame;
        scheduled++;
      end
      @(negedge bx_clk);
    end

    // Hit rate over the span of the windows, track hits included
    measure_to = last_frame - latency + part_window[0];
    wait_until(measure_to);
    hits_to = hits_taken();
    wait_until(last_frame + 1);
    traffic_on = 1'b0;
    seconds = real'(measure_to - measure_from) * BX_PERIOD_NS * 1.0e-9;
    $display("FIGURE track_tube_rate_khz %0.1f", real'(hits_to - hits_from) / (16.0 * 24.0) / seconds / 1000.0);
    seconds = real'(last_frame - first_frame + 1) * BX_PERIOD_NS * 1.0e-9;
    $display("FIGURE track_trigger_rate_khz %0.1f", real'(target_triggers) / seconds / 1000.0);

    // Drain, then counters
    drain(latency + 4000);
    wait_crossings(30);

    // Triggers withheld after the last event show only in the counter
    cfg_read(0, 8'h11, data);
    if (int'(data) - withheld_seen == triggers.size()) begin
      while (triggers.size() > 0) begin
        withheld_ordinals.push_back(triggers[0].ordinal);
        withheld_seen++;
        void'(triggers.pop_front());
      end
    end
    check_hit_accounting(1'b1);
    expect_register(0, 8'h10, events_received, "triggers");
    expect_register(0, 8'h11, withheld_seen, "withheld");
    expect_register(0, 8'h12, events_received, "events");
    for (int part = 0; part < 4; part++) begin
      expect_register(part + 1, 8'h1C, cand_loss_windows[part], $sformatf("sl%0d cand_loss", part));
    end
    if (withheld_seen > 0) begin
      string list;
      list = "";
      foreach (withheld_ordinals[index]) begin
        if (index < 12) list = {list, $sformatf(" %0d", withheld_ordinals[index] + 1)};
      end
      fail($sformatf("%0d of %0d triggers withheld, the first ones:%s", withheld_seen, triggers_sent, list));
    end
    if (tracks != 0 && track_blocks == 0) fail("no block with a track was checked");
    $display("TRACK triggers %0d withheld %0d first withheld %0d events checked %0d track blocks %0d track candidates lost %0d candidates %0d",
             triggers_sent, withheld_seen, withheld_seen > 0 ? withheld_ordinals[0] + 1 : 0, events_received,
             track_blocks, track_candidates_lost, candidates_checked);
    $display("FIGURE track_withheld %0d", withheld_seen);
    $display("FIGURE track_lost_hits %0d", lost_hits);
    $display("FIGURE track_lost_triggers %0d", lost_triggers + triggers.size());
    finish_run();
  endtask

  // Overflow counters of every layer
  // Each layer in dense_layers took more hits than its buffer holds, so its
  // counter must have counted.
  task automatic report_overflow(logic [3:0] dense_layers);
    for (int part = 0; part < 4; part++) begin
      logic [15:0] overflow [4];
      for (int layer = 0; layer < 4; layer++) begin
        cfg_read(part + 1, 8'h14 + layer, overflow[layer]);
        if (dense_layers[layer] && overflow[layer] == 16'd0) begin
          fail($sformatf("sl%0d layer %0d: overflow counter 0 after its buffer filled", part, layer));
        end
      end
      $display("overflow sl%0d: %0d %0d %0d %0d", part, overflow[0], overflow[1], overflow[2], overflow[3]);
    end
  endtask

  // Full hit buffers, from an uplink stall and from a long latency
  // Blocks may lack hits dropped on a full buffer only if they are flagged
  // truncated or cut. Every port takes the dense traffic in the stall, and
  // layer 0 of each partition at latency 1000, so those buffers fill within
  // the stall and within one latency of 1000.
  task automatic run_stall_overflow_flag();
    int stall_start;
    int traffic_start;
    int stall_crossings;
    if (!$value$plusargs("stall=%d", stall_crossings)) stall_crossings = 3200;

    $display("sequence uplink stall");
    startup();
    allow_flags            = 1'b1;
    allow_withheld         = 1'b1;
    allow_truncated_events = 1'b1;
    set_traffic(600_000);
    ready_mode      = 1;
    traffic_on      = 1'b1;
    trigger_ppm     = TRIGGER_PPM;
    random_triggers = 1'b1;
    wait_until(trigger_gate + 100);
    stall_start = crossing;
    ready_mode  = 2;
    wait_crossings(stall_crossings);
    ready_mode = 1;
    wait_until(stall_start + stall_crossings + latency + 600);
    random_triggers = 1'b0;
    traffic_on      = 1'b0;
    drain(latency + 6000);
    wait_crossings(30);
    if (withheld_seen == 0) fail("the stall withheld no trigger");
    check_hit_accounting(1'b0);
    report_overflow(4'b1111);
    end_sequence();

    // No flag once the drops are older than every window
    // Windows of 31 crossings every 25 cover every crossing up to one and a
    // half wraps of the internal count after the drops, where a span kept too
    // long would alias onto a new window.
    $display("sequence after the stall");
    allow_flags            = 1'b0;
    allow_withheld         = 1'b0;
    allow_truncated_events = 1'b0;
    cfg_write(7, 8'h00, 31);
    set_traffic(HIT_PPM);
    traffic_on = 1'b1;
    begin
      int base;
      base = crossing + 10;
      for (int index = 0; index < 250; index++) schedule_trigger(base + 25 * index);
      wait_until(base + 25 * 250 + 40);
    end
    traffic_on = 1'b0;
    end_sequence();

    $display("sequence latency 1000");
    clear_run_state();
    startup(1000);
    allow_flags            = 1'b1;
    allow_withheld         = 1'b1;
    allow_truncated_events = 1'b1;
    for (int port = 0; port < 16; port++) rate_ppm[port] = (port % 4 == 0) ? 600_000 : HIT_PPM;
    ready_mode    = 1;
    traffic_on    = 1'b1;
    traffic_start = crossing;
    trigger_ppm   = TRIGGER_PPM;
    wait_until(traffic_start + latency + 700);
    random_triggers = 1'b1;
    wait_until(traffic_start + latency + 1300);
    random_triggers = 1'b0;
    wait_crossings(20);
    traffic_on = 1'b0;
    drain(latency + 4000);
    wait_crossings(30);
    check_hit_accounting(1'b0);
    report_overflow(4'b0001);
    end_sequence();
  endtask

  // Triggers withheld after the last event show only in the counter
  task automatic withheld_after_last();
    logic [15:0] data;
    cfg_read(0, 8'h11, data);
    if (int'(data) - withheld_seen == triggers.size()) begin
      while (triggers.size() > 0) begin
        withheld_seen++;
        void'(triggers.pop_front());
      end
    end
  endtask

  // Bursts of the densest trigger pattern with a 31-crossing window
  // Ten triggers in pairs 3 crossings apart every 25 crossings keep four
  // windows open, so a window that stays open after it is complete makes the
  // next trigger of u_sl0 find the table full. No block may be truncated.
  task automatic run_window31_close();
    int bursts;
    if (!$value$plusargs("bursts=%d", bursts)) bursts = 20;
    startup(40);
    cfg_write(1, 8'h00, 31);
    cfg_write(2, 8'h00, 0);
    cfg_write(3, 8'h00, 1);
    cfg_write(4, 8'h00, 2);
    late_max       = 0;
    allow_withheld = 1'b1;
    for (int port = 0; port < 4; port++) rate_ppm[port] = 550_000;
    traffic_on = 1'b1;
    wait_until(trigger_gate + 40);
    for (int burst = 0; burst < bursts; burst++) begin
      int base;
      base = crossing + 5;
      for (int pair = 0; pair < 5; pair++) begin
        schedule_trigger(base + 25 * pair);
        schedule_trigger(base + 25 * pair + 3);
      end
      wait_until(base + 104);
      drain(400);
      wait_crossings(10);
    end
    traffic_on = 1'b0;
    wait_crossings(20);
    withheld_after_last();
    expect_register(0, 8'h11, withheld_seen, "withheld");
    expect_register(1, 8'h1D, 0, "sl0 truncated");
    end_sequence();
  endtask

  // Crossing resets with windows open, at internal counts 2300, 2600 and 2900
  // At these counts a hit in the buffers lies 1024 to 2047 crossings behind a
  // time of 0, which is where a reset that reaches the matchers late shows.
  // Blocks of windows open at a reset are truncated, without cut, and hold
  // only hits due before it; no lag discard is counted.
  task automatic run_bx_reset_compared();
    int counts [3] = '{2300, 2600, 2900};
    startup(40);
    cfg_write(7, 8'h00, 31);
    ready_mode  = 1;
    judge_reset = 1'b1;
    for (int step = 0; step < 3; step++) begin
      int reset_frame;
      reset_frame = bx_release + counts[step];
      wait_until(reset_frame - 300);
      set_traffic(200_000);
      traffic_on = 1'b1;
      for (int frame = reset_frame - 62; frame <= reset_frame - 10; frame += 13) schedule_trigger(frame);
      wait_until(reset_frame - 1);
      $display("crossing reset at internal count about %0d", reset_frame - bx_release);
      pulse_reset(1'b0, 1'b1, real'(step * 8));
      traffic_on = 1'b0;
      wait_ports_ready();
      wait_crossings(8);
      send_bcr();

      // Windows of the new time base only
      traffic_on = 1'b1;
      for (int frame = trigger_gate + 2; frame < trigger_gate + 150; frame += 50) schedule_trigger(frame);
      wait_until(trigger_gate + 150);
      traffic_on = 1'b0;
      drain(1500);
      wait_crossings(20);
      expect_layer_counters(8'h18, "lag", 0, "");
    end
    for (int part = 0; part < 4; part++) begin
      expect_register(part + 1, 8'h1D, truncated_windows[part], $sformatf("sl%0d truncated", part));
    end
    end_sequence();
  endtask

  // Tolerance writes while the mean-timers search
  // The write's first frame is stepped over the crossings of the search, and
  // 0 to 2 hits on another tube in layer 3 move the search by single cycles.
  // Exact tracks are accepted by 8 and by 2, and a triplet 23 to 34 above
  // 2 Tmax by neither 10 nor 22, so each must come out the same whenever the
  // write acts.
  task automatic run_tolerance_write();
    int first_delay;
    int last_delay;
    if (!$value$plusargs("first_delay=%d", first_delay)) first_delay = 10;
    if (!$value$plusargs("last_delay=%d", last_delay)) last_delay = 23;
    startup(40);
    ready_mode = 0;
    for (int pass = 0; pass < 2; pass++) begin
      int old_value;
      int new_value;
      old_value = pass == 0 ? 8 : 10;
      new_value = pass == 0 ? 2 : 22;
      if (pass == 1) cfg_write(7, 8'h02, 481);
      cfg_write(7, 8'h03, old_value);
      for (int delay = first_delay; delay <= last_delay; delay++) begin
        for (int filler = 0; filler < 3; filler++) begin
          int frame;
          int errors_before;
          frame = crossing + latency + 8;
          errors_before = error_count;
          if (pass == 0) send_track(frame, 0);
          for (int part = 0; part < 4; part++) begin
            int tube;
            if (pass == 0) begin
              tube = int'(track_at[frame][part][0][25:21]);
            end else begin
              int time_a;
              int time_b;
              int time_c;
              int time_d;
              tube   = $urandom_range(2, 22);
              time_b = 246;
              time_c = 250;
              time_a = 2 * part_tmax[part] + $urandom_range(23, 34) - 2 * time_b - time_c;
              time_d = 2 * part_tmax[part] + $urandom_range(23, 34) - time_b - 2 * time_c;
              send_hit(part * 4 + 0, frame - latency + time_a / 32, 0, tube, time_a % 32, random_width());
              send_hit(part * 4 + 1, frame - latency + time_b / 32, 0, tube - 1, time_b % 32, random_width());
              send_hit(part * 4 + 2, frame - latency + time_c / 32, 0, tube, time_c % 32, random_width());
              send_hit(part * 4 + 3, frame - latency + time_d / 32, 0, tube - 1, time_d % 32, random_width());
            end
            for (int index = 0; index < filler; index++) begin
              send_hit(part * 4 + 3, frame - latency + 12 + index, 0, (tube + 12) % 24, 5, random_width());
            end
          end
          schedule_trigger(frame);
          schedule_command(frame + delay, CMD_CFG_HEAD, {1'b1, 3'd7, 8'h03});
          schedule_command(frame + delay + 1, CMD_CFG_DATA, 12'd0);
          schedule_command(frame + delay + 2, CMD_CFG_DATA, 12'(new_value));
          wait_until(frame + delay + 12);
          model_write(7, 8'h03, new_value);
          drain(2000);
          wait_crossings(10);
          if (error_count != errors_before) begin
            $display("tolerance %0d to %0d written %0d crossings after trigger %0d, %0d layer 3 hits more",
                     old_value, new_value, delay, frame, filler);
          end
          cfg_write(7, 8'h03, old_value);
        end
      end
    end
    if (candidates_checked == 0) fail("no candidate was checked");
    end_sequence();
  endtask

  // Review rows R48 to R51, one sequence each
  task automatic run_r48_r51_directed();
    $display("sequence stall_overflow_flag");
    run_stall_overflow_flag();
    clear_run_state();
    $display("sequence window31_close");
    run_window31_close();
    clear_run_state();
    $display("sequence bx_reset_compared");
    run_bx_reset_compared();
    clear_run_state();
    $display("sequence tolerance_write");
    run_tolerance_write();
  endtask

  // Bench state of one sequence
  // Gate-level runs start every bench variable random, so each is set here or in
  // the initial block below. The error count, the crossing and cycle counts and
  // the armed checks carry over from one sequence of a run to the next.
  function automatic void clear_run_state();
    traffic_on   = 1'b0;
    allow_flags  = 1'b0;
    judge_reset  = 1'b0;
    bx_release   = 0;
    random_triggers = 1'b0;
    trigger_ppm  = 0;
    allow_withheld = 1'b0;
    allow_truncated_events = 1'b0;
    strict_ready = 1'b0;
    flush_ports  = 1'b0;
    triggers_sent    = 0;
    events_received  = 0;
    truncated_events = 0;
    withheld_seen    = 0;
    lost_hits        = 0;
    lost_triggers    = 0;
    hits_checked     = 0;
    candidates_checked = 0;
    truncated_blocks = 0;
    track_blocks     = 0;
    track_candidates_lost = 0;
    in_event     = 1'b0;
    held_valid   = 1'b0;
    held_data    = 32'd0;
    for (int part = 0; part < 4; part++) begin
      cand_loss_windows[part] = 0;
      truncated_windows[part] = 0;
    end
    epoch        = 0;
    last_event_epoch  = 0;
    last_event_number = -1;
    ready_mode   = 0;
    live_known   = 1'b0;
    live_value   = 0;
    model_defaults();
    run_latency  = latency;
    run_orbit    = orbit_length;
    reset_settle = -1;
    trigger_gate = 1 << 30;
    relax_from   = 1 << 30;
    relax_to     = -1;
    first_numbered = -1;
    late_max     = 4;
    for (int port = 0; port < 16; port++) begin
      rate_ppm[port]      = 0;
      presenting[port]    = 1'b0;
      legal_taken[port]   = 0;
      illegal_taken[port] = 0;
      optional_taken[port] = 0;
      beyond_taken[port]  = 0;
      probes_found[port]  = 0;
      pending[port].delete();
      sent[port].delete();
    end
    triggers.delete();
    withheld_ordinals.delete();
    read_expect.delete();
    read_result.delete();
    command_fifo.delete();
  endfunction

  initial begin
    error_count = 0;
    crossing    = 0;
    core_cycle  = 0;
    armed       = 1'b0;
    clear_run_state();
    #2;
    case (test_name)
      "workload":           run_workload();
      "r1_pair_overflow":   begin run_r1_pair_overflow(); report_verdict(); end
      "r2_shared_frame":    begin run_r2_shared_frame(); report_verdict(); end
      "r1_r2_directed":     begin run_r1_r2_directed(); report_verdict(); end
      "r3_window_edges":    run_r3_window_edges();
      "r4_empty_buffer":    run_r4_empty_buffer();
      "r5_resets":          begin run_r5_resets_wrap(); report_verdict(); end
      "uplink_stall":       begin run_uplink_stall(); report_verdict(); end
      "r6_uplink_stall":    begin run_r6_uplink_stall(); report_verdict(); end
      "r7_bcr_offset":      run_r7_bcr_offset();
      "window_close":       begin run_window_close_step(); report_verdict(); end
      "latency_step":       begin run_latency_step(); report_verdict(); end
      "backpressure_align": begin run_backpressure_align(); report_verdict(); end
      "bx_reset_flush":     run_bx_reset_flush();
      "core_reset_wrap":    begin run_core_reset_wrap(); report_verdict(); end
      "late_hold":          run_late_hold();
      "track_rate":         run_track_rate();
      "stall_overflow_flag": begin run_stall_overflow_flag(); report_verdict(); end
      "window31_close":     begin run_window31_close(); report_verdict(); end
      "bx_reset_compared":  begin run_bx_reset_compared(); report_verdict(); end
      "tolerance_write":    begin run_tolerance_write(); report_verdict(); end
      "r48_r51_directed":   begin run_r48_r51_directed(); report_verdict(); end
      default: begin
        $display("ERROR unknown test %s", test_name);
        $display("BENCH FAIL");
        $finish;
      end
    endcase
  end

endmodule
