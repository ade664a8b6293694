// Clock report case: one register sits behind eight buffers, so the clock
// skew is far over its limit. The twenty macros and the ring register give
// the report everything else it measures.
module langen_ffs (clk, ring_clk, d, q, ring_q);
  input clk;
  input ring_clk;
  input d;
  output q;
  output ring_q;

  wire [8:0] late_clk;
  wire launch_q;
  wire [19:0] read_bit;

  assign late_clk[0] = clk;
  BUFx2_ASAP7_75t_R u_late_0 (.A(late_clk[0]), .Y(late_clk[1]));
  BUFx2_ASAP7_75t_R u_late_1 (.A(late_clk[1]), .Y(late_clk[2]));
  BUFx2_ASAP7_75t_R u_late_2 (.A(late_clk[2]), .Y(late_clk[3]));
  BUFx2_ASAP7_75t_R u_late_3 (.A(late_clk[3]), .Y(late_clk[4]));
  BUFx2_ASAP7_75t_R u_late_4 (.A(late_clk[4]), .Y(late_clk[5]));
  BUFx2_ASAP7_75t_R u_late_5 (.A(late_clk[5]), .Y(late_clk[6]));
  BUFx2_ASAP7_75t_R u_late_6 (.A(late_clk[6]), .Y(late_clk[7]));
  BUFx2_ASAP7_75t_R u_late_7 (.A(late_clk[7]), .Y(late_clk[8]));

  SDFHx1_ASAP7_75t_R u_launch (.CLK(clk), .D(d), .SE(1'b0), .SI(1'b0), .QN(launch_q));
  SDFHx1_ASAP7_75t_R u_capture (.CLK(late_clk[8]), .D(launch_q), .SE(1'b0), .SI(1'b0), .QN(q));
  SDFHx1_ASAP7_75t_R u_ring (.CLK(ring_clk), .D(d), .SE(1'b0), .SI(1'b0), .QN(ring_q));

  fakeram_256x128 u_macro_0 (.clk(clk), .ce_in(launch_q), .we_in(1'b0), .addr_in({8{launch_q}}),
    .wd_in({128{launch_q}}), .rd_out());
  fakeram_256x128 u_macro_1 (.clk(clk), .ce_in(launch_q), .we_in(1'b0), .addr_in({8{launch_q}}),
    .wd_in({128{launch_q}}), .rd_out());
  fakeram_256x128 u_macro_2 (.clk(clk), .ce_in(launch_q), .we_in(1'b0), .addr_in({8{launch_q}}),
    .wd_in({128{launch_q}}), .rd_out());
  fakeram_256x128 u_macro_3 (.clk(clk), .ce_in(launch_q), .we_in(1'b0), .addr_in({8{launch_q}}),
    .wd_in({128{launch_q}}), .rd_out());
  fakeram_256x128 u_macro_4 (.clk(clk), .ce_in(launch_q), .we_in(1'b0), .addr_in({8{launch_q}}),
    .wd_in({128{launch_q}}), .rd_out());
  fakeram_256x128 u_macro_5 (.clk(clk), .ce_in(launch_q), .we_in(1'b0), .addr_in({8{launch_q}}),
    .wd_in({128{launch_q}}), .rd_out());
  fakeram_256x128 u_macro_6 (.clk(clk), .ce_in(launch_q), .we_in(1'b0), .addr_in({8{launch_q}}),
    .wd_in({128{launch_q}}), .rd_out());
  fakeram_256x128 u_macro_7 (.clk(clk), .ce_in(launch_q), .we_in(1'b0), .addr_in({8{launch_q}}),
    .wd_in({128{launch_q}}), .rd_out());
  fakeram_256x128 u_macro_8 (.clk(clk), .ce_in(launch_q), .we_in(1'b0), .addr_in({8{launch_q}}),
    .wd_in({128{launch_q}}), .rd_out());
  fakeram_256x128 u_macro_9 (.clk(clk), .ce_in(launch_q), .we_in(1'b0), .addr_in({8{launch_q}}),
    .wd_in({128{launch_q}}), .rd_out());
  fakeram_256x128 u_macro_10 (.clk(clk), .ce_in(launch_q), .we_in(1'b0), .addr_in({8{launch_q}}),
    .wd_in({128{launch_q}}), .rd_out());
  fakeram_256x128 u_macro_11 (.clk(clk), .ce_in(launch_q), .we_in(1'b0), .addr_in({8{launch_q}}),
    .wd_in({128{launch_q}}), .rd_out());
  fakeram_256x128 u_macro_12 (.clk(clk), .ce_in(launch_q), .we_in(1'b0), .addr_in({8{launch_q}}),
    .wd_in({128{launch_q}}), .rd_out());
  fakeram_256x128 u_macro_13 (.clk(clk), .ce_in(launch_q), .we_in(1'b0), .addr_in({8{launch_q}}),
    .wd_in({128{launch_q}}), .rd_out());
  fakeram_256x128 u_macro_14 (.clk(clk), .ce_in(launch_q), .we_in(1'b0), .addr_in({8{launch_q}}),
    .wd_in({128{launch_q}}), .rd_out());
  fakeram_256x128 u_macro_15 (.clk(clk), .ce_in(launch_q), .we_in(1'b0), .addr_in({8{launch_q}}),
    .wd_in({128{launch_q}}), .rd_out());
  fakeram_256x128 u_macro_16 (.clk(clk), .ce_in(launch_q), .we_in(1'b0), .addr_in({8{launch_q}}),
    .wd_in({128{launch_q}}), .rd_out());
  fakeram_256x128 u_macro_17 (.clk(clk), .ce_in(launch_q), .we_in(1'b0), .addr_in({8{launch_q}}),
    .wd_in({128{launch_q}}), .rd_out());
  fakeram_256x128 u_macro_18 (.clk(clk), .ce_in(launch_q), .we_in(1'b0), .addr_in({8{launch_q}}),
    .wd_in({128{launch_q}}), .rd_out());
  fakeram_256x128 u_macro_19 (.clk(clk), .ce_in(launch_q), .we_in(1'b0), .addr_in({8{launch_q}}),
    .wd_in({128{launch_q}}), .rd_out());
endmodule
