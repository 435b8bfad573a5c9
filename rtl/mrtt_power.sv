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
  localparam int ROW_W = $clog2(TRP_ROWS);
  localparam int STAGES = 5;
  localparam int TREE_LEVELS = 4;

  typedef struct packed {
    logic [ROW_W-1:0] row;
    logic [7:0] lag;
  } target_t;

  // row count of each carry-save level, 8 6 4 3 2
  function automatic int tree_rows(input int level);
    int rows;
    rows = 8;
    for (int l = 0; l < level; l++) begin
      rows = rows - rows / 3;
    end
    return rows;
  endfunction

  logic active;
  logic phase;
  logic scanning;
  logic first;
  logic [7:0] start_lag;
  logic [7:0] top_lag;
  logic [7:0] lag;
  logic [COLUMN_W-1:0] column;
  logic [TRP_ROWS-1:0] row_select;
  logic [TRP_ROWS-1:0] rows_pending;
  logic [TRP_ROWS-1:0] first_row;
  logic [TRP_ROWS-1:0] next_row;
  logic [ROW_W-1:0] row;
  logic capture;
  logic advance;
  logic row_end;
  logic unload_end;
  logic gate_enable;
  logic power_clk;

  logic [55:0] head_data;
  logic head_valid;
  logic [STAGES-2:0] stage_live;
  logic [STAGES-1:0] stage_last;
  target_t stage_target [STAGES-1];
  target_t request;
  logic read_request;
  logic write_request;

  logic [27:0] component;
  logic [27:0] shifted;
  logic [15:0] scaled;
  logic scaled_fits;
  logic scaled_negative;
  logic [15:0] magnitude;
  logic [31:0] partial [8];
  logic [31:0] tree [TREE_LEVELS+1][8];
  logic [31:0] square_sum;
  logic [31:0] square_carry;
  logic [31:0] square;
  logic [31:0] square_held;
  logic [31:0] old_data;
  logic [31:0] old_value;
  logic [15:0] low_sum;
  logic [16:0] low_carry;
  logic [15:0] high_sum;
  logic [16:0] high_carry;
  logic [17:0] sum_low;
  logic [17:0] sum_high;
  logic [15:0] total_low;
  logic [17:0] total_high;

  // row order
  assign first_row = row_enable & (~row_enable + 1'b1);
  assign next_row = rows_pending & (~rows_pending + 1'b1);
  assign start_lag = 8'(unload_pass * LAG_COLS + LAG_COLS - 1);

  always_comb begin
    row = '0;
    for (int t = 0; t < TRP_ROWS; t++) begin
      if (row_select[t]) begin
        row = ROW_W'(t);
      end
    end
  end

  // unload sequence
  // Each shadow takes two cycles, I in the even cycle (capture) and Q in the odd one. The head
  // is shifted during the odd cycle, so it holds the same shadow for both.
  assign capture = scanning & ~phase;
  assign advance = active & ~phase;
  assign row_end = (column == '0) | ~|row_select;
  assign unload_end = row_end & ~|rows_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      phase <= 1'b0;
      scanning <= 1'b0;
      first <= 1'b0;
      top_lag <= 8'd0;
      lag <= 8'd0;
      column <= '0;
      row_select <= '0;
      rows_pending <= '0;
    end else if (unload_start) begin
      active <= 1'b1;
      phase <= 1'b0;
      scanning <= 1'b1;
      first <= first_profile;
      top_lag <= start_lag;
      lag <= start_lag;
      column <= COLUMN_W'(LAG_COLS - 1);
      row_select <= first_row;
      rows_pending <= row_enable & ~first_row;
    end else begin
      if (active) begin
        phase <= ~phase;
      end
      if (phase && stage_last[STAGES-1]) begin
        active <= 1'b0;
      end
      if (scanning && phase) begin
        if (row_end) begin
          scanning <= |rows_pending;
          row_select <= next_row;
          rows_pending <= rows_pending & ~next_row;
          column <= COLUMN_W'(LAG_COLS - 1);
          lag <= top_lag;
        end else begin
          column <= column - 1'b1;
          lag <= lag - 8'd1;
        end
      end
    end
  end

  // clock gate
  assign gate_enable = unload_start | active;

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

  // shadow stages, advanced at the end of every I cycle
  always_ff @(posedge clk) begin
    if (rst || unload_start) begin
      stage_live <= '0;
      stage_last <= '0;
    end else if (advance) begin
      stage_live <= {stage_live[STAGES-3:0], capture & head_valid & (lag < 8'(LAGS))};
      stage_last <= {stage_last[STAGES-2:0], capture & unload_end};
    end
  end

  always_ff @(posedge power_clk) begin
    if (advance) begin
      stage_target[0] <= {row, lag};
      for (int s = 1; s < STAGES - 1; s++) begin
        stage_target[s] <= stage_target[s-1];
      end
    end
  end

  // chain shift during the Q cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      shadow_shift <= '0;
    end else begin
      shadow_shift <= row_select & {TRP_ROWS{capture & (column != '0)}};
    end
  end

  // component register, I then Q
  always_ff @(posedge power_clk) begin
    component <= phase ? head_data[55:28] : head_data[27:0];
  end

  // power shift and saturation
  assign shifted = $signed(component) >>> power_shift;

  always_ff @(posedge power_clk) begin
    scaled <= shifted[15:0];
    scaled_fits <= (&shifted[27:15]) | ~(|shifted[27:15]);
    scaled_negative <= component[27];
  end

  // magnitude, at most 32768
  always_ff @(posedge power_clk) begin
    if (!scaled_fits) begin
      magnitude <= scaled_negative ? 16'h8000 : 16'h7fff;
    end else if (scaled_negative) begin
      magnitude <= -scaled;
    end else begin
      magnitude <= scaled;
    end
  end

  // square partial products
  // The triangle of bit products of row i spans bits 2i to i + 15, so rows i and i + 8 never
  // overlap and share one vector. Bit 15 is set only for 32768, whose other bits are 0.
  always_comb begin
    for (int r = 0; r < 8; r++) begin
      partial[r] = '0;
    end
    for (int i = 0; i < 15; i++) begin
      partial[i % 8][2 * i] = magnitude[i];
      for (int j = 0; j < 15; j++) begin
        if (j > i) begin
          partial[i % 8][i + j + 1] = magnitude[i] & magnitude[j];
        end
      end
    end
    partial[0][30] = magnitude[15];
  end

  // carry-save tree
  for (genvar r = 0; r < 8; r++) begin : g_tree_input
    assign tree[0][r] = partial[r];
  end

  for (genvar l = 0; l < TREE_LEVELS; l++) begin : g_tree_level
    localparam int ROWS = tree_rows(l);
    localparam int GROUPS = ROWS / 3;
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      assign tree[l+1][2*g] = tree[l][3*g] ^ tree[l][3*g+1] ^ tree[l][3*g+2];
      assign tree[l+1][2*g+1] = {(tree[l][3*g][30:0] & tree[l][3*g+1][30:0]) | (tree[l][3*g][30:0] & tree[l][3*g+2][30:0]) | (tree[l][3*g+1][30:0] & tree[l][3*g+2][30:0]), 1'b0};
    end
    for (genvar r = 2 * GROUPS; r < ROWS - GROUPS; r++) begin : g_pass
      assign tree[l+1][r] = tree[l][r+GROUPS];
    end
    for (genvar r = ROWS - GROUPS; r < 8; r++) begin : g_unused
      assign tree[l+1][r] = '0;
    end
  end

  always_ff @(posedge power_clk) begin
    square_sum <= tree[TREE_LEVELS][0];
    square_carry <= tree[TREE_LEVELS][1];
  end

  // squares, I then Q
  always_ff @(posedge power_clk) begin
    square <= square_sum + square_carry;
  end

  // I^2 held while Q^2 leaves the squarer
  always_ff @(posedge power_clk) begin
    square_held <= square;
  end

  // profile read data
  always_ff @(posedge power_clk) begin
    old_data <= ram_read_data;
  end

  assign old_value = first ? 32'd0 : old_data;

  // old + I^2 + Q^2 in two halves
  assign low_sum = old_value[15:0] ^ square_held[15:0] ^ square[15:0];
  assign low_carry = {(old_value[15:0] & square_held[15:0]) | (old_value[15:0] & square[15:0]) | (square_held[15:0] & square[15:0]), 1'b0};
  assign high_sum = old_value[31:16] ^ square_held[31:16] ^ square[31:16];
  assign high_carry = {(old_value[31:16] & square_held[31:16]) | (old_value[31:16] & square[31:16]) | (square_held[31:16] & square[31:16]), 1'b0};

  always_ff @(posedge power_clk) begin
    sum_low <= {2'b0, low_sum} + {1'b0, low_carry};
    sum_high <= {2'b0, high_sum} + {1'b0, high_carry};
  end

  always_ff @(posedge power_clk) begin
    total_low <= sum_low[15:0];
    total_high <= sum_high + {16'd0, sum_low[17:16]};
  end

  // profile bank port
  // Read strobes are high in I cycles and write strobes in Q cycles. A shadow is read before the
  // shadows ahead of it are written, which is safe because no address repeats within an unload.
  assign read_request = phase & stage_live[1] & ~first;
  assign write_request = ~phase & stage_live[3];

  always_ff @(posedge clk) begin
    if (rst) begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
      unload_done <= 1'b0;
    end else begin
      ram_enable <= read_request | write_request;
      ram_write <= write_request;
      unload_done <= phase & stage_last[STAGES-1];
    end
  end

  always_ff @(posedge power_clk) begin
    request <= phase ? stage_target[1] : stage_target[3];
    ram_write_data <= (|total_high[17:16]) ? 32'hffff_ffff : {total_high[15:0], total_low};
  end

  assign ram_address = {request.row, request.lag[5:0]};

  // lag range of profile writes
  always @(posedge clk) begin
    if (!rst && ram_enable && ram_write) begin
      assert (request.lag < 8'(LAGS)) else $error("profile write for lag %0d", request.lag);
    end
  end

endmodule
