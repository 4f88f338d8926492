// 512 x 32 two-port SRAM, port A reads and port B writes
module sram_2p_512x32 (
    input  logic        clk,

    input  logic        rd_en,
    input  logic [8:0]  rd_addr,
    output logic [31:0] rd_data,

    input  logic        wr_en,
    input  logic [8:0]  wr_addr,
    input  logic [31:0] wr_data,

    input  logic        bist_en,
    input  logic        bist_rd_en,
    input  logic        bist_wr_en,
    input  logic [8:0]  bist_addr,
    input  logic [31:0] bist_wr_data
);

    // A_DLY and B_DLY must be tied high (macro datasheet)
    RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (rd_en),
        .A_WEN       (1'b0),
        .A_REN       (rd_en),
        .A_ADDR      (rd_addr),
        .A_DIN       (32'd0),
        .A_DLY       (1'b1),
        .A_DOUT      (rd_data),
        .A_BM        (32'd0),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (bist_rd_en),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (bist_rd_en),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0),
        .B_CLK       (clk),
        .B_MEN       (wr_en),
        .B_WEN       (wr_en),
        .B_REN       (1'b0),
        .B_ADDR      (wr_addr),
        .B_DIN       (wr_data),
        .B_DLY       (1'b1),
        .B_DOUT      (),
        .B_BM        ({32{1'b1}}),
        .B_BIST_CLK  (clk),
        .B_BIST_EN   (bist_en),
        .B_BIST_MEN  (bist_wr_en),
        .B_BIST_WEN  (bist_wr_en),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (bist_addr),
        .B_BIST_DIN  (bist_wr_data),
        .B_BIST_BM   ({32{1'b1}})
    );

endmodule
