// Single-port 256-word by 128-bit SRAM wrapper.
module fse_sram_256x128 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write_enable,
  input  logic        test_enable,
  input  logic [7:0]  address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  // The macro's clock runs only in cycles with an access. Its Liberty charges every clock edge
  // with the energy of an access, enabled or not, so the gate is what lowers the macro's power;
  // read data holds between accesses, where the model gives unknown data, and no read is used
  // after an idle cycle. Setup of the enable is checked at the gate, which the flow places
  // beside the clock pin.
  logic macro_clk;

  fse_clk_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  fakeram_256x128 u_macro (
    .clk     (macro_clk),
    .ce_in   (enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
