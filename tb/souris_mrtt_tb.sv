`timescale 1ns/1ps

module souris_mrtt_tb;

  localparam int SCAN_CHAINS = 20;
  localparam int PASSES = mrtt_pkg::PASSES;
  localparam logic [5:0] NODE_ID = 6'h15;
  localparam logic [31:0] ID_VALUE = 32'h4D525454;
  localparam int HISTORY = 1024;
  localparam int CORE_ENTRY_CYCLES = 8;
  localparam int CORE_RESET_LIMIT = 400;
  localparam int RING_ENTRY_CYCLES = 5;
  localparam int RING_RESET_LIMIT = 64;
  localparam int MAX_OCCASIONS = 32;
  localparam realtime RING_PERIOD_NS = 5.0;
  localparam realtime RESET_SEEN_NS = 20.0;
  localparam realtime STATUS_SETTLE_NS = 100.0;

  // register map
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_COMMAND = 16'h0004;
  localparam logic [15:0] REG_STATUS = 16'h0008;
  localparam logic [15:0] REG_PERF_PROFILE = 16'h000C;
  localparam logic [15:0] REG_PERF_INGEST = 16'h0010;
  localparam logic [15:0] REG_PERF_OCCASION = 16'h0014;
  localparam logic [15:0] REG_REPORT_RANGE = 16'h0018;
  localparam logic [15:0] REG_OCC_CTRL = 16'h0020;
  localparam logic [15:0] REG_OCC_SLOT = 16'h0024;
  localparam logic [15:0] REG_SLOT_COUNT = 16'h0028;
  localparam logic [15:0] REG_ROW3_SEQ = 16'h005C;
  localparam logic [15:0] REG_ROW0_CFG = 16'h0040;

  localparam int RW_COUNT = 17;
  localparam logic [15:0] RW_ADDRESS [RW_COUNT] = '{
    16'h0018, 16'h0020, 16'h0024, 16'h0028, 16'h002C, 16'h0030, 16'h0034, 16'h0038, 16'h003C,
    16'h0040, 16'h0044, 16'h0048, 16'h004C, 16'h0050, 16'h0054, 16'h0058, 16'h005C};
  localparam logic [31:0] RW_MASK [RW_COUNT] = '{
    32'h00003F3F, 32'h000FFFFF, 32'h0FFFFFFF, 32'h000FFFFF, 32'hFFFFFFFF, 32'h00000FFF, 32'h0000FFFF,
    32'h00FFFFFF, 32'h003FFFFF, 32'h0000FFFF, 32'h00000FFF, 32'h0000FFFF, 32'h00000FFF, 32'h0000FFFF,
    32'h00000FFF, 32'h0000FFFF, 32'h00000FFF};
  localparam logic [31:0] RW_DEFAULT [RW_COUNT] = '{
    32'h0, 32'h0, 32'h0, 32'd10240, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0,
    32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};

  localparam logic [31:0] COMMAND_START = 32'h1;
  localparam logic [31:0] COMMAND_CLEAR = 32'h2;
  localparam logic [31:0] COMMAND_REPORT = 32'h4;

  localparam logic [31:0] STATUS_BUSY = 32'h01;
  localparam logic [31:0] STATUS_START_PENDING = 32'h02;
  localparam logic [31:0] STATUS_CLEAR_PENDING = 32'h04;
  localparam logic [31:0] STATUS_REPORT_PENDING = 32'h08;
  localparam logic [31:0] STATUS_TA_OVERFLOW = 32'h10;
  localparam logic [31:0] STATUS_LATE = 32'h20;
  localparam logic [31:0] STATUS_STREAM_ERROR = 32'h40;
  localparam logic [31:0] STATUS_IN_RESET = 32'h80;

  typedef enum int {ANSWER_ACK, ANSWER_REFUSED, ANSWER_ERROR} answer_t;
  typedef enum int {DOMAIN_UP, DOMAIN_ENTERING, DOMAIN_HELD} domain_state_t;
  typedef enum int {FRAME_OTHER, FRAME_READ, FRAME_WRITE} frame_kind_t;

  // ports
  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic [63:0] re_tdata = '0;
  logic re_tvalid = 1'b0;
  logic re_tready;
  logic re_tlast = 1'b0;
  logic [4:0] re_tuser = '0;
  logic [63:0] tev_data = '0;
  logic tev_valid = 1'b0;
  logic tev_ready;
  logic [63:0] rpt_data;
  logic rpt_valid;
  logic rpt_ready = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_out_data;
  logic ring_out_valid;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  souris_mrtt dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_ring(clk_ring),
    .rst_ring_n(rst_ring_n),
    .re_tdata(re_tdata),
    .re_tvalid(re_tvalid),
    .re_tready(re_tready),
    .re_tlast(re_tlast),
    .re_tuser(re_tuser),
    .tev_data(tev_data),
    .tev_valid(tev_valid),
    .tev_ready(tev_ready),
    .rpt_data(rpt_data),
    .rpt_valid(rpt_valid),
    .rpt_ready(rpt_ready),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run control
  string test_name = "";
  string case_name = "";
  bit failed = 1'b0;
  logic [31:0] random_state = 32'h2545F491;

  function automatic void fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL at %0t (%s): %s", $time, test_name, message);
      $error("%s", message);
    end
    $finish;
  endfunction

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % 32'(limit));
  endfunction

  // clocks
  real core_period_ns = 0.941176;
  bit core_clock_stopped = 1'b0;

  // clk_core stops low while core_clock_stopped is set and resumes on the next half period
  /* verilator lint_off ZERODLY */
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 0.941176;
    forever begin
      #(core_period_ns / 2.0);
      if (clk_core || !core_clock_stopped) clk_core = ~clk_core;
    end
  end
  /* verilator lint_on ZERODLY */

  initial begin
    #1.3;
    forever begin
      clk_ring = 1'b1;
      #2.5;
      clk_ring = 1'b0;
      #2.5;
    end
  end

  // reset pins
  realtime core_pin_fall = 0.0;
  realtime core_pin_rise = 0.0;
  realtime ring_pin_fall = 0.0;
  realtime ring_pin_rise = 0.0;
  realtime core_up_time = 0.0;
  realtime ring_up_time = 0.0;

  always @(negedge rst_core_n) core_pin_fall = $realtime;
  always @(posedge rst_core_n) core_pin_rise = $realtime;
  always @(negedge rst_ring_n) ring_pin_fall = $realtime;
  always @(posedge rst_ring_n) ring_pin_rise = $realtime;

  // A domain in reset stays there while the other domain is in reset. A reset of the other domain counts
  // once its pin has been low long enough to cross, and it lasts at least until that domain's synchronizer
  // has released it.
  function automatic bit other_reset_holds(input realtime loaded, input logic pin, input realtime fall,
                                           input realtime rise, input realtime release_ns);
    if (loaded - fall < RESET_SEEN_NS) return 1'b0;
    if (pin !== 1'b1) return 1'b1;
    return loaded < rise + release_ns;
  endfunction

  // ring domain: history, driver, pass-through check, reset state

  int unsigned ring_cycle = 0;
  logic [8:0] ring_in_history [HISTORY];
  logic [8:0] ring_out_history [HISTORY];
  int ring_position_history [HISTORY];
  frame_kind_t ring_kind_history [HISTORY];
  int ring_next_position = 0;
  frame_kind_t ring_kind = FRAME_OTHER;
  int unsigned ring_check_from = 32'hFFFF_FFFF;

  logic [8:0] ring_tx_queue [$];
  int unsigned ring_tx_sent = 0;
  int unsigned ring_entry_cycle [HISTORY];

  domain_state_t ring_state = DOMAIN_ENTERING;
  int ring_state_cycles = 0;
  bit ring_reset_effect = 1'b0;
  bit ring_probing = 1'b0;

  initial begin
    for (int k = 0; k < HISTORY; k++) begin
      ring_in_history[k] = '0;
      ring_out_history[k] = '0;
      ring_position_history[k] = -1;
      ring_kind_history[k] = FRAME_OTHER;
      ring_entry_cycle[k] = 0;
    end
  end

  always @(posedge clk_ring) begin
    int position;
    logic [8:0] sent;
    logic [8:0] seen;
    int index;

    ring_cycle = ring_cycle + 1;
    index = int'(ring_cycle % HISTORY);

    // frame position of the arriving byte
    position = -1;
    if (ring_in_valid === 1'b1) begin
      position = ring_next_position;
      if (position == 0) begin
        if (ring_in_data[5:0] == NODE_ID && ring_in_data[7:6] == 2'b01) ring_kind = FRAME_READ;
        else if (ring_in_data[5:0] == NODE_ID && ring_in_data[7:6] == 2'b10) ring_kind = FRAME_WRITE;
        else ring_kind = FRAME_OTHER;
      end
      ring_next_position = (position + 1) % 8;
    end else begin
      ring_next_position = 0;
    end
    ring_in_history[index] = {ring_in_valid, ring_in_data};
    ring_position_history[index] = position;
    ring_kind_history[index] = ring_kind;

    // every byte leaves two cycles after it arrived
    if (ring_state == DOMAIN_UP && ring_cycle >= ring_check_from + 2 && ring_check_from != 32'hFFFF_FFFF) begin
      index = int'((ring_cycle - 2) % HISTORY);
      sent = ring_in_history[index];
      seen = ring_out_history[int'((ring_cycle - 1) % HISTORY)];
      position = ring_position_history[index];
      if (seen[8] !== sent[8]) begin
        fail($sformatf("ring_out_valid is %b two ring cycles after a byte with ring_in_valid %b", seen[8], sent[8]));
      end else if (sent[8] == 1'b0 || ring_kind_history[index] == FRAME_OTHER || position < 3
                   || (ring_kind_history[index] == FRAME_WRITE && position < 7)) begin
        if (seen[7:0] !== sent[7:0]) begin
          fail($sformatf("ring byte %0d (valid %b) left as %h, arrived as %h", position, sent[8], seen[7:0], sent[7:0]));
        end
      end else if (position == 7) begin
        if (seen[7:3] !== sent[7:3] || (seen[2:0] & sent[2:0]) !== sent[2:0]) begin
          fail($sformatf("status byte left as %h, arrived as %h", seen[7:0], sent[7:0]));
        end
      end
    end
  end

  always @(negedge clk_ring) begin
    logic [8:0] entry;
    logic [8:0] arrived;
    int index;

    index = int'(ring_cycle % HISTORY);
    ring_out_history[index] = {ring_out_valid, ring_out_data};
    arrived = ring_in_history[int'((ring_cycle - 1) % HISTORY)];

    // Ring reset tracking: ring_out_valid is 0 from the fourth clk_ring edge of a ring reset until the ring is out
    // of reset. The pin passes two synchronizer flops and the reset hold register before the output register.
    if (rst_ring_n !== 1'b1 && $realtime >= ring_pin_fall + 4.0 * RING_PERIOD_NS && ring_out_valid !== 1'b0) begin
      fail($sformatf("ring_out_valid is %b %0t after rst_ring_n fell", ring_out_valid, $realtime - ring_pin_fall));
    end
    case (ring_state)
      DOMAIN_UP: begin
        if (rst_ring_n !== 1'b1) begin
          ring_state = DOMAIN_ENTERING;
          ring_state_cycles = 0;
          ring_reset_effect = 1'b0;
          ring_check_from = 32'hFFFF_FFFF;
        end
      end
      DOMAIN_ENTERING: begin
        ring_state_cycles++;
        if (arrived[8] === 1'b1 && ring_out_valid === 1'b0) ring_reset_effect = 1'b1;
        if (ring_state_cycles >= RING_ENTRY_CYCLES) begin
          ring_state = DOMAIN_HELD;
          ring_state_cycles = 0;
        end
      end
      default: begin
        if (ring_out_valid === 1'b1) begin
          if (rst_ring_n !== 1'b1) fail("ring_out_valid is 1 while rst_ring_n is low");
          if (!ring_reset_effect) fail("ring reset had no visible effect on ring_out_valid");
          if (ring_position_history[int'((ring_cycle - 1) % HISTORY)] > 0) begin
            fail($sformatf("ring_out_valid rose on byte %0d of a frame after a ring reset",
                           ring_position_history[int'((ring_cycle - 1) % HISTORY)]));
          end
          if (other_reset_holds($realtime - RING_PERIOD_NS / 2.0, rst_core_n, core_pin_fall, core_pin_rise, core_period_ns)) begin
            fail($sformatf("ring left its reset during a core reset (rst_core_n %b, fell at %0t, rose at %0t)",
                           rst_core_n, core_pin_fall, core_pin_rise));
          end
          ring_state = DOMAIN_UP;
          ring_up_time = $realtime;
          ring_check_from = ring_cycle - 1;
        end else begin
          if (ring_out_valid !== 1'b0) fail("ring_out_valid is unknown in ring reset");
          if (arrived[8] === 1'b1) ring_reset_effect = 1'b1;
          if (rst_ring_n === 1'b1 && rst_core_n === 1'b1) begin
            ring_state_cycles++;
            if (ring_state_cycles > RING_RESET_LIMIT) fail("ring does not return a byte after its reset");
          end else begin
            ring_state_cycles = 0;
          end
        end
      end
    endcase

    // next input byte
    if (ring_probing && ring_tx_queue.size() == 0) begin
      ring_tx_queue.push_back({1'b1, 8'h00});
      ring_tx_queue.push_back({1'b0, 8'h00});
    end
    if (ring_tx_queue.size() > 0) begin
      entry = ring_tx_queue.pop_front();
      ring_entry_cycle[int'(ring_tx_sent % HISTORY)] = ring_cycle + 1;
      ring_tx_sent++;
      ring_in_valid = entry[8];
      ring_in_data = entry[7:0];
    end else begin
      ring_in_valid = 1'b0;
      ring_in_data = 8'(random_word());
    end
    scan_in = SCAN_CHAINS'(random_word());
    if (scan_out !== '0) fail($sformatf("scan_out is %h with scan_en at 0", scan_out));
  end

  // core domain: cycle count, reset state, port checks

  longint core_cycle = 0;
  domain_state_t core_state = DOMAIN_ENTERING;
  int core_state_cycles = 0;
  bit core_reset_effect = 1'b0;
  bit stream_open = 1'b0;

  always @(posedge clk_core) core_cycle <= core_cycle + 1;

  always @(negedge clk_core) begin
    if (scan_out !== '0) fail($sformatf("scan_out is %h with scan_en at 0", scan_out));
    case (core_state)
      DOMAIN_UP: begin
        if (rst_core_n !== 1'b1) begin
          core_state = DOMAIN_ENTERING;
          core_state_cycles = 0;
          core_reset_effect = 1'b0;
        end else begin
          if (tev_ready !== 1'b1) fail("tev_ready is not 1 outside core reset");
          if (re_tready !== 1'b0 && !(stream_open && re_tready === 1'b1)) fail("re_tready is not 0 while no occasion runs");
          if (rpt_valid !== 1'b0 && rpt_valid !== 1'b1) fail("rpt_valid is unknown");
        end
      end
      DOMAIN_ENTERING: begin
        core_state_cycles++;
        if (tev_ready === 1'b0) core_reset_effect = 1'b1;
        if (core_state_cycles >= CORE_ENTRY_CYCLES) begin
          core_state = DOMAIN_HELD;
          core_state_cycles = 0;
        end
      end
      default: begin
        if (re_tready !== 1'b0 || rpt_valid !== 1'b0) begin
          fail($sformatf("re_tready %b, rpt_valid %b while the core is in reset", re_tready, rpt_valid));
        end
        if (tev_ready === 1'b1 && rst_core_n === 1'b1) begin
          if (!core_reset_effect) fail("core reset had no visible effect on tev_ready");
          if (other_reset_holds($realtime - core_period_ns / 2.0, rst_ring_n, ring_pin_fall, ring_pin_rise, RING_PERIOD_NS)) begin
            fail($sformatf("core left its reset during a ring reset (rst_ring_n %b, fell at %0t, rose at %0t)",
                           rst_ring_n, ring_pin_fall, ring_pin_rise));
          end
          core_state = DOMAIN_UP;
          core_up_time = $realtime;
        end else begin
          if (tev_ready !== 1'b0) fail($sformatf("tev_ready is %b while the core is in reset", tev_ready));
          core_reset_effect = 1'b1;
          if (rst_core_n === 1'b1 && rst_ring_n === 1'b1) begin
            core_state_cycles++;
            if (core_state_cycles > CORE_RESET_LIMIT) fail("core reset does not end after rst_core_n rises");
          end else begin
            core_state_cycles = 0;
          end
        end
      end
    endcase
  end

  // RE stream source

  logic [71:0] beat_queue [$];
  bit stream_offering = 1'b0;
  bit stream_taken = 1'b0;
  int unsigned beats_taken = 0;
  int stream_gap_percent = 0;
  bit random_idle_data = 1'b0;
  int stream_pause_left = 0;

  // bit 71 of a queued beat holds it back for STREAM_PAUSE cycles with re_tvalid at 0
  localparam int STREAM_PAUSE = 5;

  always @(negedge clk_core) begin
    logic [71:0] beat;
    if (stream_offering && stream_taken) begin
      beats_taken++;
      stream_offering = 1'b0;
    end
    if (!stream_offering && beat_queue.size() > 0 && beat_queue[0][71]) begin
      beat_queue[0][71] = 1'b0;
      stream_pause_left = STREAM_PAUSE;
    end
    if (stream_pause_left > 0) begin
      stream_pause_left--;
    end else if (!stream_offering && beat_queue.size() > 0 && random_below(100) >= stream_gap_percent) begin
      beat = beat_queue.pop_front();
      re_tdata = beat[63:0];
      re_tlast = beat[64];
      re_tuser = beat[69:65];
      stream_offering = 1'b1;
    end
    if (!stream_offering && random_idle_data) begin
      re_tdata = {random_word(), random_word()};
      re_tlast = 1'(random_word());
      re_tuser = 5'(random_word());
    end
    re_tvalid = stream_offering;
    stream_taken = stream_offering && re_tready === 1'b1;
  end

  // RE stream acceptance at the pins

  typedef enum int {INGEST_SHUT, INGEST_OPEN, INGEST_PROFILE, INGEST_PASSES} ingest_state_t;

  bit stream_rule_check = 1'b0;
  ingest_state_t ingest_state = INGEST_SHUT;
  string ingest_occasion = "";
  logic [3:0] ingest_tag = '0;
  int ingest_profiles = 0;
  int ingest_profile = 0;
  int ingest_profile_size = 0;
  int ingest_profile_taken = 0;
  longint ingest_profile_end = 0;
  longint ingest_reopen = 0;
  int unsigned pin_transfers = 0;

  // A transfer needs re_tvalid and re_tready at a clk_core edge. Both are sampled a quarter period after
  // the falling edge, once the source has driven re_tvalid and before the rising edge moves re_tready.
  always @(negedge clk_core) begin
    #(core_period_ns / 4.0);
    if (stream_rule_check && rst_core_n === 1'b1 && re_tvalid === 1'b1 && re_tready === 1'b1) begin
      pin_transfers++;
      stream_transfer(re_tuser);
    end
  end

  function automatic string closed_stream(input string since);
    string rule;
    rule = "re_tready must be 0 from the cycle after a profile's last beat until the ingest takes the next profile";
    if (ingest_occasion == "") return {"RE stream: beat taken at the pin before any START the monitor saw; ", rule};
    return {$sformatf("RE stream: beat taken at the pin in cycle n+%0d, n being the last beat of profile %0d of occasion %s (%s); ",
                      core_cycle - ingest_profile_end, ingest_profile - 1, ingest_occasion, since), rule};
  endfunction

  function automatic void stream_transfer(input logic [4:0] tuser);
    if (ingest_state == INGEST_SHUT) begin
      fail(closed_stream("no START since"));
    end else if (ingest_state == INGEST_PASSES) begin
      if (core_cycle < ingest_reopen) fail(closed_stream($sformatf("inside the %0d passes of that profile", PASSES)));
      ingest_state = INGEST_OPEN;
    end
    if (ingest_state == INGEST_OPEN) begin
      if (tuser[4] && tuser[3:0] == ingest_tag) begin
        ingest_state = INGEST_PROFILE;
        ingest_profile_taken = 0;
      end
    end
    if (ingest_state == INGEST_PROFILE) begin
      ingest_profile_taken++;
      if (ingest_profile_taken == ingest_profile_size) begin
        ingest_profile++;
        ingest_profile_end = core_cycle;
        ingest_reopen = core_cycle + PASSES * 2048;
        ingest_state = ingest_profile == ingest_profiles ? INGEST_SHUT : INGEST_PASSES;
      end
    end
  endfunction

  // profile size from the comb sizes: 1,024 beats for combs 2 and 4, 1,026 for 6 and 1,028 for 12
  function automatic int comb_beats(input logic [1:0] comb);
    case (comb)
      2'd2: return 1026;
      2'd3: return 1028;
      default: return 1024;
    endcase
  endfunction

  // timing event source

  logic [63:0] event_queue [$];
  bit event_offering = 1'b0;
  bit event_is_noise = 1'b0;
  bit event_taken = 1'b0;
  int unsigned events_taken = 0;
  int event_gap_percent = 0;
  int event_noise_percent = 0;

  function automatic logic [63:0] ignored_event();
    logic [3:0] kind;
    kind = 4'(4 + random_below(13));
    return {kind, 28'(random_word()), random_word()};
  endfunction

  always @(negedge clk_core) begin
    if (event_offering && event_taken) begin
      if (!event_is_noise) events_taken++;
      event_offering = 1'b0;
    end
    if (!event_offering) begin
      if (event_queue.size() > 0 && random_below(100) >= event_gap_percent) begin
        tev_data = event_queue.pop_front();
        event_offering = 1'b1;
        event_is_noise = 1'b0;
      end else if (event_noise_percent > 0 && random_below(100) < event_noise_percent) begin
        tev_data = ignored_event();
        event_offering = 1'b1;
        event_is_noise = 1'b1;
      end
    end
    tev_valid = event_offering;
    event_taken = event_offering && tev_ready === 1'b1;
  end

  // report sink and monitor

  logic [63:0] report_expected [$];
  logic [63:0] report_captured [$];
  bit report_capture = 1'b0;
  int unsigned report_words = 0;
  int report_ready_percent = 100;
  bit report_hold = 1'b0;
  bit report_stalled = 1'b0;
  logic [63:0] report_stalled_data = '0;
  bit report_outstanding = 1'b0;

  always @(negedge clk_core) begin
    logic [63:0] expected;
    bit up;
    up = core_state == DOMAIN_UP && rst_core_n === 1'b1;

    if (report_stalled && up) begin
      if (rpt_valid !== 1'b1 || rpt_data !== report_stalled_data) begin
        fail($sformatf("report word %h withdrawn or changed while rpt_ready was 0 (now valid %b, %h)",
                       report_stalled_data, rpt_valid, rpt_data));
      end
    end

    if (report_hold) rpt_ready = 1'b0;
    else rpt_ready = random_below(100) < report_ready_percent;

    if (up && rpt_valid === 1'b1 && rpt_ready) begin
      report_words++;
      if (report_capture) begin
        report_captured.push_back(rpt_data);
      end else if (report_expected.size() == 0) begin
        fail($sformatf("unexpected report word %h", rpt_data));
      end else begin
        expected = report_expected.pop_front();
        if (rpt_data !== expected) fail($sformatf("report word %h, expected %h", rpt_data, expected));
      end
    end
    report_stalled = up && rpt_valid === 1'b1 && !rpt_ready;
    report_stalled_data = rpt_data;
  end

  // waiting

  task automatic stop_core_clock_at(input longint cycle);
    do @(negedge clk_core); while (core_cycle < cycle);
    core_clock_stopped = 1'b1;
  endtask

  task automatic resume_core_clock();
    core_clock_stopped = 1'b0;
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic ring_cycles(input int count);
    repeat (count) @(negedge clk_ring);
  endtask

  task automatic wait_core_up();
    longint limit;
    limit = core_cycle + 20 * CORE_RESET_LIMIT;
    while (core_state != DOMAIN_UP) begin
      @(negedge clk_core);
      if (core_cycle > limit) fail("core did not leave reset");
    end
  endtask

  task automatic wait_ring_up();
    ring_probing = 1'b1;
    while (ring_state != DOMAIN_UP) @(negedge clk_ring);
    ring_probing = 1'b0;
  endtask

  // ring frames

  function automatic void frame_bytes(input logic [1:0] command, input logic [5:0] node, input logic [15:0] address,
                                      input logic [31:0] data, input logic [7:0] status, inout logic [7:0] bytes [$]);
    bytes.push_back({command, node});
    bytes.push_back(address[15:8]);
    bytes.push_back(address[7:0]);
    bytes.push_back(data[31:24]);
    bytes.push_back(data[23:16]);
    bytes.push_back(data[15:8]);
    bytes.push_back(data[7:0]);
    bytes.push_back(status);
  endfunction

  function automatic string answer_name(input logic [7:0] status);
    return $sformatf("ack %b refused %b error %b", status[0], status[1], status[2]);
  endfunction

  function automatic answer_t answer_of(input logic [7:0] status);
    if (status[2]) return ANSWER_ERROR;
    if (status[1]) return ANSWER_REFUSED;
    return ANSWER_ACK;
  endfunction

  function automatic bit same_bytes(input logic [7:0] left [$], input logic [7:0] right [$]);
    if (left.size() != right.size()) return 1'b0;
    foreach (left[k]) if (left[k] !== right[k]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit same_words(input logic [63:0] left [$], input logic [63:0] right [$]);
    if (left.size() != right.size()) return 1'b0;
    foreach (left[k]) if (left[k] !== right[k]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void enter_core_reset();
    ingest_state = INGEST_SHUT;
    core_state = DOMAIN_ENTERING;
    core_state_cycles = 0;
    core_reset_effect = 1'b0;
  endfunction

  function automatic void enter_ring_reset();
    ring_state = DOMAIN_ENTERING;
    ring_state_cycles = 0;
    ring_reset_effect = 1'b0;
    ring_check_from = 32'hFFFF_FFFF;
  endfunction

  // One process serves every ring request, so a call site only posts it. An access is one frame to this
  // node with random passed-on status bits. A burst is raw bytes on consecutive cycles.
  bit ring_request = 1'b0;
  bit request_is_access = 1'b0;
  logic [7:0] request_bytes [$];
  logic [7:0] reply_bytes [$];
  logic [1:0] request_command = '0;
  logic [15:0] request_address = '0;
  logic [31:0] request_data = '0;
  int request_expected = 0;
  bit request_compare = 1'b0;
  logic [31:0] request_value = '0;
  logic [31:0] reply_data = '0;
  logic [7:0] reply_status = '0;
  int unsigned ring_requests = 0;

  initial begin
    int unsigned base;
    int unsigned last;
    logic [8:0] seen;
    logic [7:0] status_in;
    int count;
    bit good;
    string what;

    forever begin
      @(negedge clk_ring);
      if (ring_request) begin
        if (request_is_access) begin
          request_bytes.delete();
          status_in = {5'(random_word()), 3'b000};
          frame_bytes(request_command, NODE_ID, request_address, request_data, status_in, request_bytes);
        end

        // bytes on consecutive cycles, each returned two cycles after it arrived
        count = request_bytes.size();
        base = ring_tx_sent + ring_tx_queue.size();
        foreach (request_bytes[k]) ring_tx_queue.push_back({1'b1, request_bytes[k]});
        while (ring_tx_sent < base + count) @(negedge clk_ring);
        last = ring_entry_cycle[int'((base + count - 1) % HISTORY)];
        while (ring_cycle < last + 2) @(negedge clk_ring);
        reply_bytes.delete();
        for (int k = 0; k < count; k++) begin
          seen = ring_out_history[int'((ring_entry_cycle[int'((base + k) % HISTORY)] + 1) % HISTORY)];
          if (seen[8] !== 1'b1) fail($sformatf("ring byte %0d of a burst did not come back two cycles later", k));
          reply_bytes.push_back(seen[7:0]);
        end

        if (request_is_access) begin
          reply_data = {reply_bytes[3], reply_bytes[4], reply_bytes[5], reply_bytes[6]};
          reply_status = reply_bytes[7];
          what = request_command == 2'b10 ? $sformatf("write %h to %h", request_data, request_address)
                                          : $sformatf("read of %h", request_address);
          // the incoming answer bits are 0, so exactly one answer bit comes back
          case (request_expected)
            ANSWER_ACK: good = reply_status[2:0] == 3'b001;
            ANSWER_REFUSED: good = reply_status[2:0] == 3'b010;
            ANSWER_ERROR: good = reply_status[2:0] == 3'b100;
            default: good = reply_status[2:0] == 3'b001 || reply_status[2:0] == 3'b010 || reply_status[2:0] == 3'b100;
          endcase
          if (!good) fail($sformatf("%s answered %s, expected %0d (0 ack, 1 refused, 2 error)", what,
                                    answer_name(reply_status), request_expected));
          if (request_command == 2'b01 && request_expected == ANSWER_ERROR && reply_data !== 32'h0) begin
            fail($sformatf("%s outside the map returned %h", what, reply_data));
          end
          if (request_compare && reply_data !== request_value) begin
            fail($sformatf("register %h reads %h, expected %h", request_address, reply_data, request_value));
          end
        end
        ring_requests++;
        ring_request = 1'b0;
      end
    end
  end

  task automatic ring_post();
    ring_request = 1'b1;
    while (ring_request) @(negedge clk_ring);
  endtask

  task automatic ring_burst(input logic [7:0] bytes [$], output logic [7:0] returned [$]);
    request_is_access = 1'b0;
    request_bytes = bytes;
    ring_post();
    returned = reply_bytes;
  endtask

  task automatic ring_transfer(input logic [1:0] command, input logic [15:0] address, input logic [31:0] data,
                               input int expected, input bit compare, input logic [31:0] value);
    request_is_access = 1'b1;
    request_command = command;
    request_address = address;
    request_data = data;
    request_expected = expected;
    request_compare = compare;
    request_value = value;
    ring_post();
  endtask

  task automatic ring_access(input logic [1:0] command, input logic [15:0] address, input logic [31:0] data,
                             input logic [7:0] status_in, output logic [31:0] data_out, output logic [7:0] status_out);
    logic [7:0] bytes [$];
    logic [7:0] returned [$];
    frame_bytes(command, NODE_ID, address, data, status_in, bytes);
    ring_burst(bytes, returned);
    data_out = {returned[3], returned[4], returned[5], returned[6]};
    status_out = returned[7];
  endtask

  task automatic ring_write_answer(input logic [15:0] address, input logic [31:0] data, output answer_t answer);
    ring_transfer(2'b10, address, data, -1, 1'b0, '0);
    answer = answer_of(reply_status);
  endtask

  task automatic ring_write(input logic [15:0] address, input logic [31:0] data, input answer_t expected);
    ring_transfer(2'b10, address, data, int'(expected), 1'b0, '0);
  endtask

  task automatic ring_read(input logic [15:0] address, output logic [31:0] data, input answer_t expected);
    ring_transfer(2'b01, address, random_word(), int'(expected), 1'b0, '0);
    data = reply_data;
  endtask

  task automatic ring_expect(input logic [15:0] address, input logic [31:0] value);
    ring_transfer(2'b01, address, random_word(), int'(ANSWER_ACK), 1'b1, value);
  endtask

  task automatic ring_command(input logic [31:0] bits, input answer_t expected);
    ring_transfer(2'b10, REG_COMMAND, bits, int'(expected), 1'b0, '0);
  endtask

  // status

  logic [7:0] expected_count = '0;
  bit expected_late = 1'b0;

  task automatic read_status(output logic [31:0] value);
    ring_read(REG_STATUS, value, ANSWER_ACK);
    if (value[31:16] !== 16'h0) fail($sformatf("STATUS %h has bits above 15 set", value));
    if ((value[7] || value[1]) && !value[0]) fail($sformatf("STATUS %h shows reset or START pending without busy", value));
    if (value[7] && status_settled()) fail($sformatf("STATUS %h shows the core in reset although both domains are up", value));
  endtask

  function automatic bit status_settled();
    return core_state == DOMAIN_UP && ring_state == DOMAIN_UP && rst_core_n === 1'b1 && rst_ring_n === 1'b1
           && $realtime > core_up_time + STATUS_SETTLE_NS && $realtime > ring_up_time + STATUS_SETTLE_NS;
  endfunction

  // after a reset both domains are up and the core has sent its status
  task automatic check_reset_ended(input string what);
    logic [31:0] value;
    wait_core_up();
    wait_ring_up();
    while (!status_settled()) ring_cycles(1);
    read_status(value);
    if (value[7]) fail($sformatf("%s: STATUS %h still shows the core in reset", what, value));
  endtask

  task automatic wait_status_clear(input logic [31:0] bits, input int limit_cycles, input string what,
                                   output logic [31:0] value);
    longint limit;
    limit = core_cycle + limit_cycles;
    read_status(value);
    while ((value & bits) != 0) begin
      if (core_cycle > limit) fail($sformatf("%s: STATUS stays %h", what, value));
      ring_cycles(40);
      read_status(value);
    end
  endtask

  task automatic wait_idle(input string what);
    logic [31:0] value;
    wait_status_clear(STATUS_BUSY | STATUS_START_PENDING | STATUS_CLEAR_PENDING | STATUS_REPORT_PENDING, 20000, what, value);
  endtask

  // case files

  logic [31:0] case_meta [0:1 + 6 * MAX_OCCASIONS];
  logic [47:0] case_config [0:255];
  logic [63:0] case_events_before [0:1023];
  logic [71:0] case_beats [0:32767];
  logic [63:0] case_events_after [0:1023];
  logic [63:0] case_report [0:255];
  int occasion_total = 0;
  int config_count = 0;
  int before_count = 0;
  int beat_count = 0;
  int after_count = 0;
  int report_count = 0;
  logic [31:0] occasion_flags = '0;
  int profile_count = 0;
  int last_profile_beats = 0;
  logic [31:0] occ_ctrl_value = '0;
  logic [5:0] row_trp_id [4] = '{6'h0, 6'h0, 6'h0, 6'h0};
  logic [1:0] row_comb [4] = '{2'd0, 2'd0, 2'd0, 2'd0};
  logic [31:0] report_range_value = '0;
  bit report_range_written = 1'b0;
  bit overflow_expected = 1'b0;
  bit stream_error_expected = 1'b0;
  bit stream_faults = 1'b0;
  int occasion_index = 0;
  bit overflow_seen = 1'b0;

  task automatic load_meta(input string name);
    case_name = name;
    for (int k = 0; k <= 6 * MAX_OCCASIONS; k++) case_meta[k] = '0;
    $readmemh($sformatf("tests/cases/%s/meta.hex", name), case_meta);
    occasion_total = int'(case_meta[0]);
    if (occasion_total < 1 || occasion_total > MAX_OCCASIONS) fail($sformatf("case %s has %0d occasions", name, occasion_total));
  endtask

  task automatic load_occasion(input int j);
    string folder;
    occasion_index = j;
    folder = $sformatf("tests/cases/%s/occ%0d", case_name, j);
    config_count = int'(case_meta[1 + 6 * j]);
    before_count = int'(case_meta[2 + 6 * j]);
    beat_count = int'(case_meta[3 + 6 * j]);
    after_count = int'(case_meta[4 + 6 * j]);
    report_count = int'(case_meta[5 + 6 * j]);
    occasion_flags = case_meta[6 + 6 * j];
    if (config_count > 256 || before_count > 1024 || beat_count > 32768 || after_count > 1024 || report_count > 256) begin
      fail($sformatf("%s occasion %0d: counts out of range", case_name, j));
    end
    if (config_count > 0) $readmemh({folder, "_config.hex"}, case_config);
    if (before_count > 0) $readmemh({folder, "_events_before.hex"}, case_events_before);
    if (beat_count > 0) $readmemh({folder, "_beats.hex"}, case_beats);
    if (after_count > 0) $readmemh({folder, "_events_after.hex"}, case_events_after);
    if (report_count > 0) $readmemh({folder, "_report.hex"}, case_report);

    profile_count = 0;
    last_profile_beats = 0;
    for (int k = 0; k < beat_count; k++) begin
      if (case_beats[k][69]) begin
        profile_count++;
        last_profile_beats = 0;
      end
      last_profile_beats++;
    end
    report_range_written = 1'b0;
    for (int k = 0; k < config_count; k++) begin
      if (case_config[k][47:32] == REG_OCC_CTRL) occ_ctrl_value = case_config[k][31:0];
      for (int t = 0; t < 4; t++) begin
        if (case_config[k][47:32] == REG_ROW0_CFG + 16'(8 * t)) begin
          row_trp_id[t] = case_config[k][5:0];
          row_comb[t] = case_config[k][7:6];
        end
      end
      if (case_config[k][47:32] == REG_REPORT_RANGE) begin
        report_range_value = case_config[k][31:0];
        report_range_written = 1'b1;
      end
    end
  endtask

  // occasion steps

  task automatic clear_results();
    logic [31:0] value;
    ring_command(COMMAND_CLEAR, ANSWER_ACK);
    wait_status_clear(STATUS_CLEAR_PENDING, 20000, "CLEAR", value);
    if ((value & (STATUS_TA_OVERFLOW | STATUS_LATE | STATUS_STREAM_ERROR)) != 0) begin
      fail($sformatf("sticky flags remain after CLEAR: STATUS %h", value));
    end
    expected_late = 1'b0;
    overflow_expected = 1'b0;
    stream_error_expected = 1'b0;
  endtask

  task automatic configure_occasion();
    if (occasion_flags[0]) clear_results();
    for (int k = 0; k < config_count; k++) ring_write(case_config[k][47:32], case_config[k][31:0], ANSWER_ACK);
  endtask

  task automatic wait_events_sent();
    longint limit;
    limit = core_cycle + 100000;
    while (event_queue.size() > 0 || (event_offering && !event_is_noise)) begin
      @(negedge clk_core);
      if (core_cycle > limit) fail("timing events are not taken");
    end
  endtask

  task automatic send_events_before();
    for (int k = 0; k < before_count; k++) event_queue.push_back(case_events_before[k]);
    wait_events_sent();
  endtask

  // Stream faults leave the data intact: stray beats ahead of a first beat are discarded (an error only
  // ahead of a later profile), and a wrong re_tlast is flagged but ignored for framing.
  bit pause_before_last = 1'b0;

  task automatic queue_beats();
    logic [71:0] beat;
    int profile;
    profile = -1;
    for (int k = 0; k < beat_count; k++) begin
      beat = case_beats[k];
      if (stream_faults && beat[69]) begin
        profile++;
        if (profile > 0 || occasion_index % 2 == 0) begin
          beat_queue.push_back({3'b000, beat[68:65], 1'b0, random_word(), random_word()});
          beat_queue.push_back({3'b001, beat[68:65] ^ 4'h1, 1'b1, random_word(), random_word()});
          if (profile > 0) stream_error_expected = 1'b1;
        end
      end
      if (stream_faults && occasion_index % 2 == 1 && k == beat_count / 2) begin
        beat[64] = ~beat[64];
        stream_error_expected = 1'b1;
      end
      if (pause_before_last && (k == beat_count - 1 || case_beats[k + 1][69])) beat[71] = 1'b1;
      beat_queue.push_back(beat);
    end
  endtask

  task automatic queue_events_after();
    for (int k = 0; k < after_count; k++) event_queue.push_back(case_events_after[k]);
  endtask

  task automatic start_occasion(input logic [31:0] extra_commands);
    logic [31:0] value;
    if (!occasion_flags[1]) stream_open = 1'b1;
    if (occasion_flags[1]) begin
      ring_read(REG_PERF_PROFILE, perf_before[0], ANSWER_ACK);
      ring_read(REG_PERF_INGEST, perf_before[1], ANSWER_ACK);
      ring_read(REG_PERF_OCCASION, perf_before[2], ANSWER_ACK);
    end
    open_ingest_check();
    start_begin_cycle = core_cycle;
    ring_command(COMMAND_START | extra_commands, ANSWER_ACK);
    start_end_cycle = core_cycle;
    wait_status_clear(STATUS_START_PENDING, 20000, "START not taken", value);
    if (!occasion_flags[1] && !beats_waiting) queue_beats();
    beats_waiting = 1'b0;
    if (!hold_events_after) queue_events_after();
  endtask

  bit hold_events_after = 1'b0;
  bit beats_waiting = 1'b0;
  int beats_left_behind = 0;

  function automatic void open_ingest_check();
    ingest_occasion = $sformatf("%s %0d", case_name, occasion_index);
    ingest_tag = occ_ctrl_value[7:4];
    ingest_profiles = occasion_flags[1] ? 0 : int'(occ_ctrl_value[11:8]) + 1;
    ingest_profile = 0;
    ingest_profile_size = 0;
    for (int t = 0; t < 4; t++) if (occ_ctrl_value[t]) ingest_profile_size += comb_beats(row_comb[t]);
    ingest_state = ingest_profiles == 0 || ingest_profile_size == 0 ? INGEST_SHUT : INGEST_OPEN;
  endfunction
  logic [31:0] perf_before [3] = '{32'h0, 32'h0, 32'h0};
  longint start_begin_cycle = 0;
  longint start_end_cycle = 0;
  longint busy_seen_cycle = 0;
  longint idle_seen_cycle = 0;
  int unsigned perf_profile_cycles = 0;
  int unsigned perf_passes = 0;
  int unsigned perf_ingest_cycles = 0;
  int unsigned perf_occasion_cycles = 0;

  task automatic check_perf();
    logic [31:0] profile;
    logic [31:0] ingest;
    logic [31:0] occasion;
    ring_read(REG_PERF_PROFILE, profile, ANSWER_ACK);
    ring_read(REG_PERF_INGEST, ingest, ANSWER_ACK);
    ring_read(REG_PERF_OCCASION, occasion, ANSWER_ACK);
    perf_profile_cycles = profile[15:0];
    perf_passes = profile[20:16];
    perf_ingest_cycles = ingest[15:0];
    perf_occasion_cycles = occasion[23:0];
    if (profile[31:21] != 0 || ingest[31:16] != 0 || occasion[31:24] != 0) begin
      fail($sformatf("PERF registers have bits set outside their fields: %h %h %h", profile, ingest, occasion));
    end
    if (perf_passes != PASSES) fail($sformatf("PERF_PROFILE passes %0d, expected %0d", perf_passes, PASSES));
    if (perf_profile_cycles < PASSES * 2048) begin
      fail($sformatf("PERF_PROFILE %0d cycles is below %0d passes of 2048 REs", perf_profile_cycles, PASSES));
    end
    if (perf_ingest_cycles + 1 < last_profile_beats) begin
      fail($sformatf("PERF_INGEST %0d cycles for %0d beats", perf_ingest_cycles, last_profile_beats));
    end
    if (perf_occasion_cycles < profile_count * PASSES * 2048 + perf_ingest_cycles) begin
      fail($sformatf("PERF_OCCASION %0d cycles for %0d profiles", perf_occasion_cycles, profile_count));
    end

    // upper bounds: one pass of slack for fill and drain, and the occasion inside the STATUS polls
    if (perf_profile_cycles > (PASSES + 1) * 2048) begin
      fail($sformatf("PERF_PROFILE %0d cycles for %0d passes", perf_profile_cycles, PASSES));
    end
    if (perf_ingest_cycles > (stream_gap_percent > 0 ? 3 : 1) * last_profile_beats + 300) begin
      fail($sformatf("PERF_INGEST %0d cycles for %0d beats", perf_ingest_cycles, last_profile_beats));
    end
    if (longint'(perf_occasion_cycles) > idle_seen_cycle - start_begin_cycle
        || longint'(perf_occasion_cycles) + 300 < busy_seen_cycle - start_end_cycle) begin
      fail($sformatf("PERF_OCCASION %0d cycles, but STATUS showed the occasion busy %0d and idle %0d cycles after START",
                     perf_occasion_cycles, busy_seen_cycle - start_end_cycle, idle_seen_cycle - start_begin_cycle));
    end
  endtask

  task automatic finish_occasion();
    logic [31:0] value;
    longint limit;
    int rows;
    rows = 0;
    for (int t = 0; t < 4; t++) if (occ_ctrl_value[t]) rows++;
    limit = core_cycle + longint'(profile_count) * (PASSES * 2048 * 2) + longint'(beat_count) * 8 + 60000;
    read_status(value);
    while (value[0]) begin
      busy_seen_cycle = core_cycle;
      if (core_cycle > limit) fail($sformatf("occasion does not end: STATUS %h, %0d beats left", value, beat_queue.size()));
      ring_cycles(100);
      read_status(value);
    end
    idle_seen_cycle = core_cycle;
    stream_open = 1'b0;
    if (value[2:1] != 0 || (value[3] && !report_outstanding)) fail($sformatf("STATUS %h shows a pending command after the occasion", value));
    if (occasion_flags[1]) begin
      if (!value[5]) fail($sformatf("late occasion: STATUS %h has no late-start flag", value));
      if (value[15:8] != expected_count) fail($sformatf("late occasion counted: STATUS %h", value));
      expected_late = 1'b1;
      ring_expect(REG_PERF_PROFILE, perf_before[0]);
      ring_expect(REG_PERF_INGEST, perf_before[1]);
      ring_expect(REG_PERF_OCCASION, perf_before[2]);
    end else begin
      if (value[15:8] != expected_count + 8'd1) begin
        fail($sformatf("occasions completed %0d, expected %0d", value[15:8], expected_count + 8'd1));
      end
      expected_count = value[15:8];
      if (value[5] != expected_late) fail($sformatf("STATUS %h: late-start flag is not %b", value, expected_late));
      if (beat_queue.size() + int'(stream_offering) != beats_left_behind) begin
        fail($sformatf("occasion ended with %0d beats not taken, expected %0d", beat_queue.size() + int'(stream_offering),
                       beats_left_behind));
      end
      if (stream_rule_check && rows > 0 && ingest_profile != ingest_profiles) begin
        fail($sformatf("RE stream: occasion %s ended with %0d of its %0d profiles of %0d beats taken at the pin",
                       ingest_occasion, ingest_profile, ingest_profiles, ingest_profile_size));
      end
      if (rows > 0) check_perf();
    end
    if (value[6] != stream_error_expected) fail($sformatf("STATUS %h: stream error flag is not %b", value, stream_error_expected));
    if (overflow_expected && !value[4]) fail($sformatf("STATUS %h: TA overflow flag lost without CLEAR", value));
    overflow_expected = value[4];
    overflow_seen |= value[4];
  endtask

  // reports

  task automatic wait_report_drained(input string what);
    longint limit;
    logic [31:0] value;
    limit = core_cycle + 40000;
    while (report_expected.size() > 0) begin
      @(negedge clk_core);
      if (core_cycle > limit) fail($sformatf("%s: %0d report words missing", what, report_expected.size()));
    end
    wait_status_clear(STATUS_REPORT_PENDING, 20000, what, value);
    core_cycles(200);
  endtask

  task automatic expect_file_report();
    for (int k = 0; k < report_count; k++) report_expected.push_back(case_report[k]);
  endtask

  task automatic run_report();
    expect_file_report();
    ring_command(COMMAND_REPORT, ANSWER_ACK);
    wait_report_drained("REPORT");
  endtask

  // flag bit 2: the model ran the occasion after a core reset
  task automatic core_reset_while_idle();
    wait_idle("core reset while idle");
    core_reset(8);
    wait_core_up();
    check_reset_ended("core reset while idle");
    after_core_reset();
  endtask

  task automatic run_occasion(input int j);
    load_occasion(j);
    if (occasion_flags[2]) core_reset_while_idle();
    configure_occasion();
    send_events_before();
    start_occasion('0);
    finish_occasion();
    run_report();
  endtask

  task automatic run_case(input string name);
    load_meta(name);
    for (int j = 0; j < occasion_total; j++) run_occasion(j);
  endtask

  // an occasion with no enabled row completes at once and is counted, with profile and ingest cycles of 0
  task automatic run_empty_occasion();
    logic [31:0] value;
    logic [31:0] profile;
    logic [31:0] ingest;
    read_status(value);
    expected_count = value[15:8];
    ring_command(COMMAND_START, ANSWER_ACK);
    wait_idle("START with no row enabled");
    read_status(value);
    if (value[15:8] != expected_count + 8'd1) fail($sformatf("STATUS %h: occasion with no row not counted", value));
    expected_count = value[15:8];
    ring_read(REG_PERF_PROFILE, profile, ANSWER_ACK);
    ring_read(REG_PERF_INGEST, ingest, ANSWER_ACK);
    if (profile[15:0] != 0 || ingest != 0) fail($sformatf("occasion with no row: PERF_PROFILE %h, PERF_INGEST %h", profile, ingest));
  endtask

  // A REPORT during the accumulation may fall between two rows. Each entry then shows its state before the
  // occasion or after it, and the rows already accumulated are the first enabled rows in ascending order.
  function automatic int find_entry(input logic [63:0] words [$], input logic [5:0] id);
    for (int k = 0; k + 1 < words.size(); k += 2) if (words[k][61:56] == id) return k;
    return -1;
  endfunction

  task automatic capture_report(input logic [63:0] earlier [$], input logic [63:0] later [$], output int rows_done);
    longint limit;
    int previous;
    logic [31:0] value;
    int rows_total;

    report_captured.delete();
    report_capture = 1'b1;
    ring_command(COMMAND_REPORT, ANSWER_ACK);
    wait_status_clear(STATUS_REPORT_PENDING, 20000, "REPORT", value);
    limit = core_cycle + 40000;
    previous = -1;
    while (previous != report_captured.size() || report_captured.size() < earlier.size()) begin
      previous = report_captured.size();
      core_cycles(120);
      if (core_cycle > limit) fail("report does not complete");
    end
    report_capture = 1'b0;
    classify_report(earlier, later, rows_done, rows_total);
  endtask

  task automatic classify_report(input logic [63:0] earlier [$], input logic [63:0] later [$], output int rows_done,
                                 output int rows_total);
    int position;
    int state [64];
    int users [64];
    bit waiting;
    logic [5:0] id;

    // each entry as before or after
    for (int k = 0; k < 64; k++) begin
      state[k] = 0;
      users[k] = 0;
    end
    if (report_captured.size() % 2 != 0) fail($sformatf("report of %0d words", report_captured.size()));
    for (int k = 0; k + 1 < report_captured.size(); k += 2) begin
      id = report_captured[k][61:56];
      if (report_captured[k][63:62] != 2'b10 || report_captured[k + 1][63:62] != 2'b01 || report_captured[k + 1][61:56] != id) begin
        fail($sformatf("report words %h %h do not form one entry", report_captured[k], report_captured[k + 1]));
      end
      if (k > 0 && id <= report_captured[k - 2][61:56]) fail("report entries are not in ascending TRP ID order");
      position = find_entry(later, id);
      if (position >= 0 && report_captured[k] === later[position] && report_captured[k + 1] === later[position + 1]) begin
        state[id] = 2;
      end else begin
        position = find_entry(earlier, id);
        if (position >= 0 && report_captured[k] === earlier[position] && report_captured[k + 1] === earlier[position + 1]) begin
          state[id] = 1;
        end else begin
          fail($sformatf("report entry %h %h is neither its state before nor after the occasion",
                         report_captured[k], report_captured[k + 1]));
        end
      end
    end
    for (int k = 0; k + 1 < earlier.size(); k += 2) begin
      if (state[earlier[k][61:56]] == 0) fail($sformatf("valid entry of TRP ID %0d missing from the report", earlier[k][61:56]));
    end

    // accumulated rows form a prefix
    for (int t = 0; t < 4; t++) if (occ_ctrl_value[t]) users[row_trp_id[t]]++;
    rows_done = 0;
    rows_total = 0;
    waiting = 1'b0;
    for (int t = 0; t < 4; t++) begin
      if (occ_ctrl_value[t] && users[row_trp_id[t]] == 1) begin
        rows_total++;
        if (state[row_trp_id[t]] == 2) begin
          if (waiting) fail($sformatf("report shows row %0d accumulated ahead of an earlier row", t));
          rows_done++;
        end else begin
          waiting = 1'b1;
        end
      end
    end
  endtask

  // resets

  task automatic core_reset(input int cycles);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    enter_core_reset();
    core_cycles(cycles);
    rst_core_n = 1'b1;
  endtask

  task automatic ring_reset(input int cycles);
    @(negedge clk_ring);
    ring_probing = 1'b1;
    rst_ring_n = 1'b0;
    enter_ring_reset();
    ring_cycles(cycles);
    rst_ring_n = 1'b1;
    wait_ring_up();
  endtask

  task automatic after_core_reset();
    logic [31:0] value;
    wait_idle("core reset");
    read_status(value);
    if ((value & (STATUS_TA_OVERFLOW | STATUS_LATE | STATUS_STREAM_ERROR | STATUS_IN_RESET)) != 0) begin
      fail($sformatf("STATUS %h after core reset", value));
    end
    expected_count = value[15:8];
    expected_late = 1'b0;
    overflow_expected = 1'b0;
    stream_error_expected = 1'b0;
  endtask

  // defaults behind the gated register groups

  localparam logic [31:0] SHORT_SLOT_COUNT = 32'd100;
  localparam int SLOT_COUNT_SETTLE = 64;
  logic [31:0] saved_slot_count = 32'd10240;

  // SLOT_COUNT 100 and an empty START, so that an occasion is counted ahead of the core reset. The ring
  // keeps 100 across the core reset that follows.
  task automatic load_short_slot_count();
    logic [31:0] value;
    logic [31:0] control;
    logic [31:0] profile;
    ring_read(REG_SLOT_COUNT, saved_slot_count, ANSWER_ACK);
    ring_read(REG_OCC_CTRL, control, ANSWER_ACK);
    ring_write(REG_OCC_CTRL, control & 32'hFFFF_FFF0, ANSWER_ACK);
    ring_write(REG_SLOT_COUNT, SHORT_SLOT_COUNT, ANSWER_ACK);
    ring_command(COMMAND_START, ANSWER_ACK);
    wait_idle("START with SLOT_COUNT 100");
    ring_write(REG_OCC_CTRL, control, ANSWER_ACK);
    read_status(value);
    ring_read(REG_PERF_PROFILE, profile, ANSWER_ACK);
    if (value[15:8] == 8'd0 || profile == 32'h0) begin
      fail($sformatf("no occasion completed ahead of the core reset: STATUS %h, PERF_PROFILE %h", value, profile));
    end
  endtask

  // called after a core reset and before the next START
  task automatic check_core_defaults(input string what);
    logic [31:0] value;
    logic [31:0] profile;
    logic [31:0] ingest;
    logic [31:0] occasion;
    read_status(value);
    ring_read(REG_PERF_PROFILE, profile, ANSWER_ACK);
    ring_read(REG_PERF_INGEST, ingest, ANSWER_ACK);
    ring_read(REG_PERF_OCCASION, occasion, ANSWER_ACK);
    if (value[15:8] != 8'd0 || profile != 32'h0 || ingest != 32'h0 || occasion != 32'h0) begin
      fail($sformatf("%s: STATUS %h, PERF %h %h %h, expected no occasion counted and PERF at 0", what, value,
                     profile, ingest, occasion));
    end
  endtask

  // The head of the TA queue is due while (current slot - its slot) mod SLOT_COUNT is below SLOT_COUNT / 2.
  // From slot 10, commands for slot count / 2 + 11 lie one slot inside that window and all apply at once,
  // and nine for slot count / 2 + 10 lie one slot outside it and overflow the queue. Among the SLOT_COUNTs
  // above both slots only count and count - 1 give both outcomes.
  task automatic check_slot_count_judged(input logic [19:0] count, input string what);
    logic [31:0] value;
    logic [19:0] due_slot;
    logic [19:0] held_slot;
    string rule;
    due_slot = count / 2 + 20'd11;
    held_slot = count / 2 + 20'd10;
    rule = $sformatf("%s: the timeline does not judge with the register's SLOT_COUNT %0d", what, count);
    read_status(value);
    if ((value & STATUS_TA_OVERFLOW) != 0) fail($sformatf("%s: TA overflow set ahead of the check, STATUS %h", what, value));

    // one slot inside the window
    event_queue.push_back(slot_start(20'd10));
    for (int k = 0; k < 9; k++) event_queue.push_back(ta_absolute(due_slot, 22'(5000 + k)));
    wait_events_sent();
    ring_cycles(20);
    read_status(value);
    if ((value & STATUS_TA_OVERFLOW) != 0) begin
      fail($sformatf("%s: nine TA commands for slot %0d, %0d slots past at slot 10, overflowed the queue: STATUS %h",
                     rule, due_slot, count / 2 - 1, value));
    end

    // one slot outside the window
    for (int k = 0; k < 9; k++) event_queue.push_back(ta_absolute(held_slot, 22'(6000 + k)));
    wait_events_sent();
    wait_status_check(STATUS_TA_OVERFLOW, STATUS_TA_OVERFLOW,
                      $sformatf("%s: nine TA commands for slot %0d, %0d slots ahead at slot 10, did not overflow the queue",
                                rule, held_slot, count / 2));

    // the held commands apply at their slot
    event_queue.push_back(slot_start(held_slot));
    wait_events_sent();
    clear_results();
  endtask

  // after a core reset the register still holds 100, and the timeline judges with it
  task automatic check_slot_count_kept(input string what);
    ring_expect(REG_SLOT_COUNT, SHORT_SLOT_COUNT);
    check_slot_count_judged(SHORT_SLOT_COUNT[19:0], what);
    ring_write(REG_SLOT_COUNT, saved_slot_count, ANSWER_ACK);
  endtask

  // A core reset while rpt_ready holds a word, with the next word staged behind it. rpt_ready rises
  // during the reset, and rpt_data must keep the held word, because its gate opens only to load a word.
  task automatic report_across_core_reset();
    logic [63:0] held;
    longint limit;
    if (report_count < 2) fail($sformatf("case %s occasion %0d has no report entry", case_name, occasion_index));
    report_hold = 1'b1;
    ring_command(COMMAND_REPORT, ANSWER_ACK);
    limit = core_cycle + 20000;
    while (rpt_valid !== 1'b1) begin
      @(negedge clk_core);
      if (core_cycle > limit) fail("no report word offered while rpt_ready is held at 0");
    end
    core_cycles(40);
    held = rpt_data;

    @(negedge clk_core);
    rst_core_n = 1'b0;
    enter_core_reset();
    for (int k = 0; k < 40; k++) begin
      @(negedge clk_core);
      if (k == 12) report_hold = 1'b0;
      if (rpt_data !== held) fail($sformatf("rpt_data changed from %h to %h in core reset", held, rpt_data));
    end
    rst_core_n = 1'b1;
    wait_core_up();
    after_core_reset();
    if (rpt_data !== held) fail($sformatf("rpt_data changed from %h to %h across a core reset", held, rpt_data));
  endtask

  // In test mode the reset pins bypass their synchronizers and act at the next edge of their own clock.
  // The handshake of the other domain still runs, so test mode ends only after it has settled.
  task automatic core_reset_test_mode();
    test_mode = 1'b1;
    core_cycles(4);
    rst_core_n = 1'b0;
    enter_core_reset();
    core_cycles(1);
    if (tev_ready !== 1'b0) fail("tev_ready is not 0 one clk_core edge after rst_core_n fell in test mode");
    core_cycles(15);
    rst_core_n = 1'b1;
    wait_core_up();
    ring_cycles(50);
    test_mode = 1'b0;
    check_reset_ended("core reset in test mode");
    after_core_reset();
  endtask

  task automatic ring_reset_test_mode();
    logic [7:0] bytes [$];
    ring_write(REG_REPORT_RANGE, 32'h0000_2A15, ANSWER_ACK);
    ring_write(REG_SLOT_COUNT, SHORT_SLOT_COUNT, ANSWER_ACK);
    check_slot_count_judged(SHORT_SLOT_COUNT[19:0], "SLOT_COUNT written ahead of the ring reset in test mode");
    test_mode = 1'b1;
    ring_cycles(4);

    // a frame for another node keeps ring_out_valid at 1 until the reset acts
    frame_bytes(2'b10, 6'h14, REG_REPORT_RANGE, 32'h0000_0505, 8'h00, bytes);
    foreach (bytes[k]) ring_tx_queue.push_back({1'b1, bytes[k]});
    ring_cycles(4);

    // the fall time is set here as well, because the ring monitor may run first in this time step
    ring_pin_fall = $realtime;
    rst_ring_n = 1'b0;
    enter_ring_reset();
    ring_probing = 1'b1;
    ring_cycles(1);
    if (ring_out_valid !== 1'b0) fail("ring_out_valid is not 0 one clk_ring edge after rst_ring_n fell in test mode");
    ring_cycles(6);
    rst_ring_n = 1'b1;
    wait_ring_up();
    ring_expect(REG_REPORT_RANGE, 32'h0);
    ring_cycles(50);
    test_mode = 1'b0;
    check_reset_ended("ring reset in test mode");
    for (int k = 0; k < RW_COUNT; k++) ring_expect(RW_ADDRESS[k], RW_DEFAULT[k]);
    check_slot_count_judged(20'd10240, "ring reset in test mode with SLOT_COUNT 100");
  endtask

  task automatic power_up();
    logic [31:0] value;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    ring_probing = 1'b1;
    ring_cycles(12);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    wait_core_up();
    wait_ring_up();
    ring_expect(REG_ID, ID_VALUE);
    wait_idle("power-up");
    read_status(value);
    if (value !== 32'h0) fail($sformatf("STATUS %h after power-up, expected 0", value));
    expected_count = '0;
  endtask

  task automatic finish_run();
    logic [31:0] value;
    core_cycles(300);
    if (report_expected.size() != 0) fail($sformatf("%0d report words never arrived", report_expected.size()));
    wait_events_sent();
    read_status(value);
    if (value[3:1] != 0) fail($sformatf("STATUS %h: a command is still pending at the end", value));
    $display("checked %0d report words, %0d beats, %0d timing events, %0d ring requests",
             report_words, beats_taken, events_taken, ring_requests);
    if (!failed) $display("BENCH PASS");
    $finish;
  endtask

  // events

  function automatic logic [63:0] slot_start(input logic [19:0] slot);
    return {4'h1, 40'h0, slot};
  endfunction

  function automatic logic [63:0] ta_absolute(input logic [19:0] slot, input logic [21:0] value);
    return {4'h2, 14'h0, value, 4'h0, slot};
  endfunction

  // runs

  task automatic test_workload();
    run_case("workload");
    $display("FIGURE profile_cycles %0d", perf_profile_cycles);
    $display("FIGURE profile_passes %0d", perf_passes);
    $display("FIGURE ingest_cycles %0d", perf_ingest_cycles);
    $display("FIGURE occasion_cycles %0d", perf_occasion_cycles);
  endtask

  task automatic test_idle();
    logic [31:0] value;
    logic [7:0] bytes [$];
    logic [7:0] returned [$];
    logic [7:0] status_out;

    // a first beat of tag 0 waits on the stream the whole run and must never be taken
    beat_queue.push_back({2'b00, 5'h10, 1'b0, 64'h0123_4567_89AB_CDEF});

    ring_expect(REG_ID, ID_VALUE);
    ring_expect(REG_COMMAND, 32'h0);
    ring_expect(REG_STATUS, 32'h0);
    for (int k = 0; k < RW_COUNT; k++) ring_expect(RW_ADDRESS[k], RW_DEFAULT[k]);

    // read-only and unmapped addresses
    ring_write(REG_ID, 32'hFFFF_FFFF, ANSWER_ERROR);
    ring_write(REG_STATUS, 32'hFFFF_FFFF, ANSWER_ERROR);
    ring_write(REG_PERF_PROFILE, 32'hFFFF_FFFF, ANSWER_ERROR);
    ring_write(REG_PERF_INGEST, 32'hFFFF_FFFF, ANSWER_ERROR);
    ring_write(REG_PERF_OCCASION, 32'hFFFF_FFFF, ANSWER_ERROR);
    ring_write(16'h001C, 32'h1234_5678, ANSWER_ERROR);
    ring_write(16'h0060, 32'h1234_5678, ANSWER_ERROR);
    ring_read(16'h001C, value, ANSWER_ERROR);
    ring_read(16'h0060, value, ANSWER_ERROR);
    ring_read(16'h0001, value, ANSWER_ERROR);
    ring_read(16'h8020, value, ANSWER_ERROR);
    ring_read(16'hFFFC, value, ANSWER_ERROR);
    ring_expect(REG_ID, ID_VALUE);
    ring_expect(REG_STATUS, 32'h0);
    ring_expect(REG_PERF_PROFILE, 32'h0);

    // every field writable, bits outside the fields read 0
    for (int k = 0; k < RW_COUNT; k++) ring_write(RW_ADDRESS[k], 32'hFFFF_FFFF, ANSWER_ACK);
    for (int k = 0; k < RW_COUNT; k++) ring_expect(RW_ADDRESS[k], RW_MASK[k]);
    for (int k = 0; k < RW_COUNT; k++) ring_write(RW_ADDRESS[k], 32'hA5C3_5A3C ^ 32'(k), ANSWER_ACK);
    for (int k = 0; k < RW_COUNT; k++) ring_expect(RW_ADDRESS[k], (32'hA5C3_5A3C ^ 32'(k)) & RW_MASK[k]);
    for (int k = 0; k < RW_COUNT; k++) ring_write(RW_ADDRESS[k], RW_DEFAULT[k], ANSWER_ACK);
    for (int k = 0; k < RW_COUNT; k++) ring_expect(RW_ADDRESS[k], RW_DEFAULT[k]);

    // frames for other nodes and other commands pass unchanged and act on nothing
    bytes.delete();
    frame_bytes(2'b10, 6'h14, REG_REPORT_RANGE, 32'h0000_0505, 8'h00, bytes);
    frame_bytes(2'b01, 6'h16, REG_ID, 32'h1111_2222, 8'h00, bytes);
    frame_bytes(2'b00, NODE_ID, REG_REPORT_RANGE, 32'h0000_0606, 8'h00, bytes);
    frame_bytes(2'b11, NODE_ID, REG_REPORT_RANGE, 32'h0000_0707, 8'h00, bytes);
    ring_burst(bytes, returned);
    if (!same_bytes(returned, bytes)) fail("frames not for this node were changed");

    // a partial write frame is forwarded and not acted on
    bytes.delete();
    frame_bytes(2'b10, NODE_ID, REG_REPORT_RANGE, 32'h0000_0909, 8'h00, bytes);
    while (bytes.size() > 6) void'(bytes.pop_back());
    ring_burst(bytes, returned);
    if (!same_bytes(returned, bytes)) fail("a partial frame was changed");
    ring_expect(REG_REPORT_RANGE, 32'h0);

    // back-to-back frames, write then read
    bytes.delete();
    frame_bytes(2'b10, NODE_ID, REG_REPORT_RANGE, 32'h0000_2A15, 8'h00, bytes);
    frame_bytes(2'b01, NODE_ID, REG_REPORT_RANGE, 32'h0, 8'h00, bytes);
    ring_burst(bytes, returned);
    if (returned[7][2:0] != 3'b001 || returned[15][2:0] != 3'b001) fail("back-to-back frames not acknowledged");
    if ({returned[11], returned[12], returned[13], returned[14]} != 32'h0000_2A15) begin
      fail("read right after a write in back-to-back frames returned the old value");
    end
    ring_write(REG_REPORT_RANGE, 32'h0, ANSWER_ACK);

    // incoming status bits are passed on and ORed
    ring_access(2'b01, REG_ID, 32'h0, 8'hFE, value, status_out);
    if (status_out != 8'hFF || value != ID_VALUE) fail($sformatf("read with incoming status FE answered %h", status_out));
    ring_access(2'b10, 16'h0060, 32'h0, 8'h03, value, status_out);
    if (status_out[2:0] != 3'b111) fail($sformatf("write outside the map with incoming status 03 answered %h", status_out));

    // timing events: eight commands fit in the queue, the ninth is dropped
    event_queue.push_back(slot_start(20'd100));
    event_queue.push_back(ta_absolute(20'd100, 22'd1000));
    for (int k = 0; k < 9; k++) event_queue.push_back(ta_absolute(20'd200, 22'(2000 + k)));
    event_queue.push_back(ignored_event());
    wait_events_sent();
    wait_status_check(STATUS_TA_OVERFLOW, STATUS_TA_OVERFLOW, "TA overflow after nine commands");
    clear_results();
    event_queue.push_back(slot_start(20'd200));
    core_cycles(40);
    for (int k = 0; k < 8; k++) event_queue.push_back(ta_absolute(20'd300, 22'(3000 + k)));
    wait_events_sent();
    ring_cycles(20);
    read_status(value);
    if (value != 32'h0) fail($sformatf("STATUS %h after eight commands into an empty queue", value));
    event_queue.push_back(slot_start(20'd300));
    wait_events_sent();

    // commands with nothing to act on
    ring_command(32'h0, ANSWER_ACK);
    ring_command(COMMAND_REPORT, ANSWER_ACK);
    wait_report_drained("REPORT with no valid entry");
    ring_write(REG_REPORT_RANGE, 32'h0000_003F, ANSWER_ACK);
    ring_command(COMMAND_CLEAR | COMMAND_REPORT, ANSWER_ACK);
    wait_report_drained("CLEAR and REPORT");
    ring_write(REG_REPORT_RANGE, 32'h0, ANSWER_ACK);

    // quiet ports
    core_cycles(2000);
    wait_idle("idle");
    read_status(value);
    if (value != 32'h0) fail($sformatf("STATUS %h at the end of idle", value));
    if (beats_taken != 0) fail("a beat was taken with no occasion");
    beat_queue.delete();
  endtask

  task automatic wait_status_check(input logic [31:0] bits, input logic [31:0] value_expected, input string what);
    logic [31:0] value;
    longint limit;
    limit = core_cycle + 2000;
    read_status(value);
    while ((value & bits) != value_expected) begin
      if (core_cycle > limit) fail($sformatf("%s: STATUS %h", what, value));
      ring_cycles(4);
      read_status(value);
    end
  endtask

  task automatic test_reset_core();
    logic [31:0] value;
    logic [31:0] count;
    logic [7:0] bytes [$];
    logic [7:0] returned [$];
    longint limit;
    int unsigned taken_before;
    int unsigned release_after;
    answer_t answer;
    realtime released;

    load_meta("reset");
    if (occasion_total < 2) fail("case reset needs two occasions");

    // occasion 0 is cut by a core reset in mid-ingest
    load_occasion(0);
    configure_occasion();
    send_events_before();
    taken_before = beats_taken;
    start_occasion('0);
    limit = core_cycle + 200000;
    while (beats_taken < taken_before + 400 && beats_taken < taken_before + beat_count / 2) begin
      @(negedge clk_core);
      if (core_cycle > limit) fail("occasion 0 takes no beats");
    end
    core_reset(40);
    event_queue.push_back(ignored_event());
    stream_open = 1'b0;
    wait_core_up();
    check_reset_ended("core reset in mid-ingest");
    ring_read(REG_STATUS, value, ANSWER_ACK);
    if (value[7] && !value[0]) fail($sformatf("STATUS %h right after core reset", value));
    ring_write(REG_REPORT_RANGE, report_range_value, ANSWER_ACK);
    after_core_reset();
    ring_expect(REG_OCC_CTRL, occ_ctrl_value);

    // occasion 1 under a new tag, while the source still offers the rest of occasion 0
    load_occasion(1);
    configure_occasion();
    send_events_before();
    start_occasion('0);
    finish_occasion();
    run_report();

    // core reset with a report word held, the occasion count and PERF set, and SLOT_COUNT 100 in the register
    load_short_slot_count();
    report_across_core_reset();
    check_core_defaults("core reset during a held report");
    check_slot_count_kept("core reset during a held report");

    // one-cycle core resets at several phases of clk_ring, after an odd number of STARTs
    for (int phase = 0; phase < 5; phase++) begin
      ring_write(REG_OCC_CTRL, occ_ctrl_value & 32'hFFFF_FFF0, ANSWER_ACK);
      run_empty_occasion();
      ring_write(REG_OCC_CTRL, occ_ctrl_value, ANSWER_ACK);
      @(posedge clk_ring);
      repeat (phase) @(negedge clk_core);
      core_reset(1);
      wait_core_up();
      after_core_reset();
      count = {24'h0, expected_count};
      for (int k = 0; k < 8; k++) begin
        ring_cycles(30);
        read_status(value);
        if (value[0] || value[15:8] != count[7:0]) begin
          fail($sformatf("an occasion started by itself after a core reset at phase %0d: STATUS %h", phase, value));
        end
      end
    end

    // results are gone after a core reset
    ring_command(COMMAND_REPORT, ANSWER_ACK);
    wait_report_drained("REPORT after core reset");

    // long core reset: STATUS shows it, every command and configuration write is refused
    @(negedge clk_core);
    rst_core_n = 1'b0;
    enter_core_reset();
    ring_cycles(4);
    read_status(value);
    if (!value[0] || !value[7]) fail($sformatf("STATUS %h during core reset", value));
    ring_command(COMMAND_START, ANSWER_REFUSED);
    ring_command(COMMAND_CLEAR, ANSWER_REFUSED);
    ring_command(COMMAND_REPORT, ANSWER_REFUSED);
    ring_command(COMMAND_CLEAR | COMMAND_REPORT, ANSWER_REFUSED);
    ring_write(REG_OCC_CTRL, 32'h0, ANSWER_REFUSED);
    ring_expect(REG_OCC_CTRL, occ_ctrl_value);
    ring_write(REG_REPORT_RANGE, report_range_value ^ 32'h0000_0101, ANSWER_ACK);
    ring_write(REG_REPORT_RANGE, report_range_value, ANSWER_ACK);
    read_status(value);
    if (value[3:1] != 0) fail($sformatf("STATUS %h: refused commands left pending", value));

    // START whose last data byte arrives as rst_core_n rises
    bytes.delete();
    frame_bytes(2'b10, NODE_ID, REG_COMMAND, COMMAND_START, 8'h00, bytes);
    release_after = ring_tx_sent + ring_tx_queue.size() + 7;
    fork
      ring_burst(bytes, returned);
      begin
        while (ring_tx_sent < release_after) @(negedge clk_ring);
        rst_core_n = 1'b1;
      end
    join
    if (!returned[7][1]) fail($sformatf("START at the end of core reset answered %s", answer_name(returned[7])));
    wait_core_up();
    after_core_reset();
    for (int k = 0; k < 4; k++) begin
      ring_cycles(40);
      read_status(value);
      if (value[0] || value[15:8] != expected_count) fail($sformatf("occasion started after a refused START: STATUS %h", value));
    end

    // START in the first frame after a core reset: refused while the status is on its way, else taken
    ring_write(REG_OCC_CTRL, occ_ctrl_value & 32'hFFFF_FFF0, ANSWER_ACK);
    core_reset(20);
    wait_core_up();
    ring_write_answer(REG_COMMAND, COMMAND_START, answer);
    $display("START in the first frame after core reset: %s", answer.name());
    if (answer == ANSWER_ERROR) fail("START after core reset answered error");
    after_core_reset();
    run_empty_occasion();

    // long core reset with a ring reset inside: the ring answers no frame until the core reset has ended,
    // and frames sent meanwhile act on nothing
    ring_write(REG_REPORT_RANGE, 32'h0000_2A15, ANSWER_ACK);
    ring_write(REG_OCC_CTRL, occ_ctrl_value, ANSWER_ACK);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    enter_core_reset();
    core_cycles(100);
    @(negedge clk_ring);
    ring_probing = 1'b1;
    rst_ring_n = 1'b0;
    enter_ring_reset();
    ring_cycles(3);
    rst_ring_n = 1'b1;
    ring_cycles(8);
    bytes.delete();
    frame_bytes(2'b10, NODE_ID, REG_REPORT_RANGE, 32'h0000_0505, 8'h00, bytes);
    frame_bytes(2'b10, NODE_ID, REG_COMMAND, COMMAND_START, 8'h00, bytes);
    frame_bytes(2'b01, NODE_ID, REG_ID, 32'h0, 8'h00, bytes);
    foreach (bytes[k]) ring_tx_queue.push_back({1'b1, bytes[k]});
    ring_tx_queue.push_back(9'h000);
    ring_cycles(200);
    rst_core_n = 1'b1;
    released = $realtime;
    wait_core_up();
    wait_ring_up();
    $display("long core reset around a ring reset: core up %0t, ring up %0t after rst_core_n rose",
             core_up_time - released, ring_up_time - released);
    check_reset_ended("long core reset around a ring reset");
    for (int k = 0; k < RW_COUNT; k++) ring_expect(RW_ADDRESS[k], RW_DEFAULT[k]);
    ring_expect(REG_ID, ID_VALUE);
    after_core_reset();
    for (int k = 0; k < 4; k++) begin
      ring_cycles(40);
      read_status(value);
      if (value[7:0] != 8'h00 || value[15:8] != expected_count) begin
        fail($sformatf("STATUS %h after the long core reset, expected idle with %0d occasions", value, expected_count));
      end
    end

    // test mode: the core reset clears the sticky TA overflow flag, the occasion count, the PERF registers
    // and the configuration copy, but not SLOT_COUNT. The slots stay below the SLOT_COUNT of 100.
    load_short_slot_count();
    event_queue.push_back(slot_start(20'd10));
    for (int k = 0; k < 9; k++) event_queue.push_back(ta_absolute(20'd40, 22'(4000 + k)));
    wait_events_sent();
    wait_status_check(STATUS_TA_OVERFLOW, STATUS_TA_OVERFLOW, "TA overflow before the core reset in test mode");
    core_reset_test_mode();
    check_core_defaults("core reset in test mode");
    check_slot_count_kept("core reset in test mode");
  endtask

  task automatic test_reset_ring();
    logic [31:0] value;
    logic [31:0] status_before;
    realtime released;
    int unsigned taken_before;
    longint limit;
    answer_t answer;

    load_meta("reset");
    if (occasion_total < 2) fail("case reset needs two occasions");
    load_occasion(0);
    configure_occasion();
    send_events_before();
    taken_before = beats_taken;
    start_occasion('0);
    read_status(status_before);
    limit = core_cycle + 200000;
    while (beats_taken < taken_before + 300) begin
      @(negedge clk_core);
      if (core_cycle > limit) fail("occasion takes no beats");
    end

    // ring reset in mid-ingest, then the first frame after it
    ring_reset(4);
    read_status(value);
    if (!value[0] || value[3:1] != 0) fail($sformatf("STATUS %h right after ring reset during an occasion", value));
    check_reset_ended("ring reset during an occasion");
    ring_write(REG_OCC_CTRL, 32'h0, ANSWER_REFUSED);
    for (int k = 0; k < RW_COUNT; k++) ring_expect(RW_ADDRESS[k], RW_DEFAULT[k]);
    ring_expect(REG_ID, ID_VALUE);

    // one-cycle ring reset during the correlation
    core_cycles(4000);
    ring_write(REG_REPORT_RANGE, 32'h0000_0101, ANSWER_ACK);
    ring_reset(1);
    ring_expect(REG_REPORT_RANGE, 32'h0);
    check_reset_ended("one-cycle ring reset");

    expected_count = status_before[15:8];
    finish_occasion();
    if (report_range_written) ring_write(REG_REPORT_RANGE, report_range_value, ANSWER_ACK);
    run_report();

    // START in the first frame after a ring reset, with no row enabled by the defaults. The core keeps its
    // slot records through a ring reset, so slot 0 (the default occasion slot) is recorded beforehand.
    event_queue.push_back(slot_start(20'd0));
    for (int k = 0; k < 12; k++) event_queue.push_back(64'h0);
    wait_events_sent();
    ring_reset(2);
    ring_write_answer(REG_COMMAND, COMMAND_START, answer);
    $display("START in the first frame after ring reset: %s", answer.name());
    if (answer == ANSWER_ERROR) fail("START after ring reset answered error");
    wait_idle("START after ring reset");
    read_status(value);
    if (value[15:8] != expected_count + (answer == ANSWER_ACK ? 8'd1 : 8'd0)) begin
      fail($sformatf("STATUS %h after a START answered %s in the first frame after ring reset", value, answer.name()));
    end
    expected_count = value[15:8];
    run_empty_occasion();
    check_reset_ended("ring reset before START");

    // SLOT_COUNT is in force at the timeline after its write, with no START, and a ring reset returns
    // the register and the timeline to 10240
    ring_write(REG_SLOT_COUNT, SHORT_SLOT_COUNT, ANSWER_ACK);
    ring_expect(REG_SLOT_COUNT, SHORT_SLOT_COUNT);
    check_slot_count_judged(SHORT_SLOT_COUNT[19:0], "SLOT_COUNT written with no START");
    ring_reset(4);
    check_reset_ended("ring reset with SLOT_COUNT 100");
    ring_expect(REG_SLOT_COUNT, 32'd10240);
    check_slot_count_judged(20'd10240, "ring reset with SLOT_COUNT 100");

    // long ring reset with a core reset inside: the core stays in reset until the ring reset has ended
    ring_write(REG_REPORT_RANGE, 32'h0000_2A15, ANSWER_ACK);
    @(negedge clk_ring);
    ring_probing = 1'b1;
    rst_ring_n = 1'b0;
    enter_ring_reset();
    ring_cycles(20);
    core_reset(30);
    ring_cycles(150);
    rst_ring_n = 1'b1;
    released = $realtime;
    wait_ring_up();
    wait_core_up();
    $display("long ring reset around a core reset: ring up %0t, core up %0t after rst_ring_n rose",
             ring_up_time - released, core_up_time - released);
    check_reset_ended("long ring reset around a core reset");
    for (int k = 0; k < RW_COUNT; k++) ring_expect(RW_ADDRESS[k], RW_DEFAULT[k]);
    after_core_reset();
    run_occasion(1);
    ring_reset_test_mode();
  endtask

  task automatic test_backpressure();
    report_ready_percent = 50;
    stream_gap_percent = 30;
    event_gap_percent = 30;
    event_noise_percent = 10;
    random_idle_data = 1'b1;
    stream_faults = 1'b1;
    if (case_name == "") case_name = "results";
    load_meta(case_name);
    for (int j = 0; j < occasion_total; j++) begin
      run_occasion(j);
      run_report();
    end
  endtask

  task automatic test_ta_queue();
    logic [31:0] value;
    run_case("ta_queue");
    read_status(value);
    if (overflow_expected && !value[4]) fail($sformatf("STATUS %h: TA overflow flag lost without CLEAR", value));
    if (!overflow_seen && !value[4]) fail("STATUS never showed TA overflow, although the case fills the queue");
    $display("ta_queue: %0d occasions, %0d report words checked", occasion_total, report_words);
    slot_count_sequence();
  endtask

  task automatic test_collisions();
    logic [63:0] report_before [$];
    logic [63:0] report_after [$];
    logic [7:0] bytes [$];
    logic [7:0] returned [$];
    logic [31:0] value;
    logic [31:0] range_old;
    logic [31:0] range_new;
    longint start_cycle;
    longint estimate;
    int rows_done;
    int last_rows_done;
    int unsigned first_occasion_cycles;
    int first_beats;

    load_meta("one_trp");
    if (occasion_total < 2) fail("case one_trp needs two occasions");
    run_occasion(0);
    first_occasion_cycles = perf_occasion_cycles;
    first_beats = beat_count;
    for (int k = 0; k < report_count; k++) report_before.push_back(case_report[k]);

    load_occasion(1);
    if (occasion_flags[0]) report_before.delete();
    for (int k = 0; k < report_count; k++) report_after.push_back(case_report[k]);
    configure_occasion();
    send_events_before();

    // START and REPORT in one write: the report leaves before the occasion accumulates
    foreach (report_before[k]) report_expected.push_back(report_before[k]);
    start_occasion(COMMAND_REPORT);
    start_cycle = core_cycle;
    wait_report_drained("REPORT issued with START");

    // configuration writes and START while busy
    ring_write(REG_OCC_CTRL, ~occ_ctrl_value, ANSWER_REFUSED);
    ring_write(REG_ROW0_CFG, 32'h0000_FFFF, ANSWER_REFUSED);
    ring_expect(REG_OCC_CTRL, occ_ctrl_value);
    ring_command(COMMAND_START, ANSWER_REFUSED);
    read_status(value);
    if (!value[0]) fail($sformatf("STATUS %h: not busy while START is refused", value));
    ring_command(COMMAND_START | COMMAND_CLEAR, ANSWER_REFUSED);
    range_old = report_range_value;
    ring_write(REG_REPORT_RANGE, range_old, ANSWER_ACK);

    // REPORT while the occasion runs, with the refused CLEAR having done nothing
    foreach (report_before[k]) report_expected.push_back(report_before[k]);
    ring_command(COMMAND_REPORT, ANSWER_ACK);
    wait_report_drained("REPORT during an occasion");

    // REPORT_RANGE written in the frame right behind REPORT: the report keeps the old range
    range_new = range_old == 32'h0000_003F ? 32'h0000_3F3F : 32'h0000_003F;
    foreach (report_before[k]) report_expected.push_back(report_before[k]);
    bytes.delete();
    frame_bytes(2'b10, NODE_ID, REG_COMMAND, COMMAND_REPORT, 8'h00, bytes);
    frame_bytes(2'b10, NODE_ID, REG_REPORT_RANGE, range_new, 8'h00, bytes);
    ring_burst(bytes, returned);
    if (returned[7][2:0] != 3'b001) fail($sformatf("REPORT answered %s", answer_name(returned[7])));
    wait_report_drained("REPORT followed by a REPORT_RANGE write");
    $display("REPORT_RANGE write one frame behind REPORT: %s", answer_name(returned[15]));
    if (returned[15][2:0] == 3'b001) ring_expect(REG_REPORT_RANGE, range_new);
    else if (returned[15][2:0] == 3'b010) ring_expect(REG_REPORT_RANGE, range_old);
    else fail($sformatf("REPORT_RANGE write behind REPORT answered %s", answer_name(returned[15])));
    ring_write(REG_REPORT_RANGE, range_old, ANSWER_ACK);

    // REPORTs around the accumulation
    estimate = start_cycle + first_occasion_cycles + (beat_count - first_beats) + 600;
    while (core_cycle < estimate - 1000) core_cycles(16);
    last_rows_done = 0;
    for (int k = 0; k < 14; k++) begin
      capture_report(report_before, report_after, rows_done);
      if (rows_done < last_rows_done) fail("a REPORT shows fewer accumulated rows than the REPORT before it");
      $display("REPORT at core cycle %0d (accumulation expected near %0d) shows %0d rows accumulated",
               core_cycle, estimate, rows_done);
      last_rows_done = rows_done;
    end
    finish_occasion();

    // REPORT held pending by a stopped clk_core: REPORT_RANGE is locked and the report keeps the old range
    stop_core_clock_at(core_cycle);
    ring_command(COMMAND_REPORT, ANSWER_ACK);
    expect_pending(4'b1000, "REPORT pending");
    ring_write(REG_REPORT_RANGE, range_new, ANSWER_REFUSED);
    ring_command(COMMAND_REPORT, ANSWER_REFUSED);
    ring_command(COMMAND_CLEAR | COMMAND_REPORT, ANSWER_REFUSED);
    ring_expect(REG_REPORT_RANGE, range_old);
    expect_pending(4'b1000, "REPORT pending after refused writes");
    foreach (report_after[k]) report_expected.push_back(report_after[k]);
    resume_core_clock();
    wait_report_drained("REPORT held pending by a stopped clk_core");

    // CLEAR while a report is held by rpt_ready
    report_hold = 1'b1;
    foreach (report_after[k]) report_expected.push_back(report_after[k]);
    ring_command(COMMAND_REPORT, ANSWER_ACK);
    core_cycles(300);
    if (report_after.size() > 0 && rpt_valid !== 1'b1) fail("no report word offered");
    ring_command(COMMAND_CLEAR, ANSWER_ACK);
    core_cycles(600);
    report_hold = 1'b0;
    wait_report_drained("REPORT held during CLEAR");
    wait_status_clear(STATUS_CLEAR_PENDING, 20000, "CLEAR after a report", value);
    ring_command(COMMAND_REPORT, ANSWER_ACK);
    wait_report_drained("REPORT after CLEAR");
    ring_command(COMMAND_CLEAR | COMMAND_REPORT, ANSWER_ACK);
    wait_report_drained("CLEAR and REPORT together");

    report_sweep();
    clear_results();
    pending_commands(range_old, range_new);
  endtask

  task automatic expect_pending(input logic [3:0] bits, input string what);
    logic [31:0] value;
    read_status(value);
    if (value[3:0] !== bits || value[7]) fail($sformatf("%s: STATUS %h, expected bits 3..0 at %b", what, value, bits));
  endtask

  // START, CLEAR and REPORT all pending behind a stopped clk_core, with no valid entry and no row enabled
  task automatic pending_commands(input logic [31:0] range_old, input logic [31:0] range_new);
    logic [31:0] value;
    logic [31:0] slot;
    logic [31:0] slot_count;
    logic [31:0] sequence_id;
    logic [31:0] control;

    // the occasion slot is recorded first, so the START cannot be late
    ring_read(REG_OCC_SLOT, slot, ANSWER_ACK);
    event_queue.push_back(slot_start(slot[19:0]));
    for (int k = 0; k < 12; k++) event_queue.push_back(64'h0);
    wait_events_sent();
    ring_read(REG_OCC_CTRL, control, ANSWER_ACK);
    control[3:0] = 4'h0;
    ring_write(REG_OCC_CTRL, control, ANSWER_ACK);
    ring_write(REG_REPORT_RANGE, range_old, ANSWER_ACK);
    ring_read(REG_SLOT_COUNT, slot_count, ANSWER_ACK);
    ring_read(REG_ROW3_SEQ, sequence_id, ANSWER_ACK);
    read_status(value);
    expected_count = value[15:8];

    stop_core_clock_at(core_cycle);
    ring_command(COMMAND_START, ANSWER_ACK);
    expect_pending(4'b0011, "START pending");
    ring_command(COMMAND_START, ANSWER_REFUSED);
    ring_write(REG_OCC_CTRL, control | 32'h1, ANSWER_REFUSED);
    ring_write(REG_SLOT_COUNT, slot_count ^ 32'h1, ANSWER_REFUSED);
    ring_write(REG_ROW3_SEQ, sequence_id ^ 32'h5A5, ANSWER_REFUSED);
    ring_write(REG_REPORT_RANGE, range_new, ANSWER_ACK);
    ring_write(REG_REPORT_RANGE, range_old, ANSWER_ACK);
    ring_command(COMMAND_CLEAR, ANSWER_ACK);
    expect_pending(4'b0111, "START and CLEAR pending");
    ring_command(COMMAND_CLEAR, ANSWER_REFUSED);
    ring_command(COMMAND_REPORT, ANSWER_ACK);
    expect_pending(4'b1111, "START, CLEAR and REPORT pending");
    ring_command(COMMAND_REPORT, ANSWER_REFUSED);
    ring_command(COMMAND_START | COMMAND_CLEAR | COMMAND_REPORT, ANSWER_REFUSED);
    ring_write(REG_REPORT_RANGE, range_new, ANSWER_REFUSED);
    ring_command(32'h0, ANSWER_ACK);
    ring_expect(REG_OCC_CTRL, control);
    ring_expect(REG_SLOT_COUNT, slot_count);
    ring_expect(REG_ROW3_SEQ, sequence_id);
    ring_expect(REG_REPORT_RANGE, range_old);
    expect_pending(4'b1111, "START, CLEAR and REPORT pending after refused writes");
    resume_core_clock();

    wait_idle("START, CLEAR and REPORT after clk_core resumed");
    read_status(value);
    if (value[15:8] != expected_count + 8'd1 || value[7:0] != 8'h00) begin
      fail($sformatf("STATUS %h after an empty occasion, CLEAR and REPORT, expected %0d occasions and no flag", value,
                     expected_count + 8'd1));
    end
    expected_count = value[15:8];
  endtask

  // REPORTs placed by stopping clk_core around the end of an occasion, one REPORT per occasion. The
  // first run of the occasion gives its length, and each later run lands its REPORT at an offset from
  // that length, so some land before the accumulation, some inside it and some after its last write.
  // the loaded occasion's configuration, events and beats, with the results cleared first
  task automatic load_occasion_stream();
    clear_results();
    for (int k = 0; k < config_count; k++) ring_write(case_config[k][47:32], case_config[k][31:0], ANSWER_ACK);
    send_events_before();
    for (int k = 0; k < beat_count; k++) beat_queue.push_back(case_beats[k]);
    stream_open = 1'b1;
  endtask

  // START with clk_core stopped, so that its cycle is known
  task automatic start_at_stopped_clock(output longint start_cycle);
    stop_core_clock_at(core_cycle);
    start_cycle = core_cycle;
    start_begin_cycle = start_cycle;
    start_end_cycle = start_cycle;
    ring_command(COMMAND_START, ANSWER_ACK);
    resume_core_clock();
    queue_events_after();
  endtask

  task automatic sweep_occasion(input bit with_report, input longint offset);
    longint start_cycle;
    load_occasion_stream();
    start_at_stopped_clock(start_cycle);

    if (with_report) begin
      report_captured.delete();
      report_capture = 1'b1;
      stop_core_clock_at(start_cycle + offset);
      ring_command(COMMAND_REPORT, ANSWER_ACK);
      resume_core_clock();
    end
    report_outstanding = with_report;
    finish_occasion();
    report_outstanding = 1'b0;
  endtask

  task automatic report_sweep();
    localparam int POINTS = 8;
    localparam int OFFSETS [POINTS] = '{-64, -32, -3, -2, -1, 0, 1, 2};
    logic [63:0] earlier [$];
    logic [63:0] later [$];
    logic [31:0] value;
    int unsigned reference_cycles;
    int rows_done;
    int rows_total;
    int last_rows_done;
    int previous;
    longint limit;
    int counts [4];
    string name;

    load_meta("sparse_rows");
    load_occasion(0);
    for (int k = 0; k < report_count; k++) later.push_back(case_report[k]);
    sweep_occasion(1'b0, 0);
    run_report();
    reference_cycles = perf_occasion_cycles;

    last_rows_done = 0;
    for (int k = 0; k < 4; k++) counts[k] = 0;
    for (int point = 0; point < POINTS; point++) begin
      sweep_occasion(1'b1, longint'(reference_cycles) + OFFSETS[point]);
      wait_status_clear(STATUS_REPORT_PENDING, 2000, "sweep REPORT", value);
      limit = core_cycle + 40000;
      previous = -1;
      while (previous != report_captured.size()) begin
        previous = report_captured.size();
        core_cycles(1000);
        if (core_cycle > limit) fail("sweep report does not complete");
      end
      report_capture = 1'b0;
      classify_report(earlier, later, rows_done, rows_total);
      if (rows_total < 2) fail($sformatf("case %s has %0d rows with their own TRP ID, the sweep needs two", case_name, rows_total));

      // a REPORT never loses rows, lands behind the last write with every row, and never shortens the occasion
      if (rows_done < last_rows_done) fail($sformatf("REPORT %0d cycles from the end shows fewer rows than an earlier one", OFFSETS[point]));
      if (OFFSETS[point] >= 2 && rows_done != rows_total) begin
        fail($sformatf("REPORT %0d cycles after the last results write shows %0d of %0d rows", OFFSETS[point], rows_done, rows_total));
      end
      if (perf_occasion_cycles < reference_cycles) begin
        fail($sformatf("occasion of %0d cycles with a REPORT, %0d without", perf_occasion_cycles, reference_cycles));
      end
      last_rows_done = rows_done;

      if (rows_done == 0) begin
        name = "before";
        counts[0]++;
      end else if (rows_done < rows_total) begin
        name = "partial";
        counts[1]++;
      end else if (OFFSETS[point] <= -2) begin
        name = "held";
        counts[2]++;
      end else begin
        name = "after";
        counts[3]++;
      end
      $display("sweep REPORT at %0d cycles from the last results write: %0d of %0d rows, %s, occasion %0d cycles",
               OFFSETS[point], rows_done, rows_total, name, perf_occasion_cycles);
    end
    $display("sweep: %0d before the accumulation, %0d between rows, %0d held behind the accumulation, %0d after it",
             counts[0], counts[1], counts[2], counts[3]);
    if (counts[1] + counts[2] == 0) fail("no sweep REPORT landed inside the accumulation");
  endtask

  // REPORTs that meet a report which streams or waits. A REPORT_RANGE write or a REPORT is refused while an
  // acknowledged REPORT has not yet been started by the result unit, and acknowledged otherwise.

  logic [63:0] entry_words [$];
  logic [31:0] range_register = '0;
  logic [31:0] acknowledged_ranges [$];
  int acknowledged_numbers [$];
  int reports_issued = 0;
  int queue_misses = 0;

  function automatic void range_words(input logic [31:0] range, inout logic [63:0] words [$]);
    logic [5:0] id;
    for (int k = 0; k + 1 < entry_words.size(); k += 2) begin
      id = entry_words[k][61:56];
      if (id >= range[5:0] && id <= range[13:8]) begin
        words.push_back(entry_words[k]);
        words.push_back(entry_words[k + 1]);
      end
    end
  endfunction

  function automatic string answer_word(input answer_t answer);
    case (answer)
      ANSWER_ACK: return "acknowledged";
      ANSWER_REFUSED: return "refused";
      default: return "error";
    endcase
  endfunction

  function automatic void note_answer(input string what, input answer_t answer, input bit waiting);
    answer_t expected;
    expected = waiting ? ANSWER_REFUSED : ANSWER_ACK;
    $display("%s: %s", what, answer_word(answer));
    if (answer != expected) begin
      $display("%s was %s, expected %s", what, answer_word(answer), answer_word(expected));
      queue_misses++;
    end
  endfunction

  task automatic queue_report(input logic [31:0] range, input bit waiting);
    answer_t answer;
    ring_write_answer(REG_REPORT_RANGE, range, answer);
    note_answer($sformatf("REPORT_RANGE write %h", range[15:0]), answer, waiting);
    if (answer == ANSWER_ACK) range_register = range;
    reports_issued++;
    ring_write_answer(REG_COMMAND, COMMAND_REPORT, answer);
    note_answer($sformatf("REPORT %0d with REPORT_RANGE %h", reports_issued, range_register[15:0]), answer, waiting);
    if (answer == ANSWER_ACK) begin
      acknowledged_ranges.push_back(range_register);
      acknowledged_numbers.push_back(reports_issued);
    end
  endtask

  // a REPORT that the result unit takes at once shows as no longer pending within these reads
  task automatic let_report_settle();
    logic [31:0] value;
    for (int k = 0; k < 4; k++) begin
      read_status(value);
      if (!value[3]) break;
    end
  endtask

  task automatic drain_reports(input string what);
    logic [31:0] value;
    longint limit;
    int previous;
    report_hold = 1'b0;
    wait_status_clear(STATUS_REPORT_PENDING, 40000, what, value);
    limit = core_cycle + 40000;
    previous = -1;
    while (previous != report_captured.size()) begin
      previous = report_captured.size();
      core_cycles(1000);
      if (core_cycle > limit) fail($sformatf("%s: the report words do not stop", what));
    end
  endtask

  // the words of every acknowledged REPORT, exactly once and in order
  task automatic check_report_queue(input string what);
    compare_report_queue(what);
    if (queue_misses > 0) fail($sformatf("%s: %0d misses against the REPORT queue rule", what, queue_misses));
  endtask

  task automatic compare_report_queue(input string what);
    logic [63:0] words [$];
    string missing;
    int position;
    bit found;

    drain_reports(what);
    report_capture = 1'b0;
    position = 0;
    foreach (acknowledged_ranges[r]) begin
      words.delete();
      range_words(acknowledged_ranges[r], words);
      found = position + words.size() <= report_captured.size();
      for (int k = 0; found && k < words.size(); k++) found = report_captured[position + k] === words[k];
      if (found) begin
        position += words.size();
      end else begin
        missing = "";
        for (int k = 0; k < words.size(); k += 2) missing = {missing, $sformatf(" %0d", words[k][61:56])};
        $display("%s: REPORT %0d with REPORT_RANGE %h was acknowledged, the words of TRP IDs%s never came out", what,
                 acknowledged_numbers[r], acknowledged_ranges[r][15:0], missing);
        queue_misses++;
      end
    end
    if (position != report_captured.size()) begin
      $display("%s: %0d report words beyond those of the acknowledged REPORTs, the first %h", what,
               report_captured.size() - position, report_captured[position]);
      queue_misses++;
    end
    $display("%s: %0d REPORTs acknowledged, %0d report words", what, acknowledged_ranges.size(), report_captured.size());
  endtask

  task automatic begin_report_queue();
    entry_words.delete();
    acknowledged_ranges.delete();
    acknowledged_numbers.delete();
    reports_issued = 0;
    queue_misses = 0;
    for (int k = 0; k < report_count; k++) entry_words.push_back(case_report[k]);
    range_register = report_range_value;
    report_captured.delete();
    report_capture = 1'b1;
  endtask

  // two or three REPORTs while the first holds a word at rpt_ready: the next is queued, every later one refused
  task automatic test_report_queue();
    int reports;

    if (!$value$plusargs("reports=%d", reports)) reports = 2;
    if (reports < 2 || reports > 3) fail($sformatf("+reports=%0d, expected 2 or 3", reports));
    load_meta("report_queue");
    run_occasion(0);
    report_queue_sequence(reports);
  endtask

  task automatic report_queue_sequence(input int reports);
    localparam logic [31:0] RANGES [3] = '{32'h0000_0505, 32'h0000_0A0A, 32'h0000_0101};
    logic [31:0] value;

    begin_report_queue();

    // IDs 0 and 1 are four words, more than the output and staging registers hold
    hold_first_report(32'h0000_0100);
    for (int k = 0; k < reports; k++) begin
      queue_report(RANGES[k], k > 0);
      let_report_settle();
    end

    // the refused ranges again once nothing waits
    drain_reports($sformatf("report_queue %0d", reports));
    for (int k = 1; k < reports; k++) begin
      queue_report(RANGES[k], 1'b0);
      wait_status_clear(STATUS_REPORT_PENDING, 20000, "REPORT after the queue emptied", value);
    end
    check_report_queue($sformatf("report_queue %0d", reports));
  endtask

  // a REPORT whose words stop at rpt_ready, started by the result unit
  task automatic hold_first_report(input logic [31:0] range);
    logic [31:0] value;
    longint limit;
    report_hold = 1'b1;
    queue_report(range, 1'b0);
    limit = core_cycle + 20000;
    while (rpt_valid !== 1'b1) begin
      @(negedge clk_core);
      if (core_cycle > limit) fail("no report word offered while rpt_ready is held at 0");
    end
    wait_status_clear(STATUS_REPORT_PENDING, 20000, "first REPORT", value);
  endtask

  // two REPORTs while the result unit waits for the occasion's N_TA: the first is queued, the second refused
  task automatic test_report_advance();
    logic [31:0] value;
    longint limit;

    load_meta("report_queue");
    load_occasion(0);
    configure_occasion();
    send_events_before();
    hold_events_after = 1'b1;
    start_occasion('0);
    hold_events_after = 1'b0;
    limit = core_cycle + 200000;
    while (beat_queue.size() > 0 || stream_offering) begin
      @(negedge clk_core);
      if (core_cycle > limit) fail("occasion takes no beats");
    end

    // the passes, the first path and the first row up to its wait for the N_TA
    core_cycles((PASSES + 2) * 2048);
    read_status(value);
    if (!value[0]) fail($sformatf("STATUS %h: the occasion ended without its N_TA", value));
    begin_report_queue();
    queue_report(32'h0000_0100, 1'b0);
    let_report_settle();
    queue_report(32'h0000_0505, 1'b1);
    let_report_settle();

    report_outstanding = 1'b1;
    queue_events_after();
    finish_occasion();
    report_outstanding = 1'b0;
    drain_reports("report_advance");
    queue_report(32'h0000_0505, 1'b0);
    check_report_queue("report_advance");
  endtask

  // CLEAR against a REPORT that waits in the result unit. The ring refuses CLEAR while a REPORT is pending,
  // and a CLEAR taken after the REPORT has started acts once its last word is out.

  int clear_misses = 0;

  task automatic clear_answer(input string what, input bit waiting);
    answer_t answer;
    ring_write_answer(REG_COMMAND, COMMAND_CLEAR, answer);
    note_answer(what, answer, waiting);
  endtask

  // the words of the acknowledged REPORTs, then nothing from a REPORT of every ID
  task automatic check_clear_order(input string what);
    logic [31:0] value;
    compare_report_queue(what);
    clear_misses += queue_misses;
    queue_misses = 0;
    wait_status_clear(STATUS_CLEAR_PENDING, 20000, what, value);
    ring_write(REG_REPORT_RANGE, 32'h0000_3F00, ANSWER_ACK);
    ring_command(COMMAND_REPORT, ANSWER_ACK);
    wait_report_drained($sformatf("%s, REPORT after the CLEAR", what));
  endtask

  // once the waiting REPORT has started, a CLEAR is refused while its report is held at rpt_ready
  task automatic clear_after_started_report(input string waiting, input string order);
    logic [31:0] value;
    wait_status_clear(STATUS_REPORT_PENDING, 20000, waiting, value);
    clear_answer("CLEAR while a started REPORT is held", 1'b0);
    core_cycles(300);
    if (rpt_valid !== 1'b1) begin
      $display("no report word waits at rpt_ready after the CLEAR");
      queue_misses++;
    end
    check_clear_order(order);
  endtask

  // REPORT of IDs 0 and 1 held at rpt_ready, REPORT of every ID behind it
  task automatic clear_behind_report();
    longint limit;

    begin_report_queue();
    hold_first_report(32'h0000_0100);
    queue_report(32'h0000_3F00, 1'b0);
    clear_answer("CLEAR while a REPORT waits behind a held report", 1'b1);

    // the first report leaves and the second stops at rpt_ready
    report_hold = 1'b0;
    limit = core_cycle + 20000;
    while (report_captured.size() < 4) begin
      @(negedge clk_core);
      if (core_cycle > limit) fail("the held report does not leave");
    end
    report_hold = 1'b1;
    clear_after_started_report("REPORT behind a held report", "CLEAR behind a held report");
  endtask

  // The REPORT and the CLEAR are written with clk_core stopped, at offsets from the last results write of
  // the same occasion without them, so that both reach the core during its accumulation.
  localparam int REPORT_OFFSET = -30;
  localparam int CLEAR_OFFSET = -20;
  int unsigned accumulation_cycles = 0;

  task automatic accumulation_reference();
    load_meta("sparse_rows");
    load_occasion(0);
    sweep_occasion(1'b0, 0);
    accumulation_cycles = perf_occasion_cycles;
  endtask

  task automatic clear_behind_accumulation();
    longint start_cycle;

    load_occasion_stream();
    begin_report_queue();
    report_hold = 1'b1;
    start_at_stopped_clock(start_cycle);

    stop_core_clock_at(start_cycle + longint'(accumulation_cycles) + REPORT_OFFSET);
    reports_issued++;
    ring_command(COMMAND_REPORT, ANSWER_ACK);
    acknowledged_ranges.push_back(report_range_value);
    acknowledged_numbers.push_back(reports_issued);
    resume_core_clock();
    stop_core_clock_at(start_cycle + longint'(accumulation_cycles) + CLEAR_OFFSET);
    clear_answer("CLEAR while a REPORT waits behind an accumulation", 1'b1);
    resume_core_clock();

    report_outstanding = 1'b1;
    finish_occasion();
    report_outstanding = 1'b0;
    if (perf_occasion_cycles != accumulation_cycles) begin
      fail($sformatf("occasion of %0d cycles, %0d without the REPORT", perf_occasion_cycles, accumulation_cycles));
    end
    clear_after_started_report("REPORT behind an accumulation", "CLEAR behind an accumulation");
  endtask

  // A ring reset while a REPORT waits behind a held report. The waiting REPORT still runs, unless a REPORT
  // taken after the ring reset reaches the result unit first and replaces it. A CLEAR taken after the ring
  // reset acts ahead of the waiting REPORT, which then finds no valid entry.
  typedef enum int {AFTER_NOTHING, AFTER_REPORT, AFTER_CLEAR} after_reset_t;

  task automatic report_across_ring_reset(input after_reset_t after, input logic [31:0] first_range,
                                          input logic [31:0] second_range);
    logic [31:0] value;
    string what;

    case (after)
      AFTER_NOTHING: what = "ring reset behind a waiting REPORT";
      AFTER_REPORT: what = "ring reset behind a waiting REPORT, then a REPORT";
      default: what = "ring reset behind a waiting REPORT, then CLEAR";
    endcase
    begin_report_queue();
    hold_first_report(first_range);
    queue_report(second_range, 1'b0);
    ring_reset(4);
    read_status(value);
    if (value[3:1] != 0) fail($sformatf("%s: STATUS %h still shows a pending command", what, value));
    ring_expect(REG_REPORT_RANGE, 32'h0);
    range_register = '0;
    if (after != AFTER_NOTHING) begin
      void'(acknowledged_ranges.pop_back());
      void'(acknowledged_numbers.pop_back());
    end
    if (after == AFTER_REPORT) begin
      queue_report(32'h0000_0A0A, 1'b0);
      read_status(value);
      if (!value[3]) fail($sformatf("%s: STATUS %h, the later REPORT does not wait", what, value));
    end
    if (after == AFTER_CLEAR) ring_command(COMMAND_CLEAR, ANSWER_ACK);
    check_report_queue(what);
    if (after == AFTER_CLEAR) begin
      ring_write(REG_REPORT_RANGE, 32'h0000_3F00, ANSWER_ACK);
      ring_command(COMMAND_REPORT, ANSWER_ACK);
      wait_report_drained($sformatf("%s, REPORT after the CLEAR", what));
    end
  endtask

  // report_advance goes first, because it needs the occasion slot unrecorded at START
  task automatic test_report_order();
    test_report_advance();
    report_queue_sequence(2);
    report_queue_sequence(3);
    report_across_ring_reset(AFTER_NOTHING, 32'h0000_0100, 32'h0000_0505);
    report_across_ring_reset(AFTER_REPORT, 32'h0000_0100, 32'h0000_0505);
    clear_behind_report();

    // the reference occasion leaves IDs 11 and 50 of sparse_rows valid, four words for the held report
    accumulation_reference();
    report_across_ring_reset(AFTER_CLEAR, 32'h0000_3F00, 32'h0000_3F00);
    clear_behind_accumulation();
    if (clear_misses > 0) fail($sformatf("%0d misses against the CLEAR rule", clear_misses));
  endtask

  // Occasions whose slot passes without a record. The occasion ends at the first record past its slot,
  // writes no results entry and sets the late-start flag. An occasion that still waits after the passes is
  // counted as a miss and ended by a core reset, so the runs after it go on.
  localparam logic [19:0] PASSED_SLOT = 20'd100;
  int slot_misses = 0;

  task automatic push_slot(input logic [19:0] slot);
    event_queue.push_back(slot_start(slot));
    for (int k = 0; k < 12; k++) event_queue.push_back(64'h0);
    wait_events_sent();
  endtask

  task automatic wait_beats_taken();
    longint limit;
    limit = core_cycle + 200000;
    while (beat_queue.size() > 0 || stream_offering) begin
      @(negedge clk_core);
      if (core_cycle > limit) fail("occasion takes no beats");
    end
  endtask

  task automatic wait_passed_occasion(input string what, input longint limit, output bit ended);
    logic [31:0] value;
    read_status(value);
    while (value[0] && core_cycle < limit) begin
      ring_cycles(100);
      read_status(value);
    end
    ended = !value[0];
    stream_open = 1'b0;
    if (!ended) begin
      $display("%s: the occasion still waits for slot %0d, STATUS %h", what, PASSED_SLOT, value);
      slot_misses++;
      report_expected.delete();
      core_reset(20);
      wait_core_up();
      after_core_reset();
    end else begin
      if (!value[5]) fail($sformatf("%s: STATUS %h has no late-start flag", what, value));
      if (value[15:8] != expected_count + 8'd1) fail($sformatf("%s: STATUS %h, the occasion is not counted", what, value));
      if (value[2:1] != 0) fail($sformatf("%s: STATUS %h shows a pending command", what, value));
      expected_count = value[15:8];
      expected_late = 1'b1;
      $display("%s: the occasion ended without its slot, STATUS %h", what, value);
    end
  endtask

  // the occasion slot of the case with another slot number, keeping its slot in frame
  task automatic write_occasion_slot(input logic [19:0] slot);
    logic [31:0] value;
    value = '0;
    for (int k = 0; k < config_count; k++) if (case_config[k][47:32] == REG_OCC_SLOT) value = case_config[k][31:0];
    ring_write(REG_OCC_SLOT, {value[31:20], slot}, ANSWER_ACK);
  endtask

  task automatic expect_entry(input logic [5:0] id);
    for (int k = 0; k + 1 < report_count; k += 2) begin
      if (case_report[k][61:56] == id) begin
        report_expected.push_back(case_report[k]);
        report_expected.push_back(case_report[k + 1]);
      end
    end
  endtask

  // after the passes the occasion must still wait for its slot
  task automatic check_still_waiting(input string what, output bit waiting);
    logic [31:0] value;
    wait_beats_taken();
    core_cycles((PASSES + 2) * 2048);
    read_status(value);
    waiting = value[0];
    if (!waiting) begin
      $display("%s: the occasion ended ahead of the record of its slot, STATUS %h", what, value);
      slot_misses++;
    end
  endtask

  task automatic slot_passed_runs();
    logic [31:0] value;
    logic [31:0] profile;
    logic [31:0] occasion;
    bit waiting;
    bit ended;

    // START after a core reset with no current slot, slot starts from 200, a row that finds its first path
    load_meta("reset");
    load_occasion(0);
    core_reset(20);
    wait_core_up();
    after_core_reset();
    configure_occasion();
    write_occasion_slot(PASSED_SLOT);
    ring_write(REG_REPORT_RANGE, 32'h0000_3F00, ANSWER_ACK);
    start_occasion('0);
    push_slot(20'd200);
    wait_beats_taken();
    wait_passed_occasion("START with no current slot, slots from 200", core_cycle + (PASSES + 4) * 2048, ended);
    if (ended) begin
      ring_read(REG_PERF_PROFILE, profile, ANSWER_ACK);
      ring_read(REG_PERF_OCCASION, occasion, ANSWER_ACK);
      if (profile[20:16] != PASSES || profile[15:0] < PASSES * 2048 || occasion == 32'h0) begin
        fail($sformatf("occasion whose slot passed: PERF_PROFILE %h, PERF_OCCASION %h", profile, occasion));
      end
      ring_command(COMMAND_REPORT, ANSWER_ACK);
      wait_report_drained("REPORT after an occasion whose slot passed");
    end

    // the next START is taken, and a miss row of TRP ID 9 waits for the record of slot 300 to write its miss
    load_meta("results");
    load_occasion(2);
    clear_results();
    for (int k = 0; k < config_count; k++) ring_write(case_config[k][47:32], case_config[k][31:0], ANSWER_ACK);
    write_occasion_slot(20'd300);
    ring_write(REG_REPORT_RANGE, 32'h0000_0909, ANSWER_ACK);
    start_occasion('0);
    check_still_waiting("miss row, slot 300 recorded after the passes", waiting);
    push_slot(20'd300);
    finish_occasion();
    expect_entry(6'd9);
    ring_command(COMMAND_REPORT, ANSWER_ACK);
    wait_report_drained("REPORT of the miss");

    // slot 98 recorded, START, then slot 99 before the occasion slot and 101 after it: the miss row writes nothing
    for (int k = 0; k < config_count; k++) ring_write(case_config[k][47:32], case_config[k][31:0], ANSWER_ACK);
    write_occasion_slot(PASSED_SLOT);
    ring_write(REG_REPORT_RANGE, 32'h0000_0909, ANSWER_ACK);
    push_slot(PASSED_SLOT - 20'd2);
    start_occasion('0);
    push_slot(PASSED_SLOT - 20'd1);
    check_still_waiting("miss row, slots 98 and 99", waiting);
    if (waiting) begin
      ring_command(COMMAND_REPORT, ANSWER_ACK);
      read_status(value);
      if (!value[3]) fail($sformatf("STATUS %h: the REPORT does not wait behind the occasion", value));
      expect_entry(6'd9);
      push_slot(PASSED_SLOT + 20'd1);
      report_outstanding = 1'b1;
      wait_passed_occasion("miss row, slots 98, 99 and 101", core_cycle + 8000, ended);
      report_outstanding = 1'b0;
      if (ended) wait_report_drained("REPORT behind an occasion whose slot passed");
    end else begin
      stream_open = 1'b0;
      push_slot(PASSED_SLOT + 20'd1);
    end

    // CLEAR acts and the next START is taken
    clear_results();
    ring_command(COMMAND_REPORT, ANSWER_ACK);
    wait_report_drained("REPORT after CLEAR");
    ring_write(REG_OCC_CTRL, occ_ctrl_value & 32'hFFFF_FFF0, ANSWER_ACK);
    write_occasion_slot(PASSED_SLOT + 20'd1);
    run_empty_occasion();
  endtask

  // Ring resets that end inside back-to-back frames. The rest of that frame leaves as a gap and the next
  // whole frame is served. Every byte after the first carries 8'h55 or 8'h95, a read or a write to this
  // node when taken as byte 0.
  localparam logic [5:0] OTHER_NODE = 6'h14;

  function automatic void other_frame(inout logic [7:0] bytes [$]);
    bytes.push_back({2'b10, OTHER_NODE});
    for (int k = 1; k < 8; k++) bytes.push_back(k % 2 == 1 ? 8'h55 : 8'h95);
  endfunction

  task automatic wait_ring_queue_empty();
    while (ring_tx_queue.size() > 0) @(negedge clk_ring);
  endtask

  // ring cycles from the rise of rst_ring_n to the arrival of the first byte the node takes out of reset,
  // found with single-byte frames at both phases
  task automatic measure_ring_release(output int delay);
    int unsigned released;
    delay = 64;
    for (int phase = 0; phase < 2; phase++) begin
      ring_probing = 1'b0;
      wait_ring_queue_empty();
      @(negedge clk_ring);
      for (int k = 0; k < 64; k++) ring_tx_queue.push_back({1'(k % 2 == phase), 8'h00});
      ring_pin_fall = $realtime;
      rst_ring_n = 1'b0;
      enter_ring_reset();
      ring_cycles(6);
      rst_ring_n = 1'b1;
      released = ring_cycle;
      wait_ring_queue_empty();
      ring_cycles(3);
      for (int unsigned cycle = released + 1; cycle <= ring_cycle; cycle++) begin
        if (ring_out_history[int'(cycle % HISTORY)][8] === 1'b1) begin
          if (int'(cycle - 1 - released) < delay) delay = int'(cycle - 1 - released);
          break;
        end
      end
      wait_ring_up();
    end
    if (delay >= 50) fail("no byte came out within 50 ring cycles of a ring reset");
    $display("ring reset: the first byte taken arrives %0d ring cycles after rst_ring_n rises", delay);
  endtask

  task automatic ring_reset_in_frame(input int delay, input int ending);
    logic [7:0] bytes [$];
    logic [31:0] data;
    logic [7:0] write_status;
    logic [7:0] read_status_byte;
    int unsigned base;
    int unsigned first;
    int unsigned release_cycle;
    int unsigned served;
    int frames_before;

    // other frames until the reset has ended, then a write, a read of the written value and other frames
    frames_before = (delay + 21) / 8;
    bytes.delete();
    for (int f = 0; f < frames_before; f++) other_frame(bytes);
    if (ending > 0) other_frame(bytes);
    served = bytes.size();
    frame_bytes(2'b10, NODE_ID, REG_REPORT_RANGE, 32'h5595_9555, 8'h00, bytes);
    other_frame(bytes);
    frame_bytes(2'b01, NODE_ID, REG_REPORT_RANGE, 32'h9555_5595, 8'h00, bytes);
    other_frame(bytes);

    ring_probing = 1'b0;
    wait_ring_queue_empty();
    @(negedge clk_ring);
    base = ring_tx_sent;
    foreach (bytes[k]) ring_tx_queue.push_back({1'b1, bytes[k]});
    ring_tx_queue.push_back(9'h000);
    while (ring_tx_sent == base) @(negedge clk_ring);
    first = ring_entry_cycle[int'(base % HISTORY)];

    // the byte arriving at first + 8 frames_before + ending is the first one out of reset
    release_cycle = first + 8 * frames_before + ending - delay;
    while (ring_cycle + 6 < release_cycle) @(negedge clk_ring);
    ring_pin_fall = $realtime;
    rst_ring_n = 1'b0;
    enter_ring_reset();
    while (ring_cycle < release_cycle) @(negedge clk_ring);
    rst_ring_n = 1'b1;
    while (ring_tx_sent < base + bytes.size() + 1) @(negedge clk_ring);
    ring_cycles(3);

    if (ring_state != DOMAIN_UP) fail($sformatf("no frame left after a ring reset that ended on byte %0d", ending));
    if (ring_check_from != first + served) begin
      fail($sformatf("ring reset that ended on byte %0d: the first byte out arrived %0d cycles after the next frame began",
                     ending, int'(ring_check_from) - int'(first + served)));
    end
    write_status = ring_out_history[int'((first + served + 8) % HISTORY)][7:0];
    for (int k = 0; k < 4; k++) data[31 - 8 * k -: 8] = ring_out_history[int'((first + served + 20 + k) % HISTORY)][7:0];
    read_status_byte = ring_out_history[int'((first + served + 24) % HISTORY)][7:0];
    if (write_status[2:0] != 3'b001 || read_status_byte[2:0] != 3'b001 || data !== 32'h0000_1515) begin
      fail($sformatf("ring reset that ended on byte %0d: write answered %s, read answered %s with %h", ending,
                     answer_name(write_status), answer_name(read_status_byte), data));
    end
    $display("ring reset ending on byte %0d: the next whole frame is served", ending);
  endtask

  task automatic ring_resets_in_frames(input int from);
    int delay;
    measure_ring_release(delay);
    for (int ending = from; ending < 8; ending++) ring_reset_in_frame(delay, ending);
    check_reset_ended("ring resets inside frames");
    ring_expect(REG_REPORT_RANGE, 32'h0000_1515);
    ring_write(REG_REPORT_RANGE, 32'h0, ANSWER_ACK);
  endtask

  task automatic test_ring_recovery();
    slot_passed_runs();
    ring_resets_in_frames(0);
    if (slot_misses > 0) fail($sformatf("%0d misses against the occasion slot rule", slot_misses));
  endtask

  // stream closing

  logic [71:0] behind_beats [0:32767];

  // PERF_PROFILE of the release layout with four rows: 22 passes with LAG_COLS = 3, 13 passes with
  // LAG_COLS = 5. Fewer rows fill the array sooner, so their figure may only be lower.
  task automatic check_profile_figure();
    int expected;
    if (!$value$plusargs("perf_profile=%d", expected)) begin
      case (PASSES)
        22: expected = 45110;
        13: expected = 26696;
        default: fail($sformatf("no PERF_PROFILE figure for %0d passes; give it with +perf_profile", PASSES));
      endcase
    end
    if (occ_ctrl_value[3:0] == 4'hF ? perf_profile_cycles != expected : perf_profile_cycles > expected) begin
      fail($sformatf("occasion %s: PERF_PROFILE reads %0d cycles in %0d passes with rows %b, expected %s%0d", ingest_occasion,
                     perf_profile_cycles, perf_passes, occ_ctrl_value[3:0], occ_ctrl_value[3:0] == 4'hF ? "" : "at most ",
                     expected));
    end
  endtask

  // the stream of occasion j goes to the source behind the beats already queued
  task automatic queue_beats_behind(input int j);
    int count;
    count = int'(case_meta[3 + 6 * j]);
    if (count < 1 || count > 32768) fail($sformatf("%s occasion %0d has %0d beats", case_name, j, count));
    $readmemh($sformatf("tests/cases/%s/occ%0d_beats.hex", case_name, j), behind_beats);
    for (int k = 0; k < count; k++) beat_queue.push_back(behind_beats[k]);
    beats_left_behind = count;
  endtask

  // occasion j with the stream of occasion j + 1 right behind its own, then occasion j + 1 from that stream
  task automatic run_occasion_pair(input int j, input bit pause);
    load_occasion(j);
    if (occasion_flags[2]) core_reset_while_idle();
    configure_occasion();
    send_events_before();
    pause_before_last = pause;
    start_occasion('0);
    pause_before_last = 1'b0;
    queue_beats_behind(j + 1);
    finish_occasion();
    run_report();
    check_profile_figure();

    load_occasion(j + 1);
    if (occasion_flags[2]) core_reset_while_idle();
    if (beat_queue.size() + int'(stream_offering) != beats_left_behind) begin
      fail($sformatf("%0d beats of occasion %s %0d left at the source, expected %0d", beat_queue.size() + int'(stream_offering),
                     case_name, j + 1, beats_left_behind));
    end
    beats_left_behind = 0;
    configure_occasion();
    send_events_before();
    beats_waiting = 1'b1;
    start_occasion('0);
    finish_occasion();
    run_report();
    check_profile_figure();
  endtask

  // A and B back to back with a core reset between them, then three profiles that pause before each last beat.
  // The port monitor starts here, with the core idle, so the beats it counts are those of this case.
  task automatic stream_close_sequence();
    int unsigned source_before;
    wait_idle("stream_close");
    source_before = beats_taken;
    pin_transfers = 0;
    ingest_state = INGEST_SHUT;
    ingest_occasion = "";
    stream_rule_check = 1'b1;
    load_meta("stream_close");
    if (occasion_total != 4) fail($sformatf("case stream_close has %0d occasions, expected 4", occasion_total));
    run_occasion_pair(0, 1'b0);
    run_occasion_pair(2, 1'b1);
    $display("stream_close: %0d beats taken at the pin, %0d at the source", pin_transfers, beats_taken - source_before);
    if (pin_transfers != beats_taken - source_before) begin
      fail($sformatf("%0d transfers at the pin, %0d beats taken by the source", pin_transfers, beats_taken - source_before));
    end
  endtask

  task automatic test_sparse_rows();
    run_case("sparse_rows");
    $display("sparse_rows: %0d report words checked", report_words);
    stream_close_sequence();
  endtask

  // TA commands against SLOT_COUNT

  // The events of the occasion wait at the port through a core reset, so the first is taken in the first
  // cycle with tev_ready at 1 and the others in the cycles after it. The ring stays up, and SLOT_COUNT
  // is in force ahead of the reset.
  task automatic core_reset_into_events();
    wait_idle("core reset with the events waiting");
    @(negedge clk_core);
    rst_core_n = 1'b0;
    enter_core_reset();
    core_cycles(CORE_ENTRY_CYCLES + 1);
    for (int k = 0; k < before_count; k++) event_queue.push_back(case_events_before[k]);
    core_cycles(8);
    rst_core_n = 1'b1;
    expect_events_at_once("core reset with the events waiting");
    check_reset_ended("core reset with the events waiting");
    after_core_reset();
  endtask

  // The queued events are taken in the first cycles with tev_ready at 1 after the core reset, one a cycle,
  // sampled a quarter period after the falling edge, as the RE stream transfers are.
  task automatic expect_events_at_once(input string what);
    do begin
      @(negedge clk_core);
      #(core_period_ns / 4.0);
    end while (tev_ready !== 1'b1);
    for (int k = 0; k < before_count; k++) begin
      if (k > 0) begin
        @(negedge clk_core);
        #(core_period_ns / 4.0);
      end
      if (tev_ready !== 1'b1 || tev_valid !== 1'b1 || tev_data !== case_events_before[k]) begin
        fail($sformatf("%s: cycle %0d with tev_ready at 1 after the core reset: tev_ready %b, tev_valid %b, tev_data %h, expected event %0d (%h) taken",
                       what, k + 1, tev_ready, tev_valid, tev_data, k, case_events_before[k]));
      end
    end
    wait_events_sent();
  endtask

  // A short core reset begins as the ring acknowledges a write of SLOT_COUNT: rst_core_n falls
  // SHORT_RESET_LEAD_NS or less ahead of the clk_ring edge that takes byte 7 of the frame, before the
  // ring sees the reset, and rises SHORT_RESET_CYCLES clk_core cycles after it fell. Ahead of it,
  // 10240 is written and a core reset of LONG_RESET_CYCLES cycles follows, long enough for the ring to
  // clear the SLOT_COUNT handshake and send the value again, so the handshake's request toggle stands
  // at 1 when the short reset begins. The events wait at the port through the short reset.
  localparam int SHORT_RESET_CYCLES = 3;
  localparam int LONG_RESET_CYCLES = 60;
  localparam realtime SHORT_RESET_LEAD_NS = 6.8;

  // the end of a core reset after rst_core_n rises, as the interface states it, with the ring up
  localparam int CORE_RESET_END_RING = 5;
  localparam int CORE_RESET_END_CORE = 5;
  bit write_under_reset_done = 1'b0;

  task automatic core_reset_under_write(input logic [31:0] count);
    int unsigned sent;
    realtime arrival;
    realtime ended;
    longint limit;
    string what;
    what = $sformatf("core reset of %0d cycles under the write of SLOT_COUNT %0d", SHORT_RESET_CYCLES, count);
    wait_idle("SLOT_COUNT 10240 ahead of a long core reset");
    ring_write(REG_SLOT_COUNT, 32'd10240, ANSWER_ACK);
    core_cycles(SLOT_COUNT_SETTLE);
    core_reset(LONG_RESET_CYCLES);
    check_reset_ended("long core reset ahead of the SLOT_COUNT write");
    after_core_reset();

    // The ring is idle, so the frame's bytes are the next eight that the bench sends. Byte 6 leaves at a
    // clk_ring falling edge, and byte 7 follows one period later and arrives half a period after that.
    if (ring_tx_queue.size() != 0) fail($sformatf("%s: %0d ring bytes wait ahead of the write", what, ring_tx_queue.size()));
    write_under_reset_done = 1'b0;
    sent = ring_tx_sent;
    fork
      begin
        ring_write(REG_SLOT_COUNT, count, ANSWER_ACK);
        write_under_reset_done = 1'b1;
      end
    join_none
    wait (ring_tx_sent >= sent + 7);
    arrival = $realtime + 1.5 * RING_PERIOD_NS;
    while ($realtime < arrival - SHORT_RESET_LEAD_NS) @(negedge clk_core);
    rst_core_n = 1'b0;
    enter_core_reset();
    core_cycles(SHORT_RESET_CYCLES);
    rst_core_n = 1'b1;
    limit = core_cycle + CORE_ENTRY_CYCLES;
    while (tev_ready !== 1'b0) begin
      @(negedge clk_core);
      if (core_cycle > limit) fail($sformatf("%s: tev_ready did not fall", what));
    end
    for (int k = 0; k < before_count; k++) event_queue.push_back(case_events_before[k]);
    expect_events_at_once(what);

    // tev_ready rose at the rising clk_core edge half a period ahead of the monitor's core_up_time
    ended = core_up_time - core_period_ns / 2.0 - core_pin_rise;
    $display("%s: tev_ready rose %0.2f ns after rst_core_n rose (%0.2f clk_ring cycles), bound %0.2f ns", what, ended,
             ended / RING_PERIOD_NS, CORE_RESET_END_RING * RING_PERIOD_NS + CORE_RESET_END_CORE * core_period_ns);
    if (ended > CORE_RESET_END_RING * RING_PERIOD_NS + CORE_RESET_END_CORE * core_period_ns) begin
      fail($sformatf("%s: the core reset ended %0.2f ns after rst_core_n rose, later than %0d clk_ring and %0d clk_core cycles",
                     what, ended, CORE_RESET_END_RING, CORE_RESET_END_CORE));
    end
    while (!write_under_reset_done) @(negedge clk_ring);
    check_reset_ended(what);
    after_core_reset();
  endtask

  // SLOT_COUNT goes in alone, and the events that rely on it follow SLOT_COUNT_SETTLE cycles after its
  // write (ENTRY_SPACED), follow a core reset at once (ENTRY_AT_ONCE), or follow at once a short core
  // reset that begins as the write is acknowledged (ENTRY_UNDER_WRITE). The message names what came
  // before the occasion.
  localparam int ENTRY_SPACED = 0;
  localparam int ENTRY_AT_ONCE = 1;
  localparam int ENTRY_UNDER_WRITE = 2;

  task automatic run_slot_count_occasion(input int j, input string history, input int entry = ENTRY_SPACED);
    logic [31:0] count;
    logic [39:0] got;
    logic [39:0] want;
    longint limit;
    logic [31:0] value;
    string since;
    string rule;

    load_occasion(j);
    count = 32'd10240;
    for (int k = 0; k < config_count; k++) if (case_config[k][47:32] == REG_SLOT_COUNT) count = case_config[k][31:0];
    if (entry != ENTRY_SPACED && !occasion_flags[2]) begin
      fail($sformatf("occasion %s %0d does not follow a core reset in the model", case_name, j));
    end
    if (entry == ENTRY_AT_ONCE) begin
      ring_write(REG_SLOT_COUNT, count, ANSWER_ACK);
      core_cycles(SLOT_COUNT_SETTLE);
      core_reset_into_events();
      if (occasion_flags[0]) clear_results();
      since = "from the first cycle out of core reset";
    end else if (entry == ENTRY_UNDER_WRITE) begin
      core_reset_under_write(count);
      if (occasion_flags[0]) clear_results();
      since = "from the end of a short core reset that began as it was written";
    end else begin
      if (occasion_flags[2]) core_reset_while_idle();
      if (occasion_flags[0]) clear_results();
      ring_write(REG_SLOT_COUNT, count, ANSWER_ACK);
      core_cycles(SLOT_COUNT_SETTLE);
      send_events_before();
      since = "since its write";
    end
    for (int k = 0; k < config_count; k++) ring_write(case_config[k][47:32], case_config[k][31:0], ANSWER_ACK);
    start_occasion('0);
    finish_occasion();
    check_profile_figure();

    report_captured.delete();
    report_capture = 1'b1;
    ring_command(COMMAND_REPORT, ANSWER_ACK);
    wait_status_clear(STATUS_REPORT_PENDING, 20000, "REPORT", value);
    limit = core_cycle + 40000;
    while (report_captured.size() < report_count) begin
      @(negedge clk_core);
      if (core_cycle > limit) fail($sformatf("%0d of %0d report words came out", report_captured.size(), report_count));
    end
    core_cycles(200);
    report_capture = 1'b0;
    if (report_captured.size() != report_count) fail($sformatf("%0d report words, expected %0d", report_captured.size(), report_count));
    for (int k = 0; k < report_count; k++) begin
      if (report_captured[k] === case_report[k]) continue;
      got = report_captured[k & ~1][39:0];
      want = case_report[k & ~1][39:0];
      rule = "a command is due only once (current slot - apply slot) mod SLOT_COUNT is below SLOT_COUNT / 2";
      fail({$sformatf("TA command applied off its slot with SLOT_COUNT %0d in force %s (%s): occasion %s %0d reports Rx-Tx %0d Tc/16, expected %0d (difference %0d, 16 x N_TA %0d); ",
                      count, since, history, case_name, j, $signed(got), $signed(want), $signed(got - want), $signed(got - want) / 16), rule});
    end
    $display("slot_count %0d (%s): Rx-Tx as expected", j, history);
  endtask

  // both reset pins low together, as at power-up
  task automatic reset_both(input string what);
    logic [31:0] value;
    wait_idle(what);
    @(negedge clk_ring);
    ring_probing = 1'b1;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    enter_core_reset();
    enter_ring_reset();
    ring_cycles(12);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    check_reset_ended(what);
    wait_idle(what);
    read_status(value);
    if (value !== 32'h0) fail($sformatf("STATUS %h after %s, expected 0", value, what));
    after_core_reset();
  endtask

  task automatic load_slot_count();
    load_meta("slot_count");
    if (occasion_total != 4) fail($sformatf("case slot_count has %0d occasions, expected 4", occasion_total));
  endtask

  task automatic test_slot_count();
    string after;
    if (!$value$plusargs("after=%s", after)) after = "power_up";
    load_slot_count();
    case (after)
      "power_up": run_slot_count_occasion(0, "no START since power-up");
      "core_reset": begin
        run_slot_count_occasion(1, "first START after a core reset");
        run_slot_count_occasion(2, "no START since a core reset");
      end
      "core_reset_now": run_slot_count_occasion(3, "events queued through the reset", ENTRY_AT_ONCE);
      "core_reset_short": run_slot_count_occasion(3, "events queued through a short reset", ENTRY_UNDER_WRITE);
      "start": begin
        run_empty_occasion();
        run_slot_count_occasion(0, "one START since power-up, at SLOT_COUNT 10240");
      end
      default: fail($sformatf("unknown +after=%s", after));
    endcase
  endtask

  // The four slot_count occasions in the order the model runs the case, and the last again behind a short
  // core reset under its SLOT_COUNT write. A reset of both domains stands in
  // for power-up, since the run has issued STARTs by then.
  task automatic slot_count_sequence();
    load_slot_count();
    reset_both("ring and core reset ahead of slot_count");
    run_slot_count_occasion(0, "no START since a ring and core reset");
    run_slot_count_occasion(1, "first START after a core reset");
    run_slot_count_occasion(2, "no START since a core reset");
    run_slot_count_occasion(3, "events queued through the reset", ENTRY_AT_ONCE);
    run_slot_count_occasion(3, "events queued through a short reset", ENTRY_UNDER_WRITE);

    // the next START finds the default SLOT_COUNT
    reset_both("ring and core reset ahead of an empty START");
    run_empty_occasion();
    run_slot_count_occasion(0, "one START since a ring and core reset, at SLOT_COUNT 10240");
  endtask

  initial begin
    int seed;
    seed = 0;
    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("case=%s", case_name)) case_name = "";
    if ($value$plusargs("seed=%d", seed)) random_state = 32'h2545F491 ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 0) random_state = 32'h1;
    fork
      begin
        #1_500_000;
        fail("watchdog");
      end
    join_none

    power_up();
    case (test_name)
      "workload": test_workload();
      "one_trp": run_case("one_trp");
      "idle": test_idle();
      "sparse_rows": test_sparse_rows();
      "reset_core": test_reset_core();
      "reset_ring": test_reset_ring();
      "backpressure": test_backpressure();
      "ta_queue": test_ta_queue();
      "collisions": test_collisions();
      "results": run_case("results");
      "report_queue": test_report_queue();
      "report_advance": test_report_advance();
      "report_order": test_report_order();
      "ring_recovery": test_ring_recovery();
      "stream_close": stream_close_sequence();
      "slot_count": test_slot_count();
      "ring_framing": begin
        int from;
        if (!$value$plusargs("from_byte=%d", from)) from = 0;
        ring_resets_in_frames(from);
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
