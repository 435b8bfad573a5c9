module mrtt_clock_gate (
  input logic clk,
  input logic enable,
  input logic reset,
  input logic test_enable,
  output logic gated_clk
);

  logic gate_enable;

  // gate open during reset
  assign gate_enable = enable | reset;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK(clk),
    .ENA(gate_enable),
    .SE(test_enable),
    .GCLK(gated_clk)
  );

endmodule
