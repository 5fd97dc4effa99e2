// hand-written netlist with one SLVT inverter among RVT and LVT cells, on which the Vt check must fail
module planted_slvt (clk, in, out);
  input clk;
  input in;
  output out;
  wire late;
  wire early;

  BUFx2_ASAP7_75t_R input_buffer (.A(in), .Y(early));
  INVx1_ASAP7_75t_SL planted (.A(early), .Y(late));
  DFFHQNx1_ASAP7_75t_L capture (.CLK(clk), .D(late), .QN(out));
endmodule
