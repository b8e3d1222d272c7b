module pou_top (a, y);
  input a;
  output [7:0] y;
  wire a_buffered;
  BUFx2_ASAP7_75t_R u_input (.A(a), .Y(a_buffered));
  pou_slice u_slice0 (.a(a_buffered), .y(y[0]));
  pou_slice u_slice1 (.a(a_buffered), .y(y[1]));
  pou_slice u_slice2 (.a(a_buffered), .y(y[2]));
  pou_slice u_slice3 (.a(a_buffered), .y(y[3]));
  pou_slice u_slice4 (.a(a_buffered), .y(y[4]));
  pou_slice u_slice5 (.a(a_buffered), .y(y[5]));
  pou_slice u_slice6 (.a(a_buffered), .y(y[6]));
  pou_slice u_slice7 (.a(a_buffered), .y(y[7]));
endmodule
