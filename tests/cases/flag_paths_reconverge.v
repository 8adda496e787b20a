// ============================================================================
// flag_paths_reconverge.v : one error flag reaches the read twice
// ============================================================================

module flag_paths_reconverge (
  input  core_clk,
  input  fabric_clk,
  input  select,
  input  reset_n,
  input  flag_d0,
  input  flag_d1,
  output error_q
);

  wire flag0;
  wire flag1;
  wire select_n;
  wire chosen_n;
  wire both_n;
  wire error_d;

  sg13g2_dfrbpq_1 \u_return_buffer.u_axi_master.gen_status[0].error_flag_q[0]$_DFFE_PP_  (
    .Q(flag0),
    .CLK(fabric_clk),
    .D(flag_d0),
    .RESET_B(reset_n)
  );
  sg13g2_dfrbpq_1 \u_return_buffer.u_axi_master.gen_status[0].error_flag_q[1]$_DFFE_PP_  (
    .Q(flag1),
    .CLK(fabric_clk),
    .D(flag_d1),
    .RESET_B(reset_n)
  );
  sg13g2_inv_1 u_select_n (
    .Y(select_n),
    .A(select)
  );
  sg13g2_a22oi_1 u_choice (
    .Y(chosen_n),
    .A1(flag0),
    .A2(select_n),
    .B1(flag1),
    .B2(select)
  );
  sg13g2_nand2_1 u_both (
    .Y(both_n),
    .A(flag0),
    .B(flag1)
  );
  sg13g2_nand2_1 u_merge (
    .Y(error_d),
    .A(chosen_n),
    .B(both_n)
  );
  sg13g2_dfrbpq_1 \u_return_buffer.read_error_q$_DFF_PP0_  (
    .Q(error_q),
    .CLK(core_clk),
    .D(error_d),
    .RESET_B(reset_n)
  );

endmodule
