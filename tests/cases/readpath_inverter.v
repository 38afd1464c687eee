// A bad input for the memory read path check: read bit 0 reaches a flop
// through one inverter, which the check must report; read bit 1 reaches one
// through a pair of inverters, which carries the bit unchanged and passes.
module pfc_top (clk, q0, q1);
  input clk;
  output q0, q1;
  wire [63:0] read_data;
  wire inverted, first, second;

  fakeram7_128x64 u_macro (.clk(clk), .rd_out(read_data));
  INVx1_ASAP7_75t_R u_single (.A(read_data[0]), .Y(inverted));
  DFFHQNx1_ASAP7_75t_R u_flop0 (.CLK(clk), .D(inverted), .QN(q0));
  INVx1_ASAP7_75t_R u_pair_a (.A(read_data[1]), .Y(first));
  INVx2_ASAP7_75t_R u_pair_b (.A(first), .Y(second));
  DFFHQNx1_ASAP7_75t_R u_flop1 (.CLK(clk), .D(second), .QN(q1));
endmodule
