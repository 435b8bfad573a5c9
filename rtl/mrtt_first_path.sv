module mrtt_first_path
  import mrtt_pkg::*;
(
  input logic clk,
  input logic rst,
  input logic scan_en,
  input logic [3:0] row_enable,
  input logic [3:0] peak_factor,
  input logic [7:0] noise_factor,
  input logic start,
  output logic result_valid,
  input logic result_ready,
  output logic [1:0] result_row,
  output logic result_hit,
  output logic [9:0] result_fp,
  output logic done,
  output logic ram_enable,
  output logic [7:0] ram_address,
  input logic [31:0] ram_read_data
);

  typedef enum logic [3:0] {
    IDLE,
    NEXT_ROW,
    SCAN,
    MEAN,
    MULTIPLY,
    COMBINE,
    THRESHOLD_COMPARE,
    THRESHOLD_SELECT,
    SEARCH,
    DIVIDE_SUBTRACT,
    DIVIDE_SELECT,
    PRESENT
  } state_t;

  state_t state;
  logic active;
  logic datapath_clk;
  logic [3:0] rows_left;
  logic [1:0] row;

  // profile bank read pipeline
  logic [6:0] lag_issue;
  logic fetch;
  logic loaded;
  logic compared;
  logic [31:0] power;
  logic [5:0] read_lag;
  logic [5:0] loaded_lag;
  logic [5:0] compared_lag;

  // peak and sum
  logic greater;
  logic [31:0] peak;
  logic [21:0] sum_low;
  logic [21:0] sum_high;
  logic [21:0] sum_top;
  logic [31:0] mean;

  // threshold products
  logic second_product;
  logic [2:0] step;
  logic [31:0] operand;
  logic [7:0] multiplier;
  logic [23:0] product_low;
  logic [23:0] product_high;
  logic [23:0] product_top;
  logic [39:0] peak_term;
  logic [39:0] noise_term;
  logic peak_term_wins;
  logic [39:0] threshold;

  // earliest lag above the threshold
  logic above;
  logic [31:0] power_current;
  logic [31:0] power_previous;
  logic found;
  logic missed;
  logic [5:0] first_lag;

  // interpolation
  logic [31:0] remainder;
  logic [31:0] divisor;
  logic [33:0] difference;
  logic [1:0] divide_step;
  logic [3:0] quotient;

  assign found = (state == SEARCH) && compared && above;
  assign missed = (state == SEARCH) && compared && !above && (compared_lag == 6'd63);

  // sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      active <= 1'b0;
      rows_left <= '0;
      result_valid <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= NEXT_ROW;
            active <= 1'b1;
            rows_left <= row_enable;
          end
        end
        NEXT_ROW: begin
          if (rows_left == 4'd0) begin
            state <= IDLE;
            active <= 1'b0;
            done <= 1'b1;
          end else begin
            state <= SCAN;
          end
        end
        SCAN: begin
          if ((lag_issue == 7'd64) && !ram_enable && !fetch && !loaded && !compared) begin
            state <= MEAN;
          end
        end
        MEAN: begin
          state <= MULTIPLY;
        end
        MULTIPLY: begin
          if (step == 3'd7) begin
            state <= COMBINE;
          end
        end
        COMBINE: begin
          if (second_product) begin
            state <= THRESHOLD_COMPARE;
          end else begin
            state <= MULTIPLY;
          end
        end
        THRESHOLD_COMPARE: begin
          state <= THRESHOLD_SELECT;
        end
        THRESHOLD_SELECT: begin
          state <= SEARCH;
        end
        SEARCH: begin
          if (found && (compared_lag == 6'd0)) begin
            state <= PRESENT;
            result_valid <= 1'b1;
          end else if (found) begin
            state <= DIVIDE_SUBTRACT;
          end else if (missed) begin
            state <= PRESENT;
            result_valid <= 1'b1;
          end
        end
        DIVIDE_SUBTRACT: begin
          state <= DIVIDE_SELECT;
        end
        DIVIDE_SELECT: begin
          if (divide_step == 2'd3) begin
            state <= PRESENT;
            result_valid <= 1'b1;
          end else begin
            state <= DIVIDE_SUBTRACT;
          end
        end
        PRESENT: begin
          if (result_ready) begin
            state <= NEXT_ROW;
            result_valid <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
          active <= 1'b0;
          result_valid <= 1'b0;
        end
      endcase

      if (state == NEXT_ROW) begin
        casez (rows_left)
          4'b???1: rows_left[0] <= 1'b0;
          4'b??10: rows_left[1] <= 1'b0;
          4'b?100: rows_left[2] <= 1'b0;
          4'b1000: rows_left[3] <= 1'b0;
          default: rows_left <= '0;
        endcase
      end
    end
  end

  // read strobes, one read every other cycle in the scan and every cycle in the search
  always_ff @(posedge clk) begin
    if (rst) begin
      ram_enable <= 1'b0;
      fetch <= 1'b0;
      loaded <= 1'b0;
      compared <= 1'b0;
    end else begin
      if (state == SCAN) begin
        ram_enable <= !ram_enable && (lag_issue != 7'd64);
      end else if (state == SEARCH) begin
        ram_enable <= !found && !missed && (lag_issue != 7'd64);
      end else begin
        ram_enable <= 1'b0;
      end
      fetch <= ram_enable && ((state == SCAN) || ((state == SEARCH) && !found));
      loaded <= fetch && ((state == SCAN) || ((state == SEARCH) && !found));
      compared <= loaded && ((state == SCAN) || ((state == SEARCH) && !found));
    end
  end

  mrtt_clock_gate u_datapath_gate (
    .clk(clk),
    .enable(active),
    .reset(rst),
    .test_enable(scan_en),
    .gated_clk(datapath_clk)
  );

  // read addresses
  always_ff @(posedge datapath_clk) begin
    if (rst) begin
      row <= '0;
      lag_issue <= '0;
    end else begin
      if (state == NEXT_ROW) begin
        casez (rows_left)
          4'b???1: row <= 2'd0;
          4'b??10: row <= 2'd1;
          4'b?100: row <= 2'd2;
          default: row <= 2'd3;
        endcase
      end
      if ((state == NEXT_ROW) || (state == THRESHOLD_SELECT)) begin
        lag_issue <= '0;
      end else if (((state == SCAN) && !ram_enable && (lag_issue != 7'd64))
                || ((state == SEARCH) && (lag_issue != 7'd64))) begin
        lag_issue <= lag_issue + 7'd1;
      end
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (((state == SCAN) && !ram_enable) || (state == SEARCH)) begin
      ram_address <= {row, lag_issue[5:0]};
    end
  end

  // profile bank data and lag tags
  always_ff @(posedge datapath_clk) begin
    if (ram_enable) begin
      read_lag <= ram_address[5:0];
    end
    if (fetch) begin
      power <= ram_read_data;
      loaded_lag <= read_lag;
    end
    if (loaded) begin
      compared_lag <= loaded_lag;
    end
  end

  // peak and sum of the 64 lag powers, the sum kept as two 16-bit column sums
  always_ff @(posedge datapath_clk) begin
    if (state == NEXT_ROW) begin
      peak <= '0;
      sum_low <= '0;
      sum_high <= '0;
    end else if (state == SCAN) begin
      if (loaded) begin
        greater <= power > peak;
        sum_low <= sum_low + {6'd0, power[15:0]};
        sum_high <= sum_high + {6'd0, power[31:16]};
      end
      if (compared && greater) begin
        peak <= power;
      end
    end
  end

  assign sum_top = sum_high + {16'd0, sum_low[21:16]};

  always_ff @(posedge datapath_clk) begin
    if (state == MEAN) begin
      mean <= {sum_top, sum_low[15:6]};
    end
  end

  // products by shift and add, most significant multiplier bit first, in 16-bit halves
  assign product_top = product_high + {16'd0, product_low[23:16]};

  always_ff @(posedge datapath_clk) begin
    if (state == MEAN) begin
      second_product <= 1'b0;
      step <= '0;
      operand <= {4'd0, peak[31:4]};
      multiplier <= {4'd0, peak_factor};
      product_low <= '0;
      product_high <= '0;
    end else if (state == MULTIPLY) begin
      step <= step + 3'd1;
      multiplier <= {multiplier[6:0], 1'b0};
      product_low <= {product_low[22:0], 1'b0} + (multiplier[7] ? {8'd0, operand[15:0]} : 24'd0);
      product_high <= {product_high[22:0], 1'b0} + (multiplier[7] ? {8'd0, operand[31:16]} : 24'd0);
    end else if (state == COMBINE) begin
      second_product <= 1'b1;
      step <= '0;
      operand <= mean;
      multiplier <= noise_factor;
      product_low <= '0;
      product_high <= '0;
      if (second_product) begin
        noise_term <= {2'd0, product_top, product_low[15:2]};
      end else begin
        peak_term <= {product_top, product_low[15:0]};
      end
    end
  end

  // threshold, compared in one cycle and selected in the next
  always_ff @(posedge datapath_clk) begin
    if (state == THRESHOLD_COMPARE) begin
      peak_term_wins <= peak_term > noise_term;
    end
    if (state == THRESHOLD_SELECT) begin
      threshold <= peak_term_wins ? peak_term : noise_term;
    end
  end

  // search pipeline, P[L] and P[L-1] kept in step with the compare
  always_ff @(posedge datapath_clk) begin
    if ((state == SEARCH) && loaded) begin
      above <= {8'd0, power} > threshold;
      power_current <= power;
      power_previous <= power_current;
    end
  end

  // restoring division for the 1/16-lag fraction, P[L0-1] <= thr < P[L0] on a hit
  always_ff @(posedge datapath_clk) begin
    if (found) begin
      first_lag <= compared_lag;
      remainder <= threshold[31:0] - power_previous;
      divisor <= power_current - power_previous;
      divide_step <= '0;
      quotient <= '0;
    end else if (state == DIVIDE_SUBTRACT) begin
      difference <= {1'b0, remainder, 1'b0} - {2'd0, divisor};
    end else if (state == DIVIDE_SELECT) begin
      divide_step <= divide_step + 2'd1;
      quotient <= {quotient[2:0], !difference[33]};
      if (!difference[33]) begin
        remainder <= difference[31:0];
      end else begin
        remainder <= {remainder[30:0], 1'b0};
      end
    end
  end

  // row result
  always_ff @(posedge datapath_clk) begin
    if (state == NEXT_ROW) begin
      result_hit <= 1'b0;
      result_fp <= '0;
    end
    if ((state == SEARCH) && found) begin
      result_row <= row;
      result_hit <= 1'b1;
      result_fp <= '0;
    end
    if ((state == SEARCH) && missed) begin
      result_row <= row;
      result_hit <= 1'b0;
      result_fp <= '0;
    end
    if ((state == DIVIDE_SELECT) && (divide_step == 2'd3)) begin
      result_fp <= {first_lag - 6'd1, quotient[2:0], !difference[33]};
    end
  end

endmodule
