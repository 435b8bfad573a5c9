module mrtt_skid #(
  parameter int WIDTH = 64
) (
  input logic clk,
  input logic rst,
  input logic rst_next,
  input logic [WIDTH-1:0] in_data,
  input logic in_valid,
  output logic in_ready,
  output logic [WIDTH-1:0] out_data,
  output logic out_valid,
  input logic out_ready,
  input logic open_gate,
  input logic port_last,
  input logic port_done,
  output logic [WIDTH-1:0] pin_beat_data,
  output logic pin_beat,
  input logic scan_en
);

  // pin register, loaded every cycle
  logic [WIDTH-1:0] pin_data;
  logic pin_valid;
  logic pin_taken;
  logic pin_full;

  always_ff @(posedge clk) begin
    pin_data <= in_data;
    pin_valid <= in_valid;
  end

  assign pin_full = pin_valid & pin_taken;
  assign pin_beat = pin_full;
  assign pin_beat_data = pin_data;

  // two entries behind the pin register
  logic [WIDTH-1:0] entry_data [2];
  logic read_index;
  logic write_index;
  logic [1:0] count;
  logic [1:0] count_next;
  logic entries_empty;
  logic push;
  logic pop;

  assign entries_empty = count == 2'd0;
  assign out_valid = ~entries_empty | pin_full;
  assign out_data = entries_empty ? pin_data : entry_data[read_index];

  // the pin register feeds the unit directly while the entries are empty
  assign pop = out_ready & ~entries_empty;
  assign push = pin_full & (~entries_empty | ~out_ready);
  assign count_next = count + {1'b0, push} - {1'b0, pop};

  // ready control
  // A beat may still arrive in the pin register and another one behind it, so ready
  // stays 1 only while both fit into the entries without any further pop. Ready falls
  // at the edge where the reset starts, so no beat is taken while the unit is in reset.
  // port_last and port_done count the beats already at the pin. With one beat left, ready
  // is 1 for single cycles only, because the port's valid is not looked at before the pin.
  always_ff @(posedge clk) begin
    if (rst_next) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= open_gate & ~port_done & ~(port_last & in_ready)
        & ((count_next == 2'd0) | ((count_next == 2'd1) & ~in_ready));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pin_taken <= 1'b0;
      count <= 2'd0;
      read_index <= 1'b0;
      write_index <= 1'b0;
    end else begin
      pin_taken <= in_ready;
      count <= count_next;
      if (push) begin
        write_index <= ~write_index;
      end
      if (pop) begin
        read_index <= ~read_index;
      end
    end
  end

  // entry_data has no reset, so its gate is not opened by the reset
  logic entry_clk;

  mrtt_clock_gate u_entry_gate (
    .clk(clk),
    .enable(push),
    .reset(1'b0),
    .test_enable(scan_en),
    .gated_clk(entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_data[write_index] <= pin_data;
  end

endmodule
