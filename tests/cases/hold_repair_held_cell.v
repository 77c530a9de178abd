// Flow case for flow/lib/held_cells.tcl: a register pair whose only path
// runs through a delay cell of an earlier hold session (eco_hold_held), so
// that the cell's input is the only load of the net of `drive`.
module hold_case (clk, d, q);
  input clk;
  input d;
  output q;
  wire n1, n2, n3;
  DFFHQNx1_ASAP7_75t_R launch (.CLK(clk), .D(d), .QN(n1));
  BUFx2_ASAP7_75t_R drive (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_R eco_hold_held (.A(n2), .Y(n3));
  DFFHQNx1_ASAP7_75t_R capture (.CLK(clk), .D(n3), .QN(q));
endmodule
