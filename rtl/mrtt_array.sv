module mrtt_array
  import mrtt_pkg::*;
(
  input logic clk,
  input logic rst,
  input logic scan_en,
  input logic [TRP_ROWS-1:0][15:0] sample,
  input logic [TRP_ROWS-1:0] sample_valid,
  input logic [TRP_ROWS-1:0] sample_first,
  input logic [TRP_ROWS-1:0] sample_last,
  input logic [LAG_COLS-1:0][11:0] twiddle,
  input logic [LAG_COLS-1:0] twiddle_valid,
  input logic [TRP_ROWS-1:0] shadow_shift,
  output logic [TRP_ROWS-1:0][55:0] shadow_data,
  output logic [TRP_ROWS-1:0] shadow_valid
);

  // links into PE(t, c); index LAG_COLS or TRP_ROWS is the unused edge output
  logic [15:0] link_sample [TRP_ROWS][LAG_COLS+1];
  logic link_row_valid [TRP_ROWS][LAG_COLS+1];
  logic link_first [TRP_ROWS][LAG_COLS+1];
  logic link_last [TRP_ROWS][LAG_COLS+1];
  logic [11:0] link_twiddle [TRP_ROWS+1][LAG_COLS];
  logic link_column_valid [TRP_ROWS+1][LAG_COLS];
  logic [55:0] link_shadow [TRP_ROWS][LAG_COLS+1];
  logic link_shadow_valid [TRP_ROWS][LAG_COLS+1];

  // row inputs and shadow heads
  for (genvar t = 0; t < TRP_ROWS; t++) begin : g_row_edge
    assign link_sample[t][0] = sample[t];
    assign link_row_valid[t][0] = sample_valid[t];
    assign link_first[t][0] = sample_first[t];
    assign link_last[t][0] = sample_last[t];
    assign link_shadow[t][0] = '0;
    assign link_shadow_valid[t][0] = 1'b0;
    assign shadow_data[t] = link_shadow[t][LAG_COLS];
    assign shadow_valid[t] = link_shadow_valid[t][LAG_COLS];
  end

  // column inputs
  for (genvar c = 0; c < LAG_COLS; c++) begin : g_column_edge
    assign link_twiddle[0][c] = twiddle[c];
    assign link_column_valid[0][c] = twiddle_valid[c];
  end

  // processing elements
  for (genvar t = 0; t < TRP_ROWS; t++) begin : g_row
    for (genvar c = 0; c < LAG_COLS; c++) begin : g_col
      mrtt_pe #(
        .FORWARD_SAMPLE(c < LAG_COLS - 1),
        .FORWARD_TWIDDLE(t < TRP_ROWS - 1)
      ) u_pe (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .sample_in(link_sample[t][c]),
        .row_valid_in(link_row_valid[t][c]),
        .first_in(link_first[t][c]),
        .last_in(link_last[t][c]),
        .sample_out(link_sample[t][c+1]),
        .row_valid_out(link_row_valid[t][c+1]),
        .first_out(link_first[t][c+1]),
        .last_out(link_last[t][c+1]),
        .twiddle_in(link_twiddle[t][c]),
        .column_valid_in(link_column_valid[t][c]),
        .twiddle_out(link_twiddle[t+1][c]),
        .column_valid_out(link_column_valid[t+1][c]),
        .shadow_shift(shadow_shift[t]),
        .shadow_in(link_shadow[t][c]),
        .shadow_valid_in(link_shadow_valid[t][c]),
        .shadow_out(link_shadow[t][c+1]),
        .shadow_valid_out(link_shadow_valid[t][c+1])
      );
    end
  end

endmodule
