module block (a, b, y);
 input a;
 input b;
 output y;

 wire n0;
 wire n1;

 AND2x2_ASAP7_75t_SL u_and_0 (.A(a), .B(b), .Y(n0));
 INVx2_ASAP7_75t_SL u_inv_0 (.A(n0), .Y(n1));
 BUFx4_ASAP7_75t_R u_buf_0 (.A(n1), .Y(y));
endmodule
