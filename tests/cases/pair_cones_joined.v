// Bad case for scripts/pair_cones.py: an OAI22 joins entry bits of pairs
// 0 and 3 ahead of the forwarded words, so the check must fail
module pair_cones_joined (clk, d, y);
  input clk;
  input d;
  output y;
  wire e0, e1, e2, e3, j;

  DFFHQNx1_ASAP7_75t_L \u_bank_arbiter.gen_bank[0].entry_data[0][0]$_DFF_P_  (
    .CLK(clk),
    .D(d),
    .QN(e0)
  );
  DFFHQNx1_ASAP7_75t_L \u_bank_arbiter.gen_bank[1].entry_data[0][0]$_DFF_P_  (
    .CLK(clk),
    .D(d),
    .QN(e1)
  );
  DFFHQNx1_ASAP7_75t_L \u_bank_arbiter.gen_bank[2].entry_data[0][0]$_DFF_P_  (
    .CLK(clk),
    .D(d),
    .QN(e2)
  );
  DFFHQNx1_ASAP7_75t_L \u_bank_arbiter.gen_bank[3].entry_data[0][0]$_DFF_P_  (
    .CLK(clk),
    .D(d),
    .QN(e3)
  );
  OAI22x1_ASAP7_75t_R _000001_ (
    .A1(e0),
    .A2(d),
    .B1(e3),
    .B2(d),
    .Y(j)
  );
  OR3x1_ASAP7_75t_R _000002_ (
    .A(j),
    .B(e1),
    .C(e2),
    .Y(\u_bank_arbiter.forward_data[0] )
  );
  INVx1_ASAP7_75t_R _000003_ (
    .A(\u_bank_arbiter.forward_data[0] ),
    .Y(y)
  );
endmodule
