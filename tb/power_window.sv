`timescale 1ns/1ps

// Bound into souris_mrtt_tb, this opens the activity trace over a window of the run's steady
// part and ends the run there. The bench itself writes no file.
module power_window (
  input logic clk_core,
  input logic rst_core_n,
  input logic rst_ring_n,
  input logic re_tvalid,
  input logic re_tready,
  input logic tev_valid,
  input logic rpt_valid,
  input logic ring_in_valid
);

  string trace_file = "";
  string test_name = "workload";
  int window_cycles = 2048;
  int settle_cycles = 2048;
  int quiet_cycles = 320;
  int beats_in_window = 0;
  int quiet = 0;
  realtime window_start = 0.0;

  // the stream of the first profile has ended once no beat is taken for quiet_cycles
  task automatic wait_stream_done();
    wait (re_tvalid === 1'b1 && re_tready === 1'b1);
    quiet = 0;
    while (quiet < quiet_cycles) begin
      @(posedge clk_core);
      if (re_tvalid === 1'b1 && re_tready === 1'b1) quiet = 0;
      else quiet++;
    end
  endtask

  // idle: no ring byte, timing event or report for quiet_cycles
  task automatic wait_ports_quiet();
    quiet = 0;
    while (quiet < quiet_cycles) begin
      @(posedge clk_core);
      if (ring_in_valid !== 1'b0 || tev_valid !== 1'b0 || rpt_valid !== 1'b0) quiet = 0;
      else quiet++;
    end
  endtask

  initial begin
    if ($value$plusargs("activity_trace=%s", trace_file)) begin
      void'($value$plusargs("test=%s", test_name));
      void'($value$plusargs("window_cycles=%d", window_cycles));
      void'($value$plusargs("settle_cycles=%d", settle_cycles));
      wait (rst_core_n === 1'b1 && rst_ring_n === 1'b1);
      @(posedge clk_core);
      if (test_name == "idle") begin
        wait_ports_quiet();
      end else begin
        wait_stream_done();
        repeat (settle_cycles) @(posedge clk_core);
      end

      window_start = $realtime;
      $dumpfile(trace_file);
      $dumpvars(0, souris_mrtt_tb.dut);
      repeat (window_cycles) begin
        @(posedge clk_core);
        if (re_tvalid === 1'b1 && re_tready === 1'b1) beats_in_window++;
      end
      $display("ACTIVITY WINDOW %s from %0.3f to %0.3f ns, %0d cycles, %0d beats taken", test_name,
               window_start, $realtime, window_cycles, beats_in_window);
      $finish;
    end
  end

endmodule

bind souris_mrtt_tb power_window activity (
  .clk_core(clk_core),
  .rst_core_n(rst_core_n),
  .rst_ring_n(rst_ring_n),
  .re_tvalid(re_tvalid),
  .re_tready(re_tready),
  .tev_valid(tev_valid),
  .rpt_valid(rpt_valid),
  .ring_in_valid(ring_in_valid)
);
