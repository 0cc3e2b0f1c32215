// Properties of the table command issue in fse_axil, bound into it for a proof by SymbiYosys
// (command_owed.sby). They show that command_owed, the done owed by the core, equals "a command is on
// its way to its macro" as the three issuers record it (the accepted command in COMMAND_ISSUED, the held
// store's and the abandoned store's issued flags), that at most one of them is set, and that every issue
// condition with the owed term left out already implies that no done is owed. The owed term therefore
// never decides an issue.
//
// Assumed: the power-up reset of both domains comes first (rst_n low and core_reset high at the first
// edge) with both stores' valid pairs at values that are no code (a power-up value passes for one with a
// chance of 2^-32, doc/verification.rst), and the core answers only an issued command: a done comes
// only while one of the three issuers has a command on its way. Every other input is free.
module command_owed_props (
  input logic       axil_clk,
  input logic       rst_n,
  input logic       core_reset,
  input logic       table_command_done,
  input logic       command_owed,
  input logic [1:0] command_state,
  input logic       command_marked,
  input logic       held_valid,
  input logic       held_issued,
  input logic       abandoned_valid,
  input logic       abandoned_issued,
  input logic       command_issue,
  input logic       held_issue,
  input logic       abandoned_issue
);

  logic started = 1'b0;
  logic on_way;
  logic command_go;
  logic held_go;
  logic abandoned_go;

  assign on_way = command_state == 2'd2 || held_issued || abandoned_issued;
  // The issue conditions of fse_axil without the !command_owed term
  assign command_go   = rst_n && command_state == 2'd1 && !held_valid && !abandoned_valid && !core_reset;
  assign held_go      = held_valid && !held_issued && !abandoned_valid && !core_reset;
  assign abandoned_go = abandoned_valid && !abandoned_issued && !core_reset;

  always_ff @(posedge axil_clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n && core_reset && !held_valid && !abandoned_valid);
    end
    assume (!table_command_done || on_way);
    if (started) begin
      assert (command_owed == on_way);
      assert (command_state != 2'd3);
      assert (command_state == 2'd0 || command_marked);
      assert (!held_issued || held_valid);
      assert (!abandoned_issued || abandoned_valid);
      assert (!held_valid || command_state == 2'd0);
      assert (command_state != 2'd2 || !abandoned_valid);
      assert (!held_issued || !abandoned_valid);
      assert (32'(command_state == 2'd2) + 32'(held_issued) + 32'(abandoned_issued) <= 1);
      assert (!command_go || !command_owed);
      assert (!held_go || !command_owed);
      assert (!abandoned_go || !command_owed);
      assert (command_issue == command_go);
      assert (held_issue == held_go);
      assert (abandoned_issue == abandoned_go);
    end
  end

endmodule

bind fse_axil command_owed_props u_command_owed_props (.*);
