// hand-written netlist with one cell that the kit does not have (a BUFx7), on which the Vt mix report must fail
module planted_unknown_cell (clk, in, out);
  input clk;
  input in;
  output out;
  wire late;
  wire early;

  BUFx2_ASAP7_75t_R input_buffer (.A(in), .Y(early));
  BUFx7_ASAP7_75t_L planted (.A(early), .Y(late));
  DFFHQNx1_ASAP7_75t_L capture (.CLK(clk), .D(late), .QN(out));
endmodule
