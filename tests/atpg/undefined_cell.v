// Planted input of the test model writer: u_gate is a sg13g2_nand2_7, a cell
// the kit does not have. Expected: scripts/atpg_model.py stops with
// "not defined in the Liberty".
module mfi_part (clk, rst_n, scan_en, test_mode, pk_req, pk_valid, scan_in, scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input test_mode;
 input pk_req;
 output pk_valid;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire q0;
 wire q1;
 wire q2;
 wire d1;
 wire hi;

 sg13g2_tiehi tie0 (.L_HI(hi));
 sg13g2_sdfrbpq_1 \first$_DFF_P_  (.Q(q0), .CLK(clk), .RESET_B(rst_n), .SCD(scan_in[0]), .D(pk_req), .SCE(scan_en));
 sg13g2_nand2_7 u_gate (.Y(d1), .A(q0), .B(pk_req));
 sg13g2_sdfrbpq_1 \second$_DFF_P_  (.Q(q1), .CLK(clk), .RESET_B(rst_n), .SCD(q0), .D(d1), .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_spare$_DFF_P_  (.Q(q2), .CLK(clk), .RESET_B(hi), .SCD(hi), .D(q1), .SCE(scan_en));
 sg13g2_buf_1 out0 (.X(scan_out[0]), .A(q1));
 sg13g2_buf_1 out1 (.X(scan_out[1]), .A(scan_in[1]));
 sg13g2_buf_1 out2 (.X(pk_valid), .A(q2));
endmodule
