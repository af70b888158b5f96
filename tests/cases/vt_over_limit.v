// Netlist with SLVT cells on 2 of 5 standard cells (40%)
module vt_over_limit (input a, input b, output y);
  wire n1, n2, n3, n4;
  INVx1_ASAP7_75t_L u_inverter (.A(a), .Y(n1));
  NAND2xp5_ASAP7_75t_SL u_nand (.A(n1), .B(b), .Y(n2));
  BUFx2_ASAP7_75t_R u_buffer (.A(n2), .Y(n3));
  NOR2xp33_ASAP7_75t_SL u_nor (.A(n3), .B(a), .Y(n4));
  INVx2_ASAP7_75t_L u_output (.A(n4), .Y(y));
endmodule
