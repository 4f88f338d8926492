// Bad case for checks/gated_flops: 3 of 7 flops behind a clock gate, one of them through a buffer and an inverter pair
module gated_few_part(clk, enable, d, q);
  input clk;
  input enable;
  input [1:0] d;
  output [1:0] q;
  wire gated_clk;
  sg13g2_slgcp_1 u_gate (
    .CLK(clk),
    .GATE(enable),
    .GCLK(gated_clk),
    .SCE(1'h0)
  );
  sg13g2_dfrbpq_1 \q_reg[0]  (
    .CLK(gated_clk),
    .D(d[0]),
    .Q(q[0]),
    .RESET_B(1'h1)
  );
  sg13g2_dfrbpq_1 \q_reg[1]  (
    .CLK(clk),
    .D(d[1]),
    .Q(q[1]),
    .RESET_B(1'h1)
  );
endmodule

module gated_few(clk, enable, d, q);
  input clk;
  input enable;
  input [6:0] d;
  output [6:0] q;
  wire gated_clk;
  wire buffered_clk;
  wire inverted_clk;
  wire restored_clk;
  sg13g2_slgcp_1 u_gate (
    .CLK(clk),
    .GATE(enable),
    .GCLK(gated_clk),
    .SCE(1'h0)
  );
  sg13g2_buf_1 u_buffer (
    .A(gated_clk),
    .X(buffered_clk)
  );
  sg13g2_inv_1 u_invert (
    .A(buffered_clk),
    .Y(inverted_clk)
  );
  sg13g2_inv_1 u_restore (
    .A(inverted_clk),
    .Y(restored_clk)
  );
  sg13g2_dfrbpq_1 \q_reg[0]  (
    .CLK(restored_clk),
    .D(d[0]),
    .Q(q[0]),
    .RESET_B(1'h1)
  );
  sg13g2_dfrbpq_1 \q_reg[1]  (
    .CLK(clk),
    .D(d[1]),
    .Q(q[1]),
    .RESET_B(1'h1)
  );
  sg13g2_dfrbpq_1 \q_reg[2]  (
    .CLK(clk),
    .D(d[2]),
    .Q(q[2]),
    .RESET_B(1'h1)
  );
  gated_few_part u_part0 (
    .clk(clk),
    .enable(enable),
    .d(d[4:3]),
    .q(q[4:3])
  );
  gated_few_part u_part1 (
    .clk(clk),
    .enable(enable),
    .d(d[6:5]),
    .q(q[6:5])
  );
endmodule
