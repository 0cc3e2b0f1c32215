// Stand-in for the clock gate wrapper in the command issue proof. The gate only saves power: every
// register behind it also holds its value in its own logic unless it is written. The proof runs on one
// clock, so the stand-in passes the clock through. The gated registers (configuration, TABLE_ADDR,
// TABLE_DATA and the stores' data) reach the properties only through the TABLE_CMD check of a write,
// which no property depends on.
module fse_clk_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);
  assign gated_clk = clk;
endmodule
