`timescale 1ns/1ps

module fourstate_tb;

  import mrtt_pkg::*;

  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic [63:0] re_tdata = '0;
  logic re_tvalid = 1'b0;
  logic re_tready;
  logic re_tlast = 1'b0;
  logic [4:0] re_tuser = '0;
  logic [63:0] tev_data = '0;
  logic tev_valid = 1'b0;
  logic tev_ready;
  logic [63:0] rpt_data;
  logic rpt_valid;
  logic rpt_ready = 1'b1;
  logic [7:0] ring_in_data = '0;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_out_data;
  logic ring_out_valid;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;
  int unknown_cycles = 0;
  int checked_cycles = 0;

  souris_mrtt dut (.*);

  always #0.470588 clk_core = ~clk_core;
  always #2.5 clk_ring = ~clk_ring;

  // control outputs after reset
  always @(posedge clk_core) begin
    if (rst_core_n && rst_ring_n && $time > 400) begin
      checked_cycles++;
      if ($isunknown({re_tready, tev_ready, rpt_valid, ring_out_valid, scan_out})) begin
        unknown_cycles++;
        if (unknown_cycles < 5) begin
          $display("unknown control output at %0t ps: re_tready=%b tev_ready=%b rpt_valid=%b ring_out_valid=%b scan_out=%b",
                   $time, re_tready, tev_ready, rpt_valid, ring_out_valid, scan_out);
        end
      end
    end
  end

  initial begin
    #100;
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    #2000;
    if (checked_cycles == 0) begin
      $display("FOURSTATE FAIL: no cycle was checked");
    end else if (unknown_cycles != 0) begin
      $display("FOURSTATE FAIL: %0d of %0d cycles had an unknown control output", unknown_cycles, checked_cycles);
    end else begin
      $display("FOURSTATE PASS: %0d cycles, no unknown control output after reset", checked_cycles);
    end
    $finish;
  end

endmodule
