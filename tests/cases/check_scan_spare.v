// Scan chains with a spare flop whose clock pin is on clk_core, not on a tie-low net

module beetlehead_lsp (clk_core, rst_core_n, pclk, presetn, scan_en, scan_mode, scan_in, scan_out);
    input clk_core;
    input rst_core_n;
    input pclk;
    input presetn;
    input scan_en;
    input scan_mode;
    input [7:0] scan_in;
    output [7:0] scan_out;

    wire [7:0] middle;
    wire clk_core_n;
    wire head;
    wire high;

    wire spare_low;

    sg13g2_tiehi tie (.L_HI(high));
    sg13g2_tielo spare_r00_c00_tielo0 (.L_LO(spare_low));
    sg13g2_sdfrbp_2 spare_r00_c00_flop (.CLK(clk_core), .D(spare_low), .RESET_B(spare_low), .SCD(spare_low), .SCE(spare_low));
    sg13g2_inv_4 clock_inverter (.A(clk_core), .Y(clk_core_n));
    sg13g2_dllrq_1 lockup_0 (.D(scan_in[0]), .GATE_N(clk_core), .RESET_B(high), .Q(head));
    sg13g2_sdfrbp_2 chain0_0 (.CLK(clk_core_n), .D(1'b0), .RESET_B(rst_core_n), .SCD(head), .SCE(scan_en), .Q(middle[0]));
    sg13g2_sdfrbp_2 chain0_1 (.CLK(clk_core), .D(1'b0), .RESET_B(rst_core_n), .SCD(middle[0]), .SCE(scan_en), .Q(scan_out[0]));
    sg13g2_sdfrbp_2 chain1_0 (.CLK(clk_core), .D(1'b0), .RESET_B(rst_core_n), .SCD(scan_in[1]), .SCE(scan_en), .Q(middle[1]));
    sg13g2_sdfrbp_2 chain1_1 (.CLK(clk_core), .D(1'b0), .RESET_B(rst_core_n), .SCD(middle[1]), .SCE(scan_en), .Q(scan_out[1]));
    sg13g2_sdfrbp_2 chain2_0 (.CLK(clk_core), .D(1'b0), .RESET_B(rst_core_n), .SCD(scan_in[2]), .SCE(scan_en), .Q(middle[2]));
    sg13g2_sdfrbp_2 chain2_1 (.CLK(clk_core), .D(1'b0), .RESET_B(rst_core_n), .SCD(middle[2]), .SCE(scan_en), .Q(scan_out[2]));
    sg13g2_sdfrbp_2 chain3_0 (.CLK(pclk), .D(1'b0), .RESET_B(presetn), .SCD(scan_in[3]), .SCE(scan_en), .Q(middle[3]));
    sg13g2_sdfrbp_2 chain3_1 (.CLK(pclk), .D(1'b0), .RESET_B(presetn), .SCD(middle[3]), .SCE(scan_en), .Q(scan_out[3]));
    sg13g2_sdfrbp_2 chain4_0 (.CLK(clk_core), .D(1'b0), .RESET_B(rst_core_n), .SCD(scan_in[4]), .SCE(scan_en), .Q(middle[4]));
    sg13g2_sdfrbp_2 chain4_1 (.CLK(clk_core), .D(1'b0), .RESET_B(rst_core_n), .SCD(middle[4]), .SCE(scan_en), .Q(scan_out[4]));
    sg13g2_sdfrbp_2 chain5_0 (.CLK(clk_core), .D(1'b0), .RESET_B(rst_core_n), .SCD(scan_in[5]), .SCE(scan_en), .Q(middle[5]));
    sg13g2_sdfrbp_2 chain5_1 (.CLK(clk_core), .D(1'b0), .RESET_B(rst_core_n), .SCD(scan_in[5]), .SCE(scan_en), .Q(scan_out[5]));
    sg13g2_sdfrbp_2 chain6_0 (.CLK(clk_core), .D(1'b0), .RESET_B(rst_core_n), .SCD(scan_in[6]), .SCE(scan_en), .Q(middle[6]));
    sg13g2_sdfrbp_2 chain6_1 (.CLK(clk_core), .D(1'b0), .RESET_B(rst_core_n), .SCD(middle[6]), .SCE(scan_en), .Q(scan_out[6]));
    sg13g2_sdfrbp_2 chain7_0 (.CLK(clk_core), .D(1'b0), .RESET_B(rst_core_n), .SCD(scan_in[7]), .SCE(scan_en), .Q(middle[7]));
    sg13g2_sdfrbp_2 chain7_1 (.CLK(clk_core), .D(1'b0), .RESET_B(rst_core_n), .SCD(middle[7]), .SCE(scan_en), .Q(scan_out[7]));

endmodule
