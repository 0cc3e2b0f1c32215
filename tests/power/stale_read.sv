`timescale 1ns / 1ps

module stale_read #(
  parameter int WIDTH = 64
) (
  input logic clk,
  input logic enable
);

  logic idle;   // enable was low at the last clk edge

  initial begin
    idle = 1'b0;
    $display("STALE READ bound %m");
  end

  // UNKNOWN READ DATA
  // Read data is unknown from an idle edge to the next access, as the kit's ungated model gives it.
  // The force waits for idle to update, so registers that sample at the idle edge still get the
  // last row. A released variable keeps the forced value until its next assignment, so the release
  // comes at the access edge, ahead of the macro's nonblocking update.
  always @(posedge clk) begin
    if (enable === 1'b1 && idle)
      release u_macro.rd_out;
    idle <= (enable !== 1'b1);
  end

  // u_macro is found upward, in the wrapper that holds this instance. Verilator has two states, so
  // the unknown value is a random row fixed at start-up by --x-assign unique.
  always @(posedge idle)
    force u_macro.rd_out = {WIDTH{1'bx}};

endmodule

bind fse_sram_256x64 stale_read #(.WIDTH(64)) u_stale_read (
  .clk    (clk),
  .enable (enable)
);

bind fse_sram_256x128 stale_read #(.WIDTH(128)) u_stale_read (
  .clk    (clk),
  .enable (enable)
);

bind fse_sram_64x256 stale_read #(.WIDTH(256)) u_stale_read (
  .clk    (clk),
  .enable (enable)
);
