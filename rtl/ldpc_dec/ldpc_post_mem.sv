// Posterior memory: three 512x32 banks side by side, one 96-bit word per address
module ldpc_post_mem (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        bist_request,

    input  logic        next_rd_en,
    input  logic [8:0]  next_rd_addr,
    output logic [95:0] rd_data,

    input  logic        next_wr_en,
    input  logic [8:0]  next_wr_addr,
    input  logic [95:0] next_wr_data,

    input  logic        bist_en,
    input  logic        bist_men,
    input  logic        bist_wen,
    input  logic        bist_ren,
    input  logic [9:0]  bist_addr,
    input  logic        bist_din,
    input  logic        bist_clear,
    output logic [2:0]  bist_fail
);

    logic        rd_en [3];
    logic [8:0]  rd_addr [3];
    logic        rd_done [3];
    logic [31:0] macro_data [3];
    logic [31:0] captured [3];
    logic        wr_en [3];
    logic [8:0]  wr_addr [3];
    logic [31:0] wr_data [3];
    logic        macro_bist_en [3];
    logic        macro_bist_rd_en [3];
    logic        macro_bist_wr_en [3];
    logic [31:0] macro_bist_wr_data [3];
    logic        bist_capture [3];

    for (genvar b = 0; b < 3; b++) begin : g_bank
        logic        clk_rd_addr;
        logic        clk_capture;
        logic        clk_write;
        logic [8:0]  bank_rd_addr;
        logic [31:0] bank_captured;
        logic [8:0]  bank_wr_addr;
        logic [31:0] bank_wr_data;

        // Enables, cleared at once by the bist_en port
        logic bank_rd_en;
        logic bank_rd_done;
        logic bank_wr_en;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                bank_rd_en <= 1'b0;
                bank_rd_done <= 1'b0;
                bank_wr_en <= 1'b0;
            end else begin
                bank_rd_en <= next_rd_en & ~bist_request;
                bank_rd_done <= bank_rd_en;
                bank_wr_en <= next_wr_en & ~bist_request;
            end
        end

        assign rd_en[b] = bank_rd_en;
        assign rd_done[b] = bank_rd_done;
        assign wr_en[b] = bank_wr_en;

        // Read address
        clock_gate u_gate_rd_addr (
            .clk         (clk),
            .enable      (next_rd_en),
            .test_enable (scan_en),
            .gated_clk   (clk_rd_addr)
        );

        always_ff @(posedge clk_rd_addr) begin
            bank_rd_addr <= next_rd_addr;
        end

        assign rd_addr[b] = bank_rd_addr;

        // Capture at the macro
        clock_gate u_gate_capture (
            .clk         (clk),
            .enable      (rd_done[b] | bist_capture[b]),
            .test_enable (scan_en),
            .gated_clk   (clk_capture)
        );

        always_ff @(posedge clk_capture) begin
            bank_captured <= macro_data[b];
        end

        assign captured[b] = bank_captured;

        // Write address and data
        clock_gate u_gate_write (
            .clk         (clk),
            .enable      (next_wr_en),
            .test_enable (scan_en),
            .gated_clk   (clk_write)
        );

        always_ff @(posedge clk_write) begin
            bank_wr_addr <= next_wr_addr;
            bank_wr_data <= next_wr_data[32*b +: 32];
        end

        assign wr_addr[b] = bank_wr_addr;
        assign wr_data[b] = bank_wr_data;

        ldpc_bist_collar #(
            .HALF_DEPTH (1'b1)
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
            .macro_bist_en      (macro_bist_en[b]),
            .macro_bist_rd_en   (macro_bist_rd_en[b]),
            .macro_bist_wr_en   (macro_bist_wr_en[b]),
            .macro_bist_wr_data (macro_bist_wr_data[b]),
            .capture_request    (bist_capture[b]),
            .captured_data      (captured[b]),
            .fail               (bist_fail[b])
        );

        assign rd_data[32*b +: 32] = captured[b];
    end

    sram_2p_512x32 u_bank0 (
        .clk          (clk),
        .rd_en        (rd_en[0]),
        .rd_addr      (rd_addr[0]),
        .rd_data      (macro_data[0]),
        .wr_en        (wr_en[0]),
        .wr_addr      (wr_addr[0]),
        .wr_data      (wr_data[0]),
        .bist_en      (macro_bist_en[0]),
        .bist_rd_en   (macro_bist_rd_en[0]),
        .bist_wr_en   (macro_bist_wr_en[0]),
        .bist_addr    (bist_addr[8:0]),
        .bist_wr_data (macro_bist_wr_data[0])
    );

    sram_2p_512x32 u_bank1 (
        .clk          (clk),
        .rd_en        (rd_en[1]),
        .rd_addr      (rd_addr[1]),
        .rd_data      (macro_data[1]),
        .wr_en        (wr_en[1]),
        .wr_addr      (wr_addr[1]),
        .wr_data      (wr_data[1]),
        .bist_en      (macro_bist_en[1]),
        .bist_rd_en   (macro_bist_rd_en[1]),
        .bist_wr_en   (macro_bist_wr_en[1]),
        .bist_addr    (bist_addr[8:0]),
        .bist_wr_data (macro_bist_wr_data[1])
    );

    sram_2p_512x32 u_bank2 (
        .clk          (clk),
        .rd_en        (rd_en[2]),
        .rd_addr      (rd_addr[2]),
        .rd_data      (macro_data[2]),
        .wr_en        (wr_en[2]),
        .wr_addr      (wr_addr[2]),
        .wr_data      (wr_data[2]),
        .bist_en      (macro_bist_en[2]),
        .bist_rd_en   (macro_bist_rd_en[2]),
        .bist_wr_en   (macro_bist_wr_en[2]),
        .bist_addr    (bist_addr[8:0]),
        .bist_wr_data (macro_bist_wr_data[2])
    );

endmodule
