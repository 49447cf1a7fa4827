module gate_case (clk, data_in, reset_in, late_in, split_in, data_out);
  input clk;
  input data_in;
  input reset_in;
  input late_in;
  input split_in;
  output data_out;

  wire q0_n;
  wire q1_n;
  wire q2_n;
  wire q3_n;
  wire d0;
  wire d1;
  wire d2;
  wire d3;
  wire out_n;

  AND2x2_ASAP7_75t_R u_d0 (.A(data_in), .B(reset_in), .Y(d0));
  AND2x2_ASAP7_75t_R u_d1 (.A(data_in), .B(late_in), .Y(d1));
  AND2x2_ASAP7_75t_R u_d2 (.A(data_in), .B(split_in), .Y(d2));
  AND2x2_ASAP7_75t_R u_d3 (.A(q0_n), .B(split_in), .Y(d3));
  DFFHQNx1_ASAP7_75t_R r0 (.CLK(clk), .D(d0), .QN(q0_n));
  DFFHQNx1_ASAP7_75t_R r1 (.CLK(clk), .D(d1), .QN(q1_n));
  DFFHQNx1_ASAP7_75t_R r2 (.CLK(clk), .D(d2), .QN(q2_n));
  DFFHQNx1_ASAP7_75t_R r3 (.CLK(clk), .D(d3), .QN(q3_n));
  AND2x2_ASAP7_75t_R u_out0 (.A(q1_n), .B(q2_n), .Y(out_n));
  AND2x2_ASAP7_75t_R u_out1 (.A(out_n), .B(q3_n), .Y(data_out));
endmodule
