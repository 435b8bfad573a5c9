module mrtt_feeder
  import mrtt_pkg::*;
#(
  parameter int ROW = 0
) (
  input logic clk,
  input logic rst,
  input logic scan_en,
  input logic [1:0] comb,
  input logic row_enable,
  input logic pass_start,
  output logic [1:0] bank_read,
  output logic [7:0] bank_address,
  input logic [63:0] bank_data_even,
  input logic [63:0] bank_data_odd,
  output logic [15:0] sample,
  output logic sample_valid,
  output logic sample_first,
  output logic sample_last
);

  // read, fetch and data stages come before the sample register
  localparam int START_DELAY = ROW + FEED_LAT - 4;

  logic launch;
  logic gate_enable;
  logic feed_clk;

  logic read_valid;
  logic read_first;
  logic read_last;
  logic read_next;
  logic fetch_valid;
  logic fetch_first;
  logic fetch_last;
  logic data_valid;
  logic data_first;
  logic data_last;

  logic [8:0] word;
  logic [3:0] residue;
  logic [1:0] lane;
  logic [10:0] count;
  logic tail;

  logic [3:0] comb_last_residue;
  logic [8:0] comb_rewind;
  logic comb_has_tail;
  logic [8:0] comb_last_full_word;

  logic residue_last;
  logic lane_last;
  logic enter_tail;
  logic [8:0] word_step;
  logic [8:0] word_following;

  logic [1:0] fetch_lane;
  logic fetch_odd;
  logic [1:0] data_lane;
  logic data_odd;
  logic [63:0] data_even_word;
  logic [63:0] data_odd_word;
  logic [63:0] data_word;

  // row skew
  if (START_DELAY == 0) begin : g_no_delay
    assign launch = pass_start & row_enable;
  end else begin : g_delay
    logic [START_DELAY-1:0] start_delay;

    always_ff @(posedge clk) begin
      if (rst) begin
        start_delay <= '0;
      end else begin
        start_delay <= START_DELAY'({start_delay, pass_start & row_enable});
      end
    end

    assign launch = start_delay[START_DELAY-1];
  end

  // stage flags
  assign read_next = launch | (read_valid & ~read_last);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      read_first <= 1'b0;
      read_last <= 1'b0;
      fetch_valid <= 1'b0;
      fetch_first <= 1'b0;
      fetch_last <= 1'b0;
      data_valid <= 1'b0;
      data_first <= 1'b0;
      data_last <= 1'b0;
      sample_valid <= 1'b0;
      sample_first <= 1'b0;
      sample_last <= 1'b0;
    end else begin
      read_valid <= read_next;
      read_first <= launch;
      read_last <= ~launch & read_valid & (count == 11'(RES_PER_ROW - 2));
      fetch_valid <= read_valid;
      fetch_first <= read_first;
      fetch_last <= read_last;
      data_valid <= fetch_valid;
      data_first <= fetch_first;
      data_last <= fetch_last;
      sample_valid <= data_valid;
      sample_first <= data_first;
      sample_last <= data_last;
    end
  end

  // read strobes
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_read <= 2'b00;
    end else if (launch) begin
      bank_read <= 2'b01;
    end else if (read_next) begin
      bank_read <= word_following[8] ? 2'b10 : 2'b01;
    end else begin
      bank_read <= 2'b00;
    end
  end

  // clock gate
  assign gate_enable = launch | read_valid | fetch_valid | data_valid;

  mrtt_clock_gate u_feed_gate (
    .clk(clk),
    .enable(gate_enable),
    .reset(rst),
    .test_enable(scan_en),
    .gated_clk(feed_clk)
  );

  // comb constants
  always_ff @(posedge feed_clk) begin
    case (comb)
      2'd0: begin
        comb_last_residue <= 4'd1;
        comb_rewind <= -9'sd1;
        comb_has_tail <= 1'b0;
        comb_last_full_word <= 9'd511;
      end
      2'd1: begin
        comb_last_residue <= 4'd3;
        comb_rewind <= -9'sd3;
        comb_has_tail <= 1'b0;
        comb_last_full_word <= 9'd511;
      end
      2'd2: begin
        comb_last_residue <= 4'd5;
        comb_rewind <= -9'sd5;
        comb_has_tail <= 1'b1;
        comb_last_full_word <= 9'd509;
      end
      default: begin
        comb_last_residue <= 4'd11;
        comb_rewind <= -9'sd11;
        comb_has_tail <= 1'b1;
        comb_last_full_word <= 9'd503;
      end
    endcase
  end

  // word walk
  // Inside a group of 4K subcarriers the residue steps through the K words and the
  // lane advances once per sweep. The tail is walked as a comb of 1.
  assign residue_last = tail | (residue == comb_last_residue);
  assign lane_last = (lane == 2'd3);
  assign enter_tail = comb_has_tail & ~tail & residue_last & lane_last & (word == comb_last_full_word);

  always_comb begin
    if (!residue_last || lane_last) begin
      word_step = 9'd1;
    end else if (tail) begin
      word_step = 9'd0;
    end else begin
      word_step = comb_rewind;
    end
  end

  assign word_following = word + word_step;

  always_ff @(posedge feed_clk) begin
    if (launch) begin
      word <= 9'd0;
      residue <= 4'd0;
      lane <= 2'd0;
      count <= 11'd0;
      tail <= 1'b0;
    end else begin
      word <= word_following;
      residue <= residue_last ? 4'd0 : residue + 4'd1;
      lane <= residue_last ? lane + 2'd1 : lane;
      count <= count + 11'd1;
      tail <= tail | enter_tail;
    end
  end

  assign bank_address = word[7:0];

  // read data
  always_ff @(posedge feed_clk) begin
    fetch_lane <= lane;
    fetch_odd <= word[8];
    data_lane <= fetch_lane;
    data_odd <= fetch_odd;
    data_even_word <= bank_data_even;
    data_odd_word <= bank_data_odd;
  end

  // lane pick
  assign data_word = data_odd ? data_odd_word : data_even_word;

  always_ff @(posedge feed_clk) begin
    sample <= data_word[16*data_lane +: 16];
  end

endmodule
