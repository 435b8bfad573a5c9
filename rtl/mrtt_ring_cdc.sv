module mrtt_ring_cdc
  import mrtt_pkg::*;
(
  input logic clk_core,
  input logic clk_ring,
  input logic core_rst_pin,
  input logic ring_rst_pin,
  output logic core_rst,
  output logic core_rst_next,
  output logic ring_rst,
  input logic test_mode,
  input logic scan_en,
  input config_t ring_cfg,
  input logic [5:0] ring_report_first,
  input logic [5:0] ring_report_last,
  input logic ring_start,
  input logic ring_clear,
  input logic ring_report,
  output logic core_busy,
  output logic start_pending,
  output logic clear_pending,
  output logic report_pending,
  output logic core_in_reset,
  output status_t ring_status,
  output config_t core_cfg,
  output logic [19:0] core_slot_count,
  output logic [5:0] core_report_first,
  output logic [5:0] core_report_last,
  output logic core_start,
  output logic core_clear,
  output logic core_report,
  input logic report_waiting,
  input status_t core_status
);

  // reset handshake

  logic core_flag;
  logic core_hold;
  logic ring_flag;
  logic ring_hold;
  logic core_flag_seen;
  logic ring_flag_seen;
  logic core_answer_seen;
  logic ring_answer_seen;
  logic slot_wait;

  // each flag is synchronized by the other domain and returned as its answer. These four
  // synchronizers are reset by the pin only, so a domain answers nothing until its own pin is released.
  mrtt_sync u_core_flag_sync (.clk(clk_ring), .rst(ring_rst_pin), .d(core_flag), .q(core_flag_seen));
  mrtt_sync u_core_answer_sync (.clk(clk_core), .rst(core_rst_pin), .d(core_flag_seen), .q(core_answer_seen));
  mrtt_sync u_ring_flag_sync (.clk(clk_core), .rst(core_rst_pin), .d(ring_flag), .q(ring_flag_seen));
  mrtt_sync u_ring_answer_sync (.clk(clk_ring), .rst(ring_rst_pin), .d(ring_flag_seen), .q(ring_answer_seen));

  // the core stays in reset until the ring's SLOT_COUNT has arrived, so the timeline never judges
  // an event with a value that the register does not hold
  always_ff @(posedge clk_core) begin
    core_flag <= core_rst_pin || (core_flag && !core_answer_seen);
    core_hold <= core_rst_pin || core_flag || core_answer_seen || slot_wait;
  end

  always_ff @(posedge clk_ring) begin
    ring_flag <= ring_rst_pin || (ring_flag && !ring_answer_seen);
    ring_hold <= ring_rst_pin || ring_flag || ring_answer_seen;
  end

  assign core_rst = test_mode ? core_rst_pin : core_hold;

  // the value core_rst takes at the next edge, so that port handshakes close as the reset starts
  assign core_rst_next = test_mode ? core_rst_pin : core_rst_pin || core_flag || core_answer_seen || slot_wait;
  assign ring_rst = test_mode ? ring_rst_pin : ring_hold;
  assign core_in_reset = core_flag_seen;

  // command toggles, ring to core

  logic start_toggle;
  logic clear_toggle;
  logic report_toggle;

  always_ff @(posedge clk_ring) begin
    if (ring_rst || core_flag_seen) begin
      start_toggle <= 1'b0;
      clear_toggle <= 1'b0;
      report_toggle <= 1'b0;
    end else begin
      start_toggle <= start_toggle ^ ring_start;
      clear_toggle <= clear_toggle ^ ring_clear;
      report_toggle <= report_toggle ^ ring_report;
    end
  end

  logic start_synced;
  logic clear_synced;
  logic report_synced;
  logic start_copy;
  logic clear_copy;
  logic report_copy;
  logic start_event;
  logic clear_event;
  logic report_event;

  mrtt_sync u_start_sync (.clk(clk_core), .rst(core_rst), .d(start_toggle), .q(start_synced));
  mrtt_sync u_clear_sync (.clk(clk_core), .rst(core_rst), .d(clear_toggle), .q(clear_synced));
  mrtt_sync u_report_sync (.clk(clk_core), .rst(core_rst), .d(report_toggle), .q(report_synced));

  assign start_event = start_synced != start_copy && !ring_flag_seen;
  assign clear_event = clear_synced != clear_copy && !ring_flag_seen;
  assign report_event = report_synced != report_copy && !ring_flag_seen;

  always_ff @(posedge clk_core) begin
    if (core_rst || ring_flag_seen) begin
      start_copy <= 1'b0;
      clear_copy <= 1'b0;
      report_copy <= 1'b0;
    end else begin
      start_copy <= start_synced;
      clear_copy <= clear_synced;
      report_copy <= report_synced;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      core_start <= 1'b0;
      core_clear <= 1'b0;
      core_report <= 1'b0;
    end else begin
      core_start <= start_event;
      core_clear <= clear_event;
      core_report <= report_event;
    end
  end

  // held configuration and report range, stable because the ring refuses writes while the command is pending
  logic cfg_clk;

  mrtt_clock_gate u_cfg_gate (
    .clk(clk_core),
    .enable(start_event),
    .reset(core_rst),
    .test_enable(scan_en),
    .gated_clk(cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    if (core_rst) begin
      core_cfg <= '0;
    end else begin
      core_cfg <= ring_cfg;
    end
  end

  // SLOT_COUNT transfer, ring to core
  // The timeline works outside occasions too, so SLOT_COUNT is sent on every change and after
  // each reset, not with START. slot_held stays still while its toggle is in flight.
  logic [19:0] slot_held;
  logic slot_changed;
  logic slot_owed;
  logic slot_request;
  logic slot_acknowledge;
  logic slot_send;
  logic slot_arrived;
  logic slot_taken;
  logic slot_event;

  always_ff @(posedge clk_ring) begin
    slot_changed <= ring_cfg.slot_count != slot_held;
  end

  mrtt_sync u_slot_acknowledge_sync (.clk(clk_ring), .rst(ring_rst), .d(slot_taken), .q(slot_acknowledge));

  assign slot_send = (slot_owed || slot_changed) && slot_request == slot_acknowledge && !core_flag_seen;

  always_ff @(posedge clk_ring) begin
    if (ring_rst || core_flag_seen) begin
      slot_request <= 1'b0;
      slot_owed <= 1'b1;
    end else if (slot_send) begin
      slot_request <= !slot_request;
      slot_owed <= 1'b0;
    end
  end

  logic slot_clk;

  mrtt_clock_gate u_slot_gate (
    .clk(clk_ring),
    .enable(slot_send),
    .reset(1'b0),
    .test_enable(scan_en),
    .gated_clk(slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    slot_held <= ring_cfg.slot_count;
  end

  // The receiving side stays in reset until the ring has answered the core's flag, so it never takes a
  // toggle sent before the reset: the ring clears slot_request while it sees core_flag. It leaves reset
  // while slot_wait still holds the core, so the value sent after the reset arrives before the core is up.
  logic slot_receive_rst;

  assign slot_receive_rst = core_rst_pin || core_flag || core_answer_seen;

  mrtt_sync u_slot_request_sync (.clk(clk_core), .rst(slot_receive_rst), .d(slot_request), .q(slot_arrived));

  assign slot_event = slot_arrived != slot_taken && !ring_flag_seen;

  always_ff @(posedge clk_core) begin
    if (slot_receive_rst || ring_flag_seen) begin
      slot_taken <= 1'b0;
    end else if (slot_event) begin
      slot_taken <= slot_arrived;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_rst_pin) begin
      core_slot_count <= 20'd10240;
    end else if (slot_event) begin
      core_slot_count <= slot_held;
    end
  end

  always_ff @(posedge clk_core) begin
    slot_wait <= core_rst_pin || (slot_wait && !slot_event);
  end

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      core_report_first <= 6'd0;
      core_report_last <= 6'd0;
    end else if (report_event) begin
      core_report_first <= ring_report_first;
      core_report_last <= ring_report_last;
    end
  end

  // status transfer, core to ring
  // the echo of a taken command is delayed so that the sequencer's busy bit has risen by the time
  // the echo is sent. Otherwise the ring could see neither pending nor busy and take a second START.
  localparam int ECHO_DELAY = 4;

  logic [ECHO_DELAY-1:0] start_echo;
  logic [ECHO_DELAY-1:0] clear_echo;
  logic [ECHO_DELAY-1:0] report_echo;

  always_ff @(posedge clk_core) begin
    if (core_rst || ring_flag_seen) begin
      start_echo <= '0;
      clear_echo <= '0;
      report_echo <= '0;
    end else begin
      start_echo <= {start_echo[ECHO_DELAY-2:0], start_copy};
      clear_echo <= {clear_echo[ECHO_DELAY-2:0], clear_copy};
      report_echo <= {report_echo[ECHO_DELAY-2:0], report_copy};

      // the REPORT echo is held in stage 1 until the result unit starts the REPORT. report_waiting
      // rises in the cycle the toggle reaches stage 0, so the echo cannot slip past the hold.
      if (report_waiting) begin
        report_echo[1] <= report_echo[1];
      end
    end
  end

  status_t status_content;

  always_comb begin
    status_content = core_status;
    status_content.start_seen = start_echo[ECHO_DELAY-1];
    status_content.clear_seen = clear_echo[ECHO_DELAY-1];
    status_content.report_seen = report_echo[ECHO_DELAY-1];
  end

  status_t status_held;
  logic status_changed;
  logic status_request;
  logic status_owed;
  logic status_acknowledge;
  logic status_send;
  logic status_arrived;
  logic status_taken;
  logic status_event;
  logic status_valid;

  // the compare is one cycle old, which is harmless because every send keeps a transfer in flight for longer
  always_ff @(posedge clk_core) begin
    status_changed <= status_content != status_held;
  end

  mrtt_sync u_status_acknowledge_sync (.clk(clk_core), .rst(core_rst), .d(status_taken), .q(status_acknowledge));

  assign status_send = (status_owed || status_changed) && status_request == status_acknowledge && !ring_flag_seen;

  always_ff @(posedge clk_core) begin
    if (core_rst || ring_flag_seen) begin
      status_request <= 1'b0;
      status_owed <= 1'b1;
    end else if (status_send) begin
      status_request <= !status_request;
      status_owed <= 1'b0;
    end
  end

  // status_held has no reset, so its gate opens on a send alone and never for the reset
  logic status_clk;

  mrtt_clock_gate u_status_gate (
    .clk(clk_core),
    .enable(status_send),
    .reset(1'b0),
    .test_enable(scan_en),
    .gated_clk(status_clk)
  );

  always_ff @(posedge status_clk) begin
    status_held <= status_content;
  end

  mrtt_sync u_status_request_sync (.clk(clk_ring), .rst(ring_rst), .d(status_request), .q(status_arrived));

  assign status_event = status_arrived != status_taken && !core_flag_seen;

  always_ff @(posedge clk_ring) begin
    if (ring_rst || core_flag_seen) begin
      status_taken <= 1'b0;
      status_valid <= 1'b0;
    end else if (status_event) begin
      status_taken <= status_arrived;
      status_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (ring_rst || core_flag_seen) begin
      ring_status <= '0;
    end else if (status_event) begin
      ring_status <= status_held;
    end
  end

  // ring view of the core
  assign start_pending = start_toggle != ring_status.start_seen;
  assign clear_pending = clear_toggle != ring_status.clear_seen;
  assign report_pending = report_toggle != ring_status.report_seen;
  assign core_busy = ring_status.busy || start_pending || core_in_reset || !status_valid;

endmodule
