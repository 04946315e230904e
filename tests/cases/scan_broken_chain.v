// ============================================================================
// scan_broken_chain.v
// Small stitched netlist with chain 5 broken
// ============================================================================

// Every chain passes one spine flop and then one partition chain of three
// flops, a buffer and an inverter. The spine flop of chain 5 takes its scan
// input from a tie cell, so scan_in[5] drives nothing.

module dm_partition (clk, scan_en, scan_in, scan_out);
 input clk;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire chain0_q0;
 wire chain0_q1;
 wire chain0_b1;
 wire chain0_q2;
 wire chain0_d;

 wire chain1_q0;
 wire chain1_q1;
 wire chain1_b1;
 wire chain1_q2;
 wire chain1_d;


 TIELOx1_ASAP7_75t_L tie0 (.L(chain0_d));
 SDFHx1_ASAP7_75t_L flop0_0 (.CLK(clk), .D(chain0_d), .QN(chain0_q0), .SE(scan_en), .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L flop0_1 (.CLK(clk), .D(chain0_d), .QN(chain0_q1), .SE(scan_en), .SI(chain0_q0));
 BUFx2_ASAP7_75t_L buffer0 (.A(chain0_q1), .Y(chain0_b1));
 SDFHx1_ASAP7_75t_SL flop0_2 (.CLK(clk), .D(chain0_d), .QN(chain0_q2), .SE(scan_en), .SI(chain0_b1));
 INVx1_ASAP7_75t_L inverter0 (.A(chain0_q2), .Y(scan_out[0]));

 TIELOx1_ASAP7_75t_L tie1 (.L(chain1_d));
 SDFHx1_ASAP7_75t_L flop1_0 (.CLK(clk), .D(chain1_d), .QN(chain1_q0), .SE(scan_en), .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_L flop1_1 (.CLK(clk), .D(chain1_d), .QN(chain1_q1), .SE(scan_en), .SI(chain1_q0));
 BUFx2_ASAP7_75t_L buffer1 (.A(chain1_q1), .Y(chain1_b1));
 SDFHx1_ASAP7_75t_SL flop1_2 (.CLK(clk), .D(chain1_d), .QN(chain1_q2), .SE(scan_en), .SI(chain1_b1));
 INVx1_ASAP7_75t_L inverter1 (.A(chain1_q2), .Y(scan_out[1]));

endmodule

module chubut_dm (clk, axi_clk_en, core_rst_n, axi_rst_n, scan_en, test_mode, scan_in, scan_out);
 input clk;
 input axi_clk_en;
 input core_rst_n;
 input axi_rst_n;
 input scan_en;
 input test_mode;
 input [15:0] scan_in;
 output [15:0] scan_out;

 wire spine0_q;
 wire spine1_q;
 wire spine2_q;
 wire spine3_q;
 wire spine4_q;
 wire spine5_q;
 wire spine6_q;
 wire spine7_q;
 wire spine8_q;
 wire spine9_q;
 wire spine10_q;
 wire spine11_q;
 wire spine12_q;
 wire spine13_q;
 wire spine14_q;
 wire spine15_q;
 wire data;
 wire open_scan_in;

 TIELOx1_ASAP7_75t_L tie_data (.L(data));
 TIELOx1_ASAP7_75t_L tie_scan (.L(open_scan_in));
 SDFHx1_ASAP7_75t_L spine0 (.CLK(clk), .D(data), .QN(spine0_q), .SE(scan_en), .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L spine1 (.CLK(clk), .D(data), .QN(spine1_q), .SE(scan_en), .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_L spine2 (.CLK(clk), .D(data), .QN(spine2_q), .SE(scan_en), .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_L spine3 (.CLK(clk), .D(data), .QN(spine3_q), .SE(scan_en), .SI(scan_in[3]));
 SDFHx1_ASAP7_75t_L spine4 (.CLK(clk), .D(data), .QN(spine4_q), .SE(scan_en), .SI(scan_in[4]));
 SDFHx1_ASAP7_75t_L spine5 (.CLK(clk), .D(data), .QN(spine5_q), .SE(scan_en), .SI(open_scan_in));
 SDFHx1_ASAP7_75t_L spine6 (.CLK(clk), .D(data), .QN(spine6_q), .SE(scan_en), .SI(scan_in[6]));
 SDFHx1_ASAP7_75t_L spine7 (.CLK(clk), .D(data), .QN(spine7_q), .SE(scan_en), .SI(scan_in[7]));
 SDFHx1_ASAP7_75t_L spine8 (.CLK(clk), .D(data), .QN(spine8_q), .SE(scan_en), .SI(scan_in[8]));
 SDFHx1_ASAP7_75t_L spine9 (.CLK(clk), .D(data), .QN(spine9_q), .SE(scan_en), .SI(scan_in[9]));
 SDFHx1_ASAP7_75t_L spine10 (.CLK(clk), .D(data), .QN(spine10_q), .SE(scan_en), .SI(scan_in[10]));
 SDFHx1_ASAP7_75t_L spine11 (.CLK(clk), .D(data), .QN(spine11_q), .SE(scan_en), .SI(scan_in[11]));
 SDFHx1_ASAP7_75t_L spine12 (.CLK(clk), .D(data), .QN(spine12_q), .SE(scan_en), .SI(scan_in[12]));
 SDFHx1_ASAP7_75t_L spine13 (.CLK(clk), .D(data), .QN(spine13_q), .SE(scan_en), .SI(scan_in[13]));
 SDFHx1_ASAP7_75t_L spine14 (.CLK(clk), .D(data), .QN(spine14_q), .SE(scan_en), .SI(scan_in[14]));
 SDFHx1_ASAP7_75t_L spine15 (.CLK(clk), .D(data), .QN(spine15_q), .SE(scan_en), .SI(scan_in[15]));
 dm_partition u_part_w1 (.clk(clk),
    .scan_en(scan_en),
    .scan_in({spine1_q, spine0_q}),
    .scan_out({scan_out[1], scan_out[0]}));
 dm_partition u_part_e1 (.clk(clk),
    .scan_en(scan_en),
    .scan_in({spine3_q, spine2_q}),
    .scan_out({scan_out[3], scan_out[2]}));
 dm_partition u_part_w2 (.clk(clk),
    .scan_en(scan_en),
    .scan_in({spine5_q, spine4_q}),
    .scan_out({scan_out[5], scan_out[4]}));
 dm_partition u_part_e2 (.clk(clk),
    .scan_en(scan_en),
    .scan_in({spine7_q, spine6_q}),
    .scan_out({scan_out[7], scan_out[6]}));
 dm_partition u_part_w3 (.clk(clk),
    .scan_en(scan_en),
    .scan_in({spine9_q, spine8_q}),
    .scan_out({scan_out[9], scan_out[8]}));
 dm_partition u_part_e3 (.clk(clk),
    .scan_en(scan_en),
    .scan_in({spine11_q, spine10_q}),
    .scan_out({scan_out[11], scan_out[10]}));
 dm_partition u_part_w4 (.clk(clk),
    .scan_en(scan_en),
    .scan_in({spine13_q, spine12_q}),
    .scan_out({scan_out[13], scan_out[12]}));
 dm_partition u_part_e4 (.clk(clk),
    .scan_en(scan_en),
    .scan_in({spine15_q, spine14_q}),
    .scan_out({scan_out[15], scan_out[14]}));
endmodule
