module mrtt_reset_sync (
  input logic clk,
  input logic rst_n_pin,
  input logic test_mode,
  output logic rst
);

  logic meta;
  logic released;

  // no reset of their own, the pin clears both stages within two cycles
  always_ff @(posedge clk) begin
    meta <= rst_n_pin;
    released <= meta;
  end

  assign rst = test_mode ? !rst_n_pin : !released;

endmodule
