// Netlist with two banned cells, for check_banned.py's failing case
module banned_cell (input a, input b, output y, output z);
  wire n;
  sky130_fd_sc_hd__dlygate4sd3_1 u_delay (.A(a), .X(n));
  sky130_fd_sc_hd__a2bb2o_1 u_gate (.A1_N(n), .A2_N(b), .B1(a), .B2(b), .X(y));
  sky130_fd_sc_hd__buf_2 u_buffer (.A(n), .X(z));
endmodule
