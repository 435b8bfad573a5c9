`timescale 1ns/1ps

module scan_shift_tb;

  localparam int SCAN_CHAINS = 20;
  localparam int MAX_LENGTH = 2048;
  localparam int EXTRA_BITS = 96;
  localparam realtime SHIFT_PERIOD_NS = 10.0;

  logic clk = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire [SCAN_CHAINS-1:0] scan_out;
  wire re_tready;
  wire tev_ready;
  wire [63:0] rpt_data;
  wire rpt_valid;
  wire [7:0] ring_out_data;
  wire ring_out_valid;

  // both clocks run together in shift mode
  souris_mrtt dut (
    .clk_core(clk),
    .rst_core_n(1'b1),
    .clk_ring(clk),
    .rst_ring_n(1'b1),
    .re_tdata(64'h0),
    .re_tvalid(1'b0),
    .re_tready(re_tready),
    .re_tlast(1'b0),
    .re_tuser(5'h0),
    .tev_data(64'h0),
    .tev_valid(1'b0),
    .tev_ready(tev_ready),
    .rpt_data(rpt_data),
    .rpt_valid(rpt_valid),
    .rpt_ready(1'b0),
    .ring_in_data(8'h0),
    .ring_in_valid(1'b0),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(SHIFT_PERIOD_NS / 2.0) clk = ~clk;

  int chains = 0;
  int length [SCAN_CHAINS];
  bit invert [SCAN_CHAINS];
  bit pattern [SCAN_CHAINS][MAX_LENGTH + EXTRA_BITS];
  int checked [SCAN_CHAINS];
  int errors [SCAN_CHAINS];
  int longest = 0;
  int total_errors = 0;
  logic [31:0] state;

  initial begin
    if (!$value$plusargs("chains=%d", chains) || chains < 1 || chains > SCAN_CHAINS) begin
      $display("SCAN SHIFT FAIL: no chain count given");
      $finish;
    end
    for (int c = 0; c < SCAN_CHAINS; c++) begin
      int value;
      int flops;
      length[c] = 0;
      invert[c] = 1'b0;
      checked[c] = 0;
      errors[c] = 0;
      if (c < chains) begin
        flops = 0;
        if (!$value$plusargs($sformatf("length%0d=%%d", c), flops)) $display("SCAN SHIFT FAIL: no length of chain %0d", c);
        length[c] = flops;
        if ($value$plusargs($sformatf("invert%0d=%%d", c), value)) invert[c] = value[0];
        if (length[c] > longest) longest = length[c];
      end
    end
    if (longest > MAX_LENGTH) begin
      $display("SCAN SHIFT FAIL: a chain of %0d flops is longer than the bench holds", longest);
      $finish;
    end

    // one pseudo-random stream per chain
    state = 32'h1D87_2B41;
    for (int c = 0; c < chains; c++) begin
      for (int k = 0; k < longest + EXTRA_BITS; k++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[c][k] = state[7];
      end
    end

    // a bit driven before edge k leaves scan_out after edge k + length - 1
    for (int k = 0; k < longest + EXTRA_BITS; k++) begin
      @(negedge clk);
      for (int c = 0; c < chains; c++) begin
        if (k >= length[c]) begin
          checked[c]++;
          if (scan_out[c] !== (pattern[c][k - length[c]] ^ invert[c])) begin
            if (errors[c] == 0) begin
              $display("chain %0d: bit %0d left as %b after %0d shifts, expected %b", c, k - length[c], scan_out[c],
                       length[c], pattern[c][k - length[c]] ^ invert[c]);
            end
            errors[c]++;
          end
        end
        scan_in[c] = pattern[c][k];
      end
    end

    for (int c = 0; c < chains; c++) begin
      $display("chain %0d: %0d flops, %0d bits compared, %0d wrong", c, length[c], checked[c], errors[c]);
      total_errors += errors[c];
    end
    if (total_errors == 0) $display("SCAN SHIFT PASS");
    else $display("SCAN SHIFT FAIL: %0d wrong bits", total_errors);
    $finish;
  end

endmodule
