module mrtt_pe
  import mrtt_pkg::*;
#(
  parameter bit FORWARD_SAMPLE = 1'b1,
  parameter bit FORWARD_TWIDDLE = 1'b1
) (
  input logic clk,
  input logic rst,
  input logic scan_en,

  // sample path, west to east along the row
  input logic [2*SAMPLE_W-1:0] sample_in,
  input logic row_valid_in,
  input logic first_in,
  input logic last_in,
  output logic [2*SAMPLE_W-1:0] sample_out,
  output logic row_valid_out,
  output logic first_out,
  output logic last_out,

  // twiddle path, down the column
  input logic [2*TWIDDLE_W-1:0] twiddle_in,
  input logic column_valid_in,
  output logic [2*TWIDDLE_W-1:0] twiddle_out,
  output logic column_valid_out,

  // shadow unload chain
  input logic shadow_shift,
  input logic [2*ACC_W-1:0] shadow_in,
  input logic shadow_valid_in,
  output logic [2*ACC_W-1:0] shadow_out,
  output logic shadow_valid_out
);

  logic input_valid;
  logic operand_valid;
  logic operand_first;
  logic operand_last;
  logic product_valid;
  logic product_first;
  logic product_last;
  logic sum_valid;
  logic sum_first;
  logic sum_last;
  logic accumulate_valid;
  logic accumulate_last;

  logic arithmetic_enable;
  logic arithmetic_clk;
  logic shadow_copy;
  logic shadow_enable;
  logic shadow_clk;

  logic [2*SAMPLE_W-1:0] sample_isolated;
  logic [2*TWIDDLE_W-1:0] twiddle_isolated;
  logic signed [SAMPLE_W-1:0] sample_i;
  logic signed [SAMPLE_W-1:0] sample_q;
  logic signed [TWIDDLE_W-1:0] twiddle_i;
  logic signed [TWIDDLE_W-1:0] twiddle_q;
  logic signed [PRODUCT_W-1:0] product_ii;
  logic signed [PRODUCT_W-1:0] product_qq;
  logic signed [PRODUCT_W-1:0] product_iq;
  logic signed [PRODUCT_W-1:0] product_qi;
  logic signed [SUM_W-1:0] sum_i;
  logic signed [SUM_W-1:0] sum_q;
  logic [SUM_W:0] low_i;
  logic [SUM_W:0] low_q;
  logic [ACC_W-SUM_W-1:0] high_i;
  logic [ACC_W-SUM_W-1:0] high_q;
  logic [ACC_W-SUM_W-1:0] high_i_up;
  logic [ACC_W-SUM_W-1:0] high_q_up;
  logic [ACC_W-SUM_W-1:0] high_i_down;
  logic [ACC_W-SUM_W-1:0] high_q_down;
  logic [ACC_W-SUM_W-1:0] up_carry_i;
  logic [ACC_W-SUM_W-1:0] up_carry_q;
  logic [ACC_W-SUM_W-1:0] down_borrow_i;
  logic [ACC_W-SUM_W-1:0] down_borrow_q;
  logic [ACC_W-1:0] accumulator_i;
  logic [ACC_W-1:0] accumulator_q;
  logic [2*ACC_W-1:0] shadow;
  logic shadow_valid;

  // stage flags
  assign input_valid = row_valid_in & column_valid_in;

  always_ff @(posedge clk) begin
    if (rst) begin
      operand_valid <= 1'b0;
      operand_first <= 1'b0;
      operand_last <= 1'b0;
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_last <= 1'b0;
      sum_valid <= 1'b0;
      sum_first <= 1'b0;
      sum_last <= 1'b0;
      accumulate_valid <= 1'b0;
      accumulate_last <= 1'b0;
    end else begin
      operand_valid <= input_valid;
      operand_first <= first_in;
      operand_last <= last_in;
      product_valid <= operand_valid;
      product_first <= operand_first;
      product_last <= operand_last;
      sum_valid <= product_valid;
      sum_first <= product_first;
      sum_last <= product_last;
      accumulate_valid <= sum_valid;
      accumulate_last <= sum_last;
    end
  end

  // arithmetic clock gate
  assign arithmetic_enable = input_valid | operand_valid | product_valid | sum_valid | accumulate_valid;

  mrtt_clock_gate u_arithmetic_gate (
    .clk(clk),
    .enable(arithmetic_enable),
    .reset(rst),
    .test_enable(scan_en),
    .gated_clk(arithmetic_clk)
  );

  // operand isolation
  // invalid operands load as zero while the gate is open, so the product and sum stages
  // drain to zero and the accumulator loop needs no hold enable
  assign sample_isolated = sample_in & {2*SAMPLE_W{input_valid}};
  assign twiddle_isolated = twiddle_in & {2*TWIDDLE_W{input_valid}};

  always_ff @(posedge arithmetic_clk) begin
    sample_i <= sample_isolated[SAMPLE_W-1:0];
    sample_q <= sample_isolated[2*SAMPLE_W-1:SAMPLE_W];
    twiddle_i <= twiddle_isolated[TWIDDLE_W-1:0];
    twiddle_q <= twiddle_isolated[2*TWIDDLE_W-1:TWIDDLE_W];
  end

  // products
  always_ff @(posedge arithmetic_clk) begin
    product_ii <= sample_i * twiddle_i;
    product_qq <= sample_q * twiddle_q;
    product_iq <= sample_i * twiddle_q;
    product_qi <= sample_q * twiddle_i;
  end

  // complex sum
  always_ff @(posedge arithmetic_clk) begin
    sum_i <= product_ii - product_qq;
    sum_q <= product_iq + product_qi;
  end

  // accumulators
  // only the low SUM_W bits take a full add, the upper bits move by -1, 0 or +1 (sum sign
  // and low carry) and select a precomputed value, which keeps the 28-bit loop in one clock
  assign low_i = {1'b0, accumulator_i[SUM_W-1:0]} + {1'b0, sum_i};
  assign low_q = {1'b0, accumulator_q[SUM_W-1:0]} + {1'b0, sum_q};

  // increment and decrement of the upper bits
  // written as bit chains so that synthesis cannot share them into one adder and put the
  // low carry back on a 28-bit carry path
  assign up_carry_i[0] = 1'b1;
  assign up_carry_q[0] = 1'b1;
  assign down_borrow_i[0] = 1'b1;
  assign down_borrow_q[0] = 1'b1;

  for (genvar b = 1; b < ACC_W - SUM_W; b++) begin : g_high_chain
    assign up_carry_i[b] = up_carry_i[b-1] & accumulator_i[SUM_W+b-1];
    assign up_carry_q[b] = up_carry_q[b-1] & accumulator_q[SUM_W+b-1];
    assign down_borrow_i[b] = down_borrow_i[b-1] & ~accumulator_i[SUM_W+b-1];
    assign down_borrow_q[b] = down_borrow_q[b-1] & ~accumulator_q[SUM_W+b-1];
  end

  assign high_i_up = accumulator_i[ACC_W-1:SUM_W] ^ up_carry_i;
  assign high_q_up = accumulator_q[ACC_W-1:SUM_W] ^ up_carry_q;
  assign high_i_down = accumulator_i[ACC_W-1:SUM_W] ^ down_borrow_i;
  assign high_q_down = accumulator_q[ACC_W-1:SUM_W] ^ down_borrow_q;

  assign high_i = (sum_i[SUM_W-1] == low_i[SUM_W]) ? accumulator_i[ACC_W-1:SUM_W] : low_i[SUM_W] ? high_i_up : high_i_down;
  assign high_q = (sum_q[SUM_W-1] == low_q[SUM_W]) ? accumulator_q[ACC_W-1:SUM_W] : low_q[SUM_W] ? high_q_up : high_q_down;

  always_ff @(posedge arithmetic_clk) begin
    accumulator_i <= sum_first ? ACC_W'(sum_i) : {high_i, low_i[SUM_W-1:0]};
    accumulator_q <= sum_first ? ACC_W'(sum_q) : {high_q, low_q[SUM_W-1:0]};
  end

  // shadow copy and unload shift
  assign shadow_copy = accumulate_last;
  assign shadow_enable = shadow_copy | shadow_shift;

  mrtt_clock_gate u_shadow_gate (
    .clk(clk),
    .enable(shadow_enable),
    .reset(rst),
    .test_enable(scan_en),
    .gated_clk(shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    shadow <= shadow_copy ? {accumulator_q, accumulator_i} : shadow_in;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      shadow_valid <= 1'b0;
    end else if (shadow_copy) begin
      shadow_valid <= accumulate_valid;
    end else if (shadow_shift) begin
      shadow_valid <= shadow_valid_in;
    end
  end

  assign shadow_out = shadow;
  assign shadow_valid_out = shadow_valid;

  // sample forwarding
  if (FORWARD_SAMPLE) begin : g_sample_forward
    logic sample_clk;
    logic [2*SAMPLE_W-1:0] sample_forward;
    logic row_valid_forward;
    logic first_forward;
    logic last_forward;

    mrtt_clock_gate u_sample_gate (
      .clk(clk),
      .enable(row_valid_in),
      .reset(rst),
      .test_enable(scan_en),
      .gated_clk(sample_clk)
    );

    always_ff @(posedge sample_clk) begin
      sample_forward <= sample_in;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        row_valid_forward <= 1'b0;
        first_forward <= 1'b0;
        last_forward <= 1'b0;
      end else begin
        row_valid_forward <= row_valid_in;
        first_forward <= first_in;
        last_forward <= last_in;
      end
    end

    assign sample_out = sample_forward;
    assign row_valid_out = row_valid_forward;
    assign first_out = first_forward;
    assign last_out = last_forward;
  end else begin : g_sample_end
    assign sample_out = '0;
    assign row_valid_out = 1'b0;
    assign first_out = 1'b0;
    assign last_out = 1'b0;
  end

  // twiddle forwarding
  // the gate follows the column-valid bit alone, so twiddles cross idle rows
  if (FORWARD_TWIDDLE) begin : g_twiddle_forward
    logic twiddle_clk;
    logic [2*TWIDDLE_W-1:0] twiddle_forward;
    logic column_valid_forward;

    mrtt_clock_gate u_twiddle_gate (
      .clk(clk),
      .enable(column_valid_in),
      .reset(rst),
      .test_enable(scan_en),
      .gated_clk(twiddle_clk)
    );

    always_ff @(posedge twiddle_clk) begin
      twiddle_forward <= twiddle_in;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        column_valid_forward <= 1'b0;
      end else begin
        column_valid_forward <= column_valid_in;
      end
    end

    assign twiddle_out = twiddle_forward;
    assign column_valid_out = column_valid_forward;
  end else begin : g_twiddle_end
    assign twiddle_out = '0;
    assign column_valid_out = 1'b0;
  end

endmodule
