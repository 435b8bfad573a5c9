module mrtt_result
  import mrtt_pkg::*;
(
  input logic clk,
  input logic rst,
  input logic rst_next,
  input logic scan_en,
  input config_t cfg,
  input logic fp_valid,
  output logic fp_ready,
  input logic [1:0] fp_row,
  input logic fp_hit,
  input logic [9:0] fp_value,
  input logic nta_valid,
  input logic [21:0] nta,
  input logic nta_missed,
  input logic occasion_end,
  output logic accumulate_done,
  input logic clear_command,
  input logic report_command,
  input logic [5:0] report_first,
  input logic [5:0] report_last,
  output logic report_waiting,
  output logic [63:0] rpt_data,
  output logic rpt_valid,
  input logic rpt_ready,
  output logic ram_enable,
  output logic ram_write,
  output logic [6:0] ram_address,
  output logic [63:0] ram_write_data,
  input logic [63:0] ram_read_data
);

  typedef enum logic [4:0] {
    IDLE,
    NEXT_ROW,
    WAIT_NTA,
    BASE,
    MULTIPLY,
    ROUND,
    ADD,
    SATURATE,
    LOOKUP,
    READ_FIRST,
    READ_SECOND,
    CAPTURE,
    UPDATE,
    MERGE,
    WRITE_FIRST,
    WRITE_SECOND,
    SEND_FIRST,
    SEND_SECOND
  } state_t;

  state_t state;
  logic result_clk;
  logic gate_enable;

  // requests
  logic accumulate_pending;
  logic accumulating;
  logic report_pending;
  logic reporting;
  logic clear_pending;
  logic clear_now;
  logic [5:0] range_first;
  logic [5:0] range_last;
  logic [5:0] report_end;

  // row results of the occasion
  logic [2:0] buffer_count;
  logic [3:0][1:0] buffer_row;
  logic [3:0] buffer_hit;
  logic [3:0][9:0] buffer_fp;
  logic [1:0] index;
  logic last_row;

  // entry under work
  logic [TRP_IDS-1:0] entry_valid;
  logic [3:0][5:0] row_id;
  logic [5:0] entry_id;
  logic entry_was_valid;
  logic row_hit;
  logic [9:0] fp_bits;
  logic [63:0] first_word;
  logic [63:0] second_word;

  // rx-tx
  logic base_ready;
  logic [22:0] offset_sum;
  logic [28:0] base;
  logic [3:0] step;
  logic [25:0] product;
  logic [25:0] rounded;
  logic [21:0] delay;
  logic [28:0] total;
  logic [23:0] rxtx;
  logic [39:0] rxtx_wide;

  // entry update
  logic [20:0] sum_low;
  logic [19:0] sum_high;
  logic [15:0] count_plus;
  logic count_full;
  logic below_minimum;
  logic above_maximum;
  logic [7:0] misses_plus;
  logic misses_full;
  logic [63:0] new_first_word;
  logic [63:0] next_second_word;
  logic [63:0] new_second_word;

  // report staging word in front of the output registers
  logic stage_valid;
  logic [63:0] stage_data;
  logic stage_fill;
  logic rpt_load;
  logic rpt_capture;
  logic report_clk;

  assign row_id = cfg.trp_id;
  assign report_waiting = report_pending;
  assign fp_ready = !accumulating && (buffer_count != 3'd4);
  assign clear_now = (clear_command || clear_pending) && (state == IDLE);
  assign rxtx_wide = {{16{rxtx[23]}}, rxtx};

  // request flags
  always_ff @(posedge clk) begin
    if (rst) begin
      accumulate_pending <= 1'b0;
      report_pending <= 1'b0;
      clear_pending <= 1'b0;
      range_first <= '0;
      range_last <= '0;
    end else begin
      if (occasion_end) begin
        accumulate_pending <= 1'b1;
      end else if ((state == IDLE) && accumulate_pending) begin
        accumulate_pending <= 1'b0;
      end
      if (report_command) begin
        report_pending <= 1'b1;
        range_first <= report_first;
        range_last <= report_last;
      end else if ((state == IDLE) && !accumulate_pending && !occasion_end) begin
        report_pending <= 1'b0;
      end
      clear_pending <= (clear_pending || clear_command) && !clear_now;
    end
  end

  // sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      accumulating <= 1'b0;
      reporting <= 1'b0;
      base_ready <= 1'b0;
      accumulate_done <= 1'b0;
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
      entry_valid <= '0;
    end else begin
      accumulate_done <= 1'b0;
      if (clear_now) begin
        entry_valid <= '0;
      end
      case (state)
        IDLE: begin
          ram_enable <= 1'b0;
          ram_write <= 1'b0;
          if (accumulate_pending) begin
            state <= NEXT_ROW;
            accumulating <= 1'b1;
            base_ready <= 1'b0;
          end else if (report_pending && !occasion_end && (range_last >= range_first)) begin
            state <= LOOKUP;
            reporting <= 1'b1;
          end
        end
        // a miss row also waits for the N_TA, so an occasion whose slot passes unrecorded is dropped
        // in WAIT_NTA before it has written any entry
        NEXT_ROW: begin
          if (buffer_count == 3'd0) begin
            state <= IDLE;
            accumulating <= 1'b0;
            accumulate_done <= 1'b1;
          end else if (!buffer_hit[index] && nta_valid) begin
            state <= LOOKUP;
          end else if (base_ready) begin
            state <= MULTIPLY;
          end else begin
            state <= WAIT_NTA;
          end
        end
        WAIT_NTA: begin
          if (nta_missed) begin
            state <= IDLE;
            accumulating <= 1'b0;
            accumulate_done <= 1'b1;
          end else if (nta_valid) begin
            state <= BASE;
          end
        end
        BASE: begin
          base_ready <= 1'b1;
          if (row_hit) begin
            state <= MULTIPLY;
          end else begin
            state <= LOOKUP;
          end
        end
        MULTIPLY: begin
          if (step == 4'd9) begin
            state <= ROUND;
          end
        end
        ROUND: begin
          state <= ADD;
        end
        ADD: begin
          state <= SATURATE;
        end
        SATURATE: begin
          state <= LOOKUP;
        end
        LOOKUP: begin
          state <= READ_FIRST;
          ram_enable <= 1'b1;
          ram_write <= 1'b0;
        end
        READ_FIRST: begin
          state <= READ_SECOND;
        end
        READ_SECOND: begin
          state <= CAPTURE;
          ram_enable <= 1'b0;
        end
        CAPTURE: begin
          if (!reporting) begin
            state <= UPDATE;
          end else if (entry_was_valid) begin
            state <= SEND_FIRST;
          end else if (entry_id == report_end) begin
            state <= IDLE;
            reporting <= 1'b0;
          end else begin
            state <= LOOKUP;
          end
        end
        UPDATE: begin
          state <= MERGE;
        end
        MERGE: begin
          state <= WRITE_FIRST;
          ram_enable <= 1'b1;
          ram_write <= 1'b1;
        end
        WRITE_FIRST: begin
          state <= WRITE_SECOND;
          entry_valid[entry_id] <= 1'b1;
          accumulate_done <= last_row;
        end
        WRITE_SECOND: begin
          ram_enable <= 1'b0;
          ram_write <= 1'b0;
          if (last_row) begin
            state <= IDLE;
            accumulating <= 1'b0;
          end else begin
            state <= NEXT_ROW;
          end
        end
        SEND_FIRST: begin
          if (!stage_valid) begin
            state <= SEND_SECOND;
          end
        end
        SEND_SECOND: begin
          if (!stage_valid) begin
            if (entry_id == report_end) begin
              state <= IDLE;
              reporting <= 1'b0;
            end else begin
              state <= LOOKUP;
            end
          end
        end
        default: begin
          state <= IDLE;
          accumulating <= 1'b0;
          reporting <= 1'b0;
          ram_enable <= 1'b0;
          ram_write <= 1'b0;
        end
      endcase
    end
  end

  assign gate_enable = (state != IDLE) || fp_valid || accumulate_pending || report_pending;

  mrtt_clock_gate u_result_gate (
    .clk(clk),
    .enable(gate_enable),
    .reset(rst),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  // row result buffer, filled while the first-path unit runs
  always_ff @(posedge result_clk) begin
    if (rst) begin
      buffer_count <= '0;
      index <= '0;
      last_row <= 1'b0;
    end else begin
      if (fp_valid && fp_ready) begin
        buffer_count <= buffer_count + 3'd1;
      end
      if ((state == IDLE) && accumulate_pending) begin
        index <= '0;
      end
      if (state == NEXT_ROW) begin
        last_row <= ({1'b0, index} + 3'd1) == buffer_count;
      end
      if (state == WRITE_SECOND) begin
        index <= index + 2'd1;
        if (last_row) begin
          buffer_count <= '0;
        end
      end
      if ((state == WAIT_NTA) && nta_missed) begin
        buffer_count <= '0;
      end
    end
  end

  always_ff @(posedge result_clk) begin
    if (fp_valid && fp_ready) begin
      buffer_row[buffer_count[1:0]] <= fp_row;
      buffer_hit[buffer_count[1:0]] <= fp_hit;
      buffer_fp[buffer_count[1:0]] <= fp_value;
    end
  end

  // entry address and the two words read
  always_ff @(posedge result_clk) begin
    if ((state == IDLE) && !accumulate_pending) begin
      entry_id <= range_first;
      report_end <= range_last;
    end else if (state == NEXT_ROW) begin
      entry_id <= row_id[buffer_row[index]];
      row_hit <= buffer_hit[index];
    end else if ((state == CAPTURE) && reporting && !entry_was_valid) begin
      entry_id <= entry_id + 6'd1;
    end else if ((state == SEND_SECOND) && !stage_valid) begin
      entry_id <= entry_id + 6'd1;
    end
    if (state == LOOKUP) begin
      entry_was_valid <= entry_valid[entry_id];
    end
    if (state == READ_SECOND) begin
      first_word <= ram_read_data;
    end
    if (state == CAPTURE) begin
      second_word <= ram_read_data;
    end
  end

  always_ff @(posedge result_clk) begin
    case (state)
      LOOKUP: begin
        ram_address <= {entry_id, 1'b0};
      end
      READ_FIRST: begin
        ram_address <= {entry_id, 1'b1};
      end
      MERGE: begin
        ram_address <= {entry_id, 1'b0};
        ram_write_data <= new_first_word;
      end
      WRITE_FIRST: begin
        ram_address <= {entry_id, 1'b1};
        ram_write_data <= new_second_word;
      end
      default: begin
      end
    endcase
  end

  // rxtx = sat24(rx_offset + ((fp * lag_scale + 8) >> 4) + 16 (nta + ta_offset))
  assign rounded = product + 26'd8;

  always_ff @(posedge result_clk) begin
    if (state == WAIT_NTA) begin
      offset_sum <= {1'b0, nta} + {1'b0, cfg.ta_offset};
    end
    if (state == BASE) begin
      base[3:0] <= cfg.rx_offset[3:0];
      base[28:4] <= {{5{cfg.rx_offset[23]}}, cfg.rx_offset[23:4]} + {2'd0, offset_sum};
    end
    if (state == NEXT_ROW) begin
      fp_bits <= buffer_fp[index];
    end else if (state == MULTIPLY) begin
      fp_bits <= {fp_bits[8:0], 1'b0};
    end
    if ((state == NEXT_ROW) || (state == BASE)) begin
      step <= '0;
      product <= '0;
    end else if (state == MULTIPLY) begin
      step <= step + 4'd1;
      product <= {product[24:0], 1'b0} + (fp_bits[9] ? {10'd0, cfg.lag_scale} : 26'd0);
    end
    if (state == ROUND) begin
      delay <= rounded[25:4];
    end
    if (state == ADD) begin
      total <= base + {7'd0, delay};
    end
    if (state == SATURATE) begin
      if ((total[28:23] == 6'h00) || (total[28:23] == 6'h3f)) begin
        rxtx <= total[23:0];
      end else begin
        rxtx <= total[28] ? 24'h80_0000 : 24'h7f_ffff;
      end
    end
  end

  // entry update, first the wide sum's low half and the compares, then the merge
  always_ff @(posedge result_clk) begin
    if (state == UPDATE) begin
      sum_low <= {1'b0, first_word[19:0]} + {1'b0, rxtx_wide[19:0]};
      count_plus <= first_word[55:40] + 16'd1;
      count_full <= first_word[55:40] == 16'hffff;
      below_minimum <= $signed(rxtx) < $signed(second_word[47:24]);
      above_maximum <= $signed(rxtx) > $signed(second_word[23:0]);
      misses_plus <= second_word[55:48] + 8'd1;
      misses_full <= second_word[55:48] == 8'hff;
    end
    if (state == MERGE) begin
      new_second_word <= next_second_word;
    end
  end

  assign sum_high = first_word[39:20] + rxtx_wide[39:20] + {19'd0, sum_low[20]};

  always_comb begin
    next_second_word = {8'd0, second_word[55:0]};
    if (row_hit && !entry_was_valid) begin
      next_second_word[55:0] = {8'd0, rxtx, rxtx};
    end else if (row_hit) begin
      if (below_minimum) begin
        next_second_word[47:24] = rxtx;
      end
      if (above_maximum) begin
        next_second_word[23:0] = rxtx;
      end
    end else if (!entry_was_valid) begin
      next_second_word[55:0] = {8'd1, 24'h7f_ffff, 24'h80_0000};
    end else if (!misses_full) begin
      next_second_word[55:48] = misses_plus;
    end
  end

  always_comb begin
    if (row_hit && !entry_was_valid) begin
      new_first_word = {8'd0, 16'd1, rxtx_wide};
    end else if (row_hit && !count_full) begin
      new_first_word = {8'd0, count_plus, sum_high, sum_low[19:0]};
    end else if (!entry_was_valid) begin
      new_first_word = '0;
    end else begin
      new_first_word = {8'd0, first_word[55:0]};
    end
  end

  // report words, staged so that only the output registers see rpt_ready
  assign stage_fill = ((state == SEND_FIRST) || (state == SEND_SECOND)) && !stage_valid;
  assign rpt_load = !rpt_valid || rpt_ready;

  // rpt_valid falls at the edge where the reset starts
  always_ff @(posedge clk) begin
    if (rst || rst_next) begin
      stage_valid <= 1'b0;
      rpt_valid <= 1'b0;
    end else begin
      stage_valid <= stage_fill || (stage_valid && !rpt_load);
      if (rpt_load) begin
        rpt_valid <= stage_valid;
      end
    end
  end

  // output register, gated on its load alone because it has no reset
  assign rpt_capture = rpt_load && stage_valid;

  mrtt_clock_gate u_report_gate (
    .clk(clk),
    .enable(rpt_capture),
    .reset(1'b0),
    .test_enable(scan_en),
    .gated_clk(report_clk)
  );

  always_ff @(posedge report_clk) begin
    rpt_data <= stage_data;
  end

  always_ff @(posedge result_clk) begin
    if (stage_fill && (state == SEND_FIRST)) begin
      stage_data <= {2'b10, entry_id, first_word[55:0]};
    end else if (stage_fill) begin
      stage_data <= {2'b01, entry_id, second_word[55:0]};
    end
  end

endmodule
