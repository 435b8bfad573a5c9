module mrtt_sequencer
  import mrtt_pkg::*;
(
  input logic clk,
  input logic rst,
  input logic scan_en,
  input config_t cfg,
  input logic start_command,
  input logic clear_command,
  output logic ingest_start,
  input logic ingest_done,
  input logic ingest_first_beat,
  input logic ingest_stream_error,
  output logic pass_start,
  output logic [4:0] pass_index,
  output logic unload_start,
  output logic [4:0] unload_pass,
  output logic first_profile,
  input logic unload_done,
  output logic first_path_start,
  input logic first_path_done,
  output logic occasion_end,
  input logic accumulate_done,
  output logic occasion_request,
  input logic occasion_accept,
  input logic occasion_late,
  input logic nta_missed,
  input logic ta_overflow,
  output status_t status
);

  localparam logic [10:0] SLOT_LAST = 11'(RES_PER_ROW - 1);
  localparam logic [10:0] UNLOAD_CYCLE = 11'(UNLOAD_DELAY - 1);
  localparam logic [4:0] LAST_PASS = 5'(PASSES - 1);
  localparam logic [4:0] PASS_COUNT = 5'(PASSES);

  typedef enum logic [2:0] {
    IDLE,
    REQUEST,
    INGEST,
    CORRELATE,
    DRAIN,
    FIRST_PATH,
    RESULT
  } state_t;

  state_t state;
  logic busy;
  logic timer_clk;

  logic [10:0] slot_cycle;
  logic [4:0] slot_index;
  logic [3:0] profile;
  logic [4:0] unloads_seen;

  logic [23:0] occasion_count;
  logic [15:0] profile_count;
  logic [15:0] ingest_count;
  logic profile_counting;
  logic ingest_counting;

  logic ta_overflow_flag;
  logic late_start_flag;
  logic stream_error_flag;
  logic [7:0] occasions_done;
  logic [15:0] perf_profile;
  logic [15:0] perf_ingest;
  logic [23:0] perf_occasion;
  logic [4:0] perf_passes;

  // pass slot decode
  logic slot_wrap;
  logic unload_due;
  logic timer_end;
  logic last_unload;
  logic drained;
  logic last_profile;
  logic no_rows;
  logic complete;

  assign slot_wrap = slot_cycle == SLOT_LAST;
  assign unload_due = (slot_cycle == UNLOAD_CYCLE) && (slot_index != 5'd0);
  assign timer_end = (slot_cycle == UNLOAD_CYCLE) && (slot_index == PASS_COUNT);
  assign last_unload = unload_done && (unloads_seen == LAST_PASS);
  assign drained = (state == DRAIN) && (last_unload || (unloads_seen == PASS_COUNT));
  assign last_profile = profile == cfg.profiles_m1;
  assign no_rows = cfg.row_enable == 4'd0;
  assign complete = ((state == REQUEST) && occasion_accept && !occasion_late && no_rows)
                  || ((state == RESULT) && accumulate_done);

  // occasion state machine
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      busy <= 1'b0;
      occasion_request <= 1'b0;
      ingest_start <= 1'b0;
      pass_start <= 1'b0;
      unload_start <= 1'b0;
      first_path_start <= 1'b0;
      occasion_end <= 1'b0;
    end else begin
      occasion_request <= 1'b0;
      ingest_start <= 1'b0;
      pass_start <= 1'b0;
      unload_start <= 1'b0;
      first_path_start <= 1'b0;
      occasion_end <= 1'b0;
      case (state)
        IDLE: begin
          if (start_command) begin
            state <= REQUEST;
            busy <= 1'b1;
            occasion_request <= 1'b1;
          end
        end
        REQUEST: begin
          if (occasion_late) begin
            state <= IDLE;
            busy <= 1'b0;
          end else if (occasion_accept) begin
            if (no_rows) begin
              state <= IDLE;
              busy <= 1'b0;
            end else begin
              state <= INGEST;
              ingest_start <= 1'b1;
            end
          end
        end
        INGEST: begin
          if (ingest_done) begin
            state <= CORRELATE;
            pass_start <= 1'b1;
          end
        end
        CORRELATE: begin
          if (slot_wrap && (slot_index < LAST_PASS)) begin
            pass_start <= 1'b1;
          end
          unload_start <= unload_due;
          if (timer_end) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (drained) begin
            if (last_profile) begin
              state <= FIRST_PATH;
              first_path_start <= 1'b1;
            end else begin
              state <= INGEST;
              ingest_start <= 1'b1;
            end
          end
        end
        FIRST_PATH: begin
          if (first_path_done) begin
            state <= RESULT;
            occasion_end <= 1'b1;
          end
        end
        RESULT: begin
          if (accumulate_done) begin
            state <= IDLE;
            busy <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
          busy <= 1'b0;
        end
      endcase
    end
  end

  // pass timer and counters, clocked only during an occasion
  mrtt_clock_gate u_timer_gate (
    .clk(clk),
    .enable(busy),
    .reset(rst),
    .test_enable(scan_en),
    .gated_clk(timer_clk)
  );

  always_ff @(posedge timer_clk) begin
    if (rst) begin
      slot_cycle <= '0;
      slot_index <= '0;
      unload_pass <= '0;
      first_profile <= 1'b0;
      profile <= '0;
      unloads_seen <= '0;
    end else begin
      if ((state == INGEST) && ingest_done) begin
        slot_cycle <= '0;
        slot_index <= '0;
        unloads_seen <= '0;
      end else begin
        if (state == CORRELATE) begin
          if (slot_wrap) begin
            slot_cycle <= '0;
            slot_index <= slot_index + 5'd1;
          end else begin
            slot_cycle <= slot_cycle + 11'd1;
          end
        end
        if (unload_done) begin
          unloads_seen <= unloads_seen + 5'd1;
        end
      end

      if ((state == CORRELATE) && unload_due) begin
        unload_pass <= slot_index - 5'd1;
        first_profile <= profile == 4'd0;
      end

      if (occasion_request) begin
        profile <= '0;
      end else if (drained && !last_profile) begin
        profile <= profile + 4'd1;
      end
    end
  end

  assign pass_index = slot_index;

  // each measurement is the difference of the cycle numbers of its end and start events, so
  // profile cycles count from the first RE-bank read (the cycle after pass_start) through the
  // cycle of the last pass's unload_done, both included
  always_ff @(posedge timer_clk) begin
    if (rst) begin
      occasion_count <= '0;
      profile_count <= '0;
      ingest_count <= '0;
      profile_counting <= 1'b0;
      ingest_counting <= 1'b0;
    end else begin
      if (occasion_request) begin
        occasion_count <= 24'd2;
      end else if (occasion_count != 24'hff_ffff) begin
        occasion_count <= occasion_count + 24'd1;
      end

      if (occasion_request) begin
        profile_counting <= 1'b0;
        profile_count <= '0;
      end else if (pass_start && (slot_index == 5'd0)) begin
        profile_counting <= 1'b1;
        profile_count <= 16'd1;
      end else if (profile_counting) begin
        if ((state == DRAIN) && last_unload) begin
          profile_counting <= 1'b0;
        end else if (profile_count != 16'hffff) begin
          profile_count <= profile_count + 16'd1;
        end
      end

      if (occasion_request) begin
        ingest_counting <= 1'b0;
        ingest_count <= '0;
      end else if (ingest_first_beat) begin
        ingest_counting <= 1'b1;
        ingest_count <= 16'd1;
      end else if (ingest_counting) begin
        if (ingest_done) begin
          ingest_counting <= 1'b0;
        end else if (ingest_count != 16'hffff) begin
          ingest_count <= ingest_count + 16'd1;
        end
      end
    end
  end

  // sticky flags
  always_ff @(posedge clk) begin
    if (rst) begin
      ta_overflow_flag <= 1'b0;
      late_start_flag <= 1'b0;
      stream_error_flag <= 1'b0;
    end else begin
      if (ta_overflow) begin
        ta_overflow_flag <= 1'b1;
      end else if (clear_command) begin
        ta_overflow_flag <= 1'b0;
      end
      if (((state == REQUEST) && occasion_late) || ((state == RESULT) && accumulate_done && nta_missed)) begin
        late_start_flag <= 1'b1;
      end else if (clear_command) begin
        late_start_flag <= 1'b0;
      end
      if (ingest_stream_error) begin
        stream_error_flag <= 1'b1;
      end else if (clear_command) begin
        stream_error_flag <= 1'b0;
      end
    end
  end

  // occasion count and performance figures of the last completed occasion
  logic perf_clk;

  mrtt_clock_gate u_perf_gate (
    .clk(clk),
    .enable(complete),
    .reset(rst),
    .test_enable(scan_en),
    .gated_clk(perf_clk)
  );

  always_ff @(posedge perf_clk) begin
    if (rst) begin
      occasions_done <= '0;
      perf_profile <= '0;
      perf_ingest <= '0;
      perf_occasion <= '0;
      perf_passes <= '0;
    end else begin
      occasions_done <= occasions_done + 8'd1;
      perf_profile <= profile_count;
      perf_ingest <= ingest_count;
      perf_occasion <= occasion_count;
      perf_passes <= PASS_COUNT;
    end
  end

  always_comb begin
    status = '0;
    status.busy = busy;
    status.ta_overflow = ta_overflow_flag;
    status.late_start = late_start_flag;
    status.stream_error = stream_error_flag;
    status.occasions_done = occasions_done;
    status.profile_cycles = perf_profile;
    status.passes = perf_passes;
    status.ingest_cycles = perf_ingest;
    status.occasion_cycles = perf_occasion;
  end

endmodule
