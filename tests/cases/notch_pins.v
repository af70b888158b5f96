// Four buffers between the pins of the notched test die
module notch_pins (
  input  a0,
  input  a1,
  input  a2,
  input  a3,
  output y0,
  output y1,
  output y2,
  output y3
);
  BUFx2_ASAP7_75t_L u_buffer0 (.A(a0), .Y(y0));
  BUFx2_ASAP7_75t_L u_buffer1 (.A(a1), .Y(y1));
  BUFx2_ASAP7_75t_L u_buffer2 (.A(a2), .Y(y2));
  BUFx2_ASAP7_75t_L u_buffer3 (.A(a3), .Y(y3));
endmodule
