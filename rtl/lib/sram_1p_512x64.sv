// 512 x 64 single-port SRAM with bit mask
module sram_1p_512x64 (
    input  logic        clk,

    input  logic        enable,
    input  logic        write,
    input  logic [8:0]  addr,
    input  logic [63:0] wr_data,
    input  logic [63:0] wr_mask,
    output logic [63:0] rd_data,

    input  logic        bist_en,
    input  logic        bist_men,
    input  logic        bist_wen,
    input  logic        bist_ren,
    input  logic [8:0]  bist_addr,
    input  logic [63:0] bist_wr_data
);

    // A_DLY must be tied high (macro datasheet)
    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (enable),
        .A_WEN       (enable & write),
        .A_REN       (enable & ~write),
        .A_ADDR      (addr),
        .A_DIN       (wr_data),
        .A_DLY       (1'b1),
        .A_DOUT      (rd_data),
        .A_BM        (wr_mask),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (bist_men),
        .A_BIST_WEN  (bist_wen),
        .A_BIST_REN  (bist_ren),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  (bist_wr_data),
        .A_BIST_BM   ({64{1'b1}})
    );

endmodule
