module mrtt_power
  import mrtt_pkg::*;
(
  input logic clk,
  input logic rst,
  input logic scan_en,
  input logic [3:0] power_shift,
  input logic [3:0] row_enable,
  input logic unload_start,
  input logic [4:0] unload_pass,
  input logic first_profile,
  output logic unload_done,
  output logic [TRP_ROWS-1:0] shadow_shift,
  input logic [TRP_ROWS-1:0][55:0] shadow_data,
  input logic [TRP_ROWS-1:0] shadow_valid,
  output logic ram_enable,
  output logic ram_write,
  output logic [7:0] ram_address,
  output logic [31:0] ram_write_data,
  input logic [31:0] ram_read_data
);

  localparam int COLUMN_W = $clog2(LAG_COLS);

  // one-hot unload states
  localparam int IDLE = 0;
  localparam int ROW_SELECT = 1;
  localparam int HEAD = 2;
  localparam int SCALE = 3;
  localparam int LOAD = 4;
  localparam int SQUARE = 5;
  localparam int ADD_LOW = 6;
  localparam int ADD_HIGH = 7;
  localparam int WRITE = 8;
  localparam int NEXT = 9;
  localparam int SETTLE = 10;
  localparam int DONE = 11;
  localparam int STATES = 12;

  logic [STATES-1:0] state;
  logic [STATES-1:0] state_next;
  logic gate_enable;
  logic power_clk;

  logic first;
  logic [7:0] top_lag;
  logic [1:0] row;
  logic [TRP_ROWS-1:0] row_select;
  logic row_enabled;
  logic [COLUMN_W-1:0] column;
  logic [7:0] lag;
  logic [55:0] head_data;
  logic head_valid;
  logic keep;
  logic row_last;
  logic column_zero;
  logic shift_none;
  logic scale_one;
  logic step_last;

  logic [27:0] head_i;
  logic [27:0] head_q;
  logic [3:0] scale_count;
  logic second;

  logic [15:0] multiplicand;
  logic [15:0] product_high;
  logic [15:0] product_low;
  logic [16:0] partial_sum;
  logic [3:0] step;

  logic [2:0] fetch;
  logic [31:0] old_data;
  logic [32:0] total;
  logic carry;

  // |sat16(x)|, at most 32768
  function automatic logic [15:0] scaled_magnitude(input logic [27:0] value);
    logic fits;
    fits = (&value[27:15]) | ~(|value[27:15]);
    if (!fits) begin
      return value[27] ? 16'h8000 : 16'h7fff;
    end else if (value[15]) begin
      return -value[15:0];
    end else begin
      return value[15:0];
    end
  endfunction

  // unload sequence
  assign row_last = row_select[TRP_ROWS-1];
  assign column_zero = (column == '0);
  assign shift_none = (power_shift == 4'd0);
  assign scale_one = (scale_count == 4'd1);
  assign step_last = (step == 4'd15);

  assign state_next[IDLE] = (state[IDLE] & ~unload_start) | state[DONE];
  assign state_next[ROW_SELECT] = (state[IDLE] & unload_start) | (state[ROW_SELECT] & ~row_enabled & ~row_last) | (state[NEXT] & column_zero & ~row_last);
  assign state_next[HEAD] = (state[ROW_SELECT] & row_enabled) | state[SETTLE];
  assign state_next[SCALE] = (state[HEAD] & keep & ~shift_none) | (state[SCALE] & ~scale_one);
  assign state_next[LOAD] = (state[HEAD] & keep & shift_none) | (state[SCALE] & scale_one) | (state[ADD_HIGH] & ~second);
  assign state_next[SQUARE] = state[LOAD] | (state[SQUARE] & ~step_last);
  assign state_next[ADD_LOW] = state[SQUARE] & step_last;
  assign state_next[ADD_HIGH] = state[ADD_LOW];
  assign state_next[WRITE] = state[ADD_HIGH] & second;
  assign state_next[NEXT] = (state[HEAD] & ~keep) | state[WRITE];
  assign state_next[SETTLE] = state[NEXT] & ~column_zero;
  assign state_next[DONE] = (state[ROW_SELECT] & ~row_enabled & row_last) | (state[NEXT] & column_zero & row_last);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATES'(1);
    end else begin
      state <= state_next;
    end
  end

  // clock gate
  assign gate_enable = unload_start | ~state[IDLE];

  mrtt_clock_gate u_power_gate (
    .clk(clk),
    .enable(gate_enable),
    .reset(rst),
    .test_enable(scan_en),
    .gated_clk(power_clk)
  );

  // chain head of the current row
  always_comb begin
    head_data = '0;
    head_valid = 1'b0;
    for (int t = 0; t < TRP_ROWS; t++) begin
      head_data = head_data | (shadow_data[t] & {56{row_select[t]}});
      head_valid = head_valid | (shadow_valid[t] & row_select[t]);
    end
  end

  assign row_enabled = |(row_enable & row_select);

  // row, column and lag
  assign keep = head_valid & (lag < 8'(LAGS));

  always_ff @(posedge power_clk) begin
    if (rst) begin
      first <= 1'b0;
      top_lag <= 8'd0;
      row <= 2'd0;
      row_select <= '0;
      column <= '0;
      lag <= 8'd0;
    end else begin
      if (state[IDLE]) begin
        first <= first_profile;
        top_lag <= 8'(unload_pass * LAG_COLS + LAG_COLS - 1);
        row <= 2'd0;
        row_select <= TRP_ROWS'(1);
      end
      if (state[ROW_SELECT]) begin
        column <= COLUMN_W'(LAG_COLS - 1);
        lag <= top_lag;
      end
      if ((state[ROW_SELECT] && !row_enabled) || (state[NEXT] && column_zero)) begin
        row <= row + 2'd1;
        row_select <= TRP_ROWS'({row_select, 1'b0});
      end
      if (state[NEXT] && !column_zero) begin
        column <= column - 1'b1;
        lag <= lag - 8'd1;
      end
    end
  end

  // scaling
  always_ff @(posedge power_clk) begin
    if (state[HEAD]) begin
      head_i <= head_data[27:0];
      head_q <= head_data[55:28];
      scale_count <= power_shift;
      second <= 1'b0;
    end else if (state[SCALE]) begin
      head_i <= {head_i[27], head_i[27:1]};
      head_q <= {head_q[27], head_q[27:1]};
      scale_count <= scale_count - 4'd1;
    end else if (state[ADD_HIGH]) begin
      head_i <= head_q;
      second <= 1'b1;
    end
  end

  // squaring, one multiplier bit a cycle
  assign partial_sum = {1'b0, product_high} + (product_low[0] ? {1'b0, multiplicand} : 17'd0);

  always_ff @(posedge power_clk) begin
    if (state[LOAD]) begin
      multiplicand <= scaled_magnitude(head_i);
      product_low <= scaled_magnitude(head_i);
      product_high <= 16'd0;
      step <= 4'd0;
    end else if (state[SQUARE]) begin
      {product_high, product_low} <= {partial_sum, product_low[15:1]};
      step <= step + 4'd1;
    end
  end

  // profile read
  // The read is issued at the head, so the old value is in old_data three cycles later,
  // well before the first square is added.
  always_ff @(posedge power_clk) begin
    if (rst) begin
      fetch <= 3'd0;
    end else begin
      fetch <= {fetch[1:0], state[HEAD] & keep & ~first};
    end
  end

  always_ff @(posedge power_clk) begin
    old_data <= ram_read_data;
  end

  // running total
  always_ff @(posedge power_clk) begin
    if (state[HEAD]) begin
      total <= 33'd0;
    end else if (fetch[2]) begin
      total <= {1'b0, old_data};
    end else if (state[ADD_LOW]) begin
      {carry, total[15:0]} <= {1'b0, total[15:0]} + {1'b0, product_low};
    end else if (state[ADD_HIGH]) begin
      total[32:16] <= total[32:16] + {1'b0, product_high} + {16'd0, carry};
    end
  end

  // profile bank and shadow chain strobes
  always_ff @(posedge clk) begin
    if (rst) begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
      shadow_shift <= '0;
      unload_done <= 1'b0;
    end else begin
      ram_enable <= (state[HEAD] & keep & ~first) | state[WRITE];
      ram_write <= state[WRITE];
      shadow_shift <= row_select & {TRP_ROWS{state[NEXT] & ~column_zero}};
      unload_done <= state[DONE];
    end
  end

  always_ff @(posedge power_clk) begin
    if (state[HEAD] || state[WRITE]) begin
      ram_address <= {row, lag[5:0]};
    end
    if (state[WRITE]) begin
      ram_write_data <= total[32] ? 32'hffff_ffff : total[31:0];
    end
  end

  // lag range of profile writes
  always @(posedge clk) begin
    if (!rst && ram_enable && ram_write) begin
      assert (lag < 8'(LAGS)) else $error("profile write for lag %0d", lag);
    end
  end

endmodule
