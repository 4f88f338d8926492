// Record memory: one 1024x32 bank of packed check-node records
module ldpc_rec_mem (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        bist_request,

    input  logic        next_rd_en,
    input  logic [9:0]  next_rd_addr,
    output logic [31:0] rd_data,

    input  logic        next_wr_en,
    input  logic [9:0]  next_wr_addr,
    input  logic [31:0] next_wr_data,

    input  logic        bist_en,
    input  logic        bist_men,
    input  logic        bist_wen,
    input  logic        bist_ren,
    input  logic [9:0]  bist_addr,
    input  logic        bist_din,
    input  logic        bist_clear,
    output logic        bist_fail
);

    logic        rd_en;
    logic [9:0]  rd_addr;
    logic        rd_done;
    logic [31:0] macro_data;
    logic        wr_en;
    logic [9:0]  wr_addr;
    logic [31:0] wr_data;
    logic        macro_bist_en;
    logic        macro_bist_rd_en;
    logic        macro_bist_wr_en;
    logic [31:0] macro_bist_wr_data;
    logic        bist_capture;
    logic        clk_rd_addr;
    logic        clk_capture;
    logic        clk_write;

    // Enables, cleared at once by the bist_en port
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_en <= 1'b0;
            rd_done <= 1'b0;
            wr_en <= 1'b0;
        end else begin
            rd_en <= next_rd_en & ~bist_request;
            rd_done <= rd_en;
            wr_en <= next_wr_en & ~bist_request;
        end
    end

    // Read address
    clock_gate u_gate_rd_addr (
        .clk         (clk),
        .enable      (next_rd_en),
        .test_enable (scan_en),
        .gated_clk   (clk_rd_addr)
    );

    always_ff @(posedge clk_rd_addr) begin
        rd_addr <= next_rd_addr;
    end

    // Capture at the macro
    clock_gate u_gate_capture (
        .clk         (clk),
        .enable      (rd_done | bist_capture),
        .test_enable (scan_en),
        .gated_clk   (clk_capture)
    );

    always_ff @(posedge clk_capture) begin
        rd_data <= macro_data;
    end

    // Write address and data
    clock_gate u_gate_write (
        .clk         (clk),
        .enable      (next_wr_en),
        .test_enable (scan_en),
        .gated_clk   (clk_write)
    );

    always_ff @(posedge clk_write) begin
        wr_addr <= next_wr_addr;
        wr_data <= next_wr_data;
    end

    ldpc_bist_collar #(
        .HALF_DEPTH (1'b0)
    ) u_collar (
        .clk                (clk),
        .rst_n              (rst_n),
        .bist_en            (bist_en),
        .bist_men           (bist_men),
        .bist_wen           (bist_wen),
        .bist_ren           (bist_ren),
        .bist_addr          (bist_addr),
        .bist_din           (bist_din),
        .bist_clear         (bist_clear),
        .macro_bist_en      (macro_bist_en),
        .macro_bist_rd_en   (macro_bist_rd_en),
        .macro_bist_wr_en   (macro_bist_wr_en),
        .macro_bist_wr_data (macro_bist_wr_data),
        .capture_request    (bist_capture),
        .captured_data      (rd_data),
        .fail               (bist_fail)
    );

    sram_2p_1024x32 u_bank (
        .clk          (clk),
        .rd_en        (rd_en),
        .rd_addr      (rd_addr),
        .rd_data      (macro_data),
        .wr_en        (wr_en),
        .wr_addr      (wr_addr),
        .wr_data      (wr_data),
        .bist_en      (macro_bist_en),
        .bist_rd_en   (macro_bist_rd_en),
        .bist_wr_en   (macro_bist_wr_en),
        .bist_addr    (bist_addr),
        .bist_wr_data (macro_bist_wr_data)
    );

endmodule
