// BIST collar of one SRAM: drives its BIST pins and compares its read data
module ldpc_bist_collar #(
    parameter bit HALF_DEPTH = 1'b1
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        bist_en,
    input  logic        bist_men,
    input  logic        bist_wen,
    input  logic        bist_ren,
    input  logic [9:0]  bist_addr,
    input  logic        bist_din,
    input  logic        bist_clear,

    output logic        macro_bist_en,
    output logic        macro_bist_rd_en,
    output logic        macro_bist_wr_en,
    output logic [31:0] macro_bist_wr_data,

    output logic        capture_request,
    input  logic [31:0] captured_data,

    output logic        fail
);

    logic in_range;
    logic expected_at_read;
    logic compare_pending;
    logic expected;

    // 512-word macros sit out the upper half of the 1,024-word March
    assign in_range = HALF_DEPTH ? ~bist_addr[9] : 1'b1;

    assign macro_bist_rd_en = bist_en & bist_men & bist_ren & in_range;
    assign macro_bist_wr_en = bist_en & bist_men & bist_wen & in_range;
    assign macro_bist_wr_data = {32{bist_din}};

    // BIST_EN one cycle after the port register, so that the functional
    // enables, cleared from the port itself, are low around every change.
    // It has no reset of its own: a reset in the middle of a run clears the
    // BIST enables at once and BIST_EN on the next edge (the clock runs
    // during reset), so the SRAM sees no access next to the change.
    always_ff @(posedge clk) begin
        macro_bist_en <= bist_en;
    end

    // Read, capture, compare
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_request <= 1'b0;
            expected_at_read <= 1'b0;
            compare_pending <= 1'b0;
            expected <= 1'b0;
        end else begin
            capture_request <= macro_bist_rd_en & macro_bist_en;
            expected_at_read <= bist_din;
            compare_pending <= capture_request;
            expected <= expected_at_read;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fail <= 1'b0;
        end else if (bist_clear) begin
            fail <= 1'b0;
        end else if (compare_pending && captured_data != {32{expected}}) begin
            fail <= 1'b1;
        end
    end

endmodule
