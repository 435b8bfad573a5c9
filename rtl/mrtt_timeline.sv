module mrtt_timeline
  import mrtt_pkg::*;
(
  input logic clk,
  input logic rst,
  input logic scan_en,
  input logic [63:0] event_data,
  input logic event_valid,
  input logic [19:0] slot_count,
  input logic occasion_request,
  input logic [19:0] occasion_slot,
  output logic occasion_accept,
  output logic occasion_late,
  output logic nta_valid,
  output logic [21:0] nta,
  output logic nta_missed,
  output logic ta_overflow
);

  localparam logic [21:0] NTA_MAX = 22'h3f_ffff;

  logic timeline_clk;
  logic gate_enable;

  // event decode
  logic slot_event;
  logic command_event;
  logic push;
  logic [19:0] event_slot;

  // TA queue, head at entry 0
  logic [3:0] queue_count;
  logic [TA_QUEUE_DEPTH-1:0][19:0] queue_slot;
  logic [TA_QUEUE_DEPTH-1:0][23:0] queue_change;
  logic [TA_QUEUE_DEPTH-1:0] queue_absolute;
  logic [TA_QUEUE_DEPTH-1:0] push_here;

  // due test, the slot differences of entries 0 and 1 are registered a cycle ahead
  logic [19:0] half_count;
  logic [20:0] wrap_limit;
  logic [20:0] head_difference;
  logic [20:0] next_difference;
  logic head_fresh;
  logic next_fresh;
  logic head_due;
  logic head_known;
  logic pop;

  // current slot and N_TA
  logic current_valid;
  logic [19:0] current_slot;
  logic apply_valid;
  logic apply_absolute;
  logic [23:0] apply_change;
  logic [21:0] nta_force;
  logic [25:0] nta_sum;
  logic [21:0] nta_next;

  // slot records, entry 0 newest
  logic pending_valid;
  logic [19:0] pending_slot;
  logic record;
  logic [SLOT_HISTORY-1:0] record_valid;
  logic [SLOT_HISTORY-1:0][19:0] record_slot;
  logic [SLOT_HISTORY-1:0][21:0] record_nta;

  // occasion lookup
  logic watch;
  logic take_record;
  logic slot_passed;
  logic lookup;
  logic lookup_found;
  logic [21:0] lookup_nta;
  logic lookup_pending;
  logic lookup_current_valid;
  logic [20:0] lookup_difference;
  logic occasion_ahead;

  // (d mod slot_count) < floor(slot_count / 2) for d = a - b with a and b below slot_count
  function automatic logic within_half(input logic [20:0] difference, input logic [19:0] half,
                                       input logic [20:0] limit);
    if (difference[20]) begin
      return $signed(difference) < $signed(limit);
    end else begin
      return difference[19:0] < half;
    end
  endfunction

  assign head_due = current_valid
                 && ((head_fresh && within_half(head_difference, half_count, wrap_limit))
                  || (next_fresh && within_half(next_difference, half_count, wrap_limit)));
  assign head_known = (queue_count == 4'd0) || head_fresh || next_fresh;
  assign pop = head_due;

  assign event_slot = event_data[19:0];
  assign slot_event = event_valid && (event_data[63:60] == 4'h1);
  assign command_event = event_valid && ((event_data[63:60] == 4'h2) || (event_data[63:60] == 4'h3));
  assign push = command_event && (queue_count != 4'd8);

  // the new command goes behind the last entry, one place lower when the head leaves
  for (genvar i = 0; i < TA_QUEUE_DEPTH; i++) begin : g_push
    assign push_here[i] = push && (pop ? (queue_count == 4'(i + 1)) : (queue_count == 4'(i)));
  end

  assign gate_enable = event_valid || (queue_count != 4'd0) || pending_valid || apply_valid
                    || occasion_request || lookup;

  mrtt_clock_gate u_timeline_gate (
    .clk(clk),
    .enable(gate_enable),
    .reset(rst),
    .test_enable(scan_en),
    .gated_clk(timeline_clk)
  );

  // queue occupancy and freshness of the registered differences
  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= '0;
      head_fresh <= 1'b0;
      next_fresh <= 1'b0;
      ta_overflow <= 1'b0;
    end else begin
      queue_count <= queue_count + {3'd0, push} - {3'd0, pop};
      head_fresh <= !slot_event && !pop && (queue_count != 4'd0);
      next_fresh <= !slot_event && pop && (queue_count > 4'd1);
      ta_overflow <= command_event && (queue_count == 4'd8);
    end
  end

  always_ff @(posedge timeline_clk) begin
    for (int i = 0; i < TA_QUEUE_DEPTH; i++) begin
      if (push_here[i]) begin
        queue_slot[i] <= event_slot;
        queue_absolute[i] <= !event_data[60];
        queue_change[i] <= event_data[60] ? event_data[47:24] : {2'd0, event_data[45:24]};
      end else if (pop && (i < TA_QUEUE_DEPTH - 1)) begin
        queue_slot[i] <= queue_slot[(i + 1) % TA_QUEUE_DEPTH];
        queue_absolute[i] <= queue_absolute[(i + 1) % TA_QUEUE_DEPTH];
        queue_change[i] <= queue_change[(i + 1) % TA_QUEUE_DEPTH];
      end
    end
  end

  always_ff @(posedge timeline_clk) begin
    half_count <= slot_count >> 1;
    wrap_limit <= {2'd0, slot_count[19:1]} - {1'b0, slot_count};
    head_difference <= {1'b0, current_slot} - {1'b0, queue_slot[0]};
    next_difference <= {1'b0, current_slot} - {1'b0, queue_slot[1]};
  end

  // command application, one cycle after the pop
  assign nta_sum = {4'd0, nta_force} + {{2{apply_change[23]}}, apply_change};

  always_comb begin
    if (!apply_valid) begin
      nta_next = nta_force;
    end else if (apply_absolute) begin
      nta_next = apply_change[21:0];
    end else if (nta_sum[25]) begin
      nta_next = '0;
    end else if (nta_sum[24:22] != 3'd0) begin
      nta_next = NTA_MAX;
    end else begin
      nta_next = nta_sum[21:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      apply_valid <= 1'b0;
    end else begin
      apply_valid <= pop;
    end
  end

  always_ff @(posedge timeline_clk) begin
    if (rst) begin
      nta_force <= '0;
    end else begin
      nta_force <= nta_next;
    end
    if (pop) begin
      apply_absolute <= queue_absolute[0];
      apply_change <= queue_change[0];
    end
  end

  // slot starts and their records
  assign record = pending_valid && (slot_event || (head_known && !head_due));

  always_ff @(posedge clk) begin
    if (rst) begin
      current_valid <= 1'b0;
      pending_valid <= 1'b0;
      record_valid <= '0;
    end else begin
      if (slot_event) begin
        current_valid <= 1'b1;
        pending_valid <= 1'b1;
      end else if (record) begin
        pending_valid <= 1'b0;
      end
      if (record) begin
        record_valid <= {record_valid[SLOT_HISTORY-2:0], 1'b1};
      end
    end
  end

  always_ff @(posedge timeline_clk) begin
    if (slot_event) begin
      current_slot <= event_slot;
      pending_slot <= event_slot;
    end
    if (record) begin
      record_slot <= {record_slot[SLOT_HISTORY-2:0], pending_slot};
      record_nta <= {record_nta[SLOT_HISTORY-2:0], nta_next};
    end
  end

  // occasion N_TA, from a record at the request or from the record of its slot later
  assign take_record = record && (watch || occasion_request) && (pending_slot == occasion_slot);

  // a record past the occasion slot ends the watch without an N_TA. At the request and at a lookup
  // that finds the slot recorded, the lookup decides instead.
  assign slot_passed = record && watch && !occasion_request && !(lookup && lookup_found)
                    && (pending_slot != occasion_slot)
                    && within_half({1'b0, pending_slot} - {1'b0, occasion_slot}, half_count, wrap_limit);

  always_ff @(posedge timeline_clk) begin
    if (occasion_request) begin
      lookup_found <= 1'b0;
      lookup_nta <= record_nta[SLOT_HISTORY-1];
      for (int i = SLOT_HISTORY - 1; i >= 0; i--) begin
        if (record_valid[i] && (record_slot[i] == occasion_slot)) begin
          lookup_found <= 1'b1;
          lookup_nta <= record_nta[i];
        end
      end
      lookup_pending <= pending_valid && (pending_slot == occasion_slot);
      lookup_current_valid <= current_valid;
      lookup_difference <= {1'b0, occasion_slot} - {1'b0, current_slot};
    end
  end

  assign occasion_ahead = !lookup_current_valid
                       || ((lookup_difference != 21'd0)
                        && within_half(lookup_difference, half_count, wrap_limit));

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup <= 1'b0;
      watch <= 1'b0;
      nta_valid <= 1'b0;
      nta_missed <= 1'b0;
      occasion_accept <= 1'b0;
      occasion_late <= 1'b0;
    end else begin
      lookup <= occasion_request;
      occasion_accept <= 1'b0;
      occasion_late <= 1'b0;
      if (occasion_request) begin
        watch <= 1'b1;
      end
      if (take_record) begin
        nta_valid <= 1'b1;
        watch <= 1'b0;
      end else if (occasion_request) begin
        nta_valid <= 1'b0;
      end
      if (slot_passed) begin
        nta_missed <= 1'b1;
        watch <= 1'b0;
      end else if (occasion_request) begin
        nta_missed <= 1'b0;
      end
      if (lookup) begin
        if (lookup_found || nta_valid || take_record) begin
          occasion_accept <= 1'b1;
          watch <= 1'b0;
          if (!nta_valid && !take_record) begin
            nta_valid <= 1'b1;
          end
        end else if (occasion_ahead || lookup_pending) begin
          occasion_accept <= 1'b1;
        end else begin
          occasion_late <= 1'b1;
          watch <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge timeline_clk) begin
    if (take_record) begin
      nta <= nta_next;
    end else if (lookup && lookup_found && !nta_valid) begin
      nta <= lookup_nta;
    end
  end

endmodule
