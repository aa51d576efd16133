module outline_square_die (input a, output y);
  INVx1_ASAP7_75t_R u_inverter (.A(a), .Y(y));
endmodule
