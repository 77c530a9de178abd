// Flow case for flow/lib/hold_cells.tcl: a register pair whose capture pin
// sits on a dont_touch net (held), as a bank input pin of the top sits on
// the held net from its pin buffer (drive).
module hold_held_net_case (clk, d, q);
  input clk;
  input d;
  output q;
  wire n1, held;
  DFFHQNx1_ASAP7_75t_R launch (.CLK(clk), .D(d), .QN(n1));
  BUFx2_ASAP7_75t_R drive (.A(n1), .Y(held));
  DFFHQNx1_ASAP7_75t_R capture (.CLK(clk), .D(held), .QN(q));
endmodule
