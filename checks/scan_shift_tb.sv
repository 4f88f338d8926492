// Scan shift benches: random bits into every scan_in, scan_out recorded
`timescale 1ns/1ps

// Drives scan_in on the falling edge of the shift clock and samples scan_out
// just before, so that each sample belongs to the cycle that ends there.
module scan_shift_driver #(
    parameter int CHAINS = 1
) (
    input  logic              clk,
    input  logic              start,
    output logic [CHAINS-1:0] scan_in,
    input  logic [CHAINS-1:0] scan_out,
    output logic              done
);

    int    cycles;
    int    seed;
    string sent [CHAINS];
    string seen [CHAINS];

    initial begin
        scan_in = '0;
        done = 1'b0;
        if (!$value$plusargs("cycles=%d", cycles)) begin
            cycles = 800;
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));
        for (int k = 0; k < CHAINS; k++) begin
            sent[k] = "";
            seen[k] = "";
        end
        wait (start);
        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(negedge clk);
            for (int k = 0; k < CHAINS; k++) begin
                seen[k] = {seen[k], scan_out[k] === 1'b1 ? "1" : scan_out[k] === 1'b0 ? "0" : "x"};
                scan_in[k] = $urandom_range(0, 1);
                sent[k] = {sent[k], scan_in[k] ? "1" : "0"};
            end
        end
        for (int k = 0; k < CHAINS; k++) begin
            $display("SCAN chain %0d sent %s", k, sent[k]);
            $display("SCAN chain %0d seen %s", k, seen[k]);
        end
        done = 1'b1;
    end

endmodule

// ldpc_dec: six chains
module scan_dec_tb;

    localparam real SHIFT_HALF = 25.0;

    logic        clk = 1'b0;
    logic        rst_n = 1'b1;
    logic        clk_en = 1'b0;
    logic        llr_valid = 1'b0;
    logic        llr_ready;
    logic [95:0] llr_data = 96'd0;
    logic        dout_valid;
    logic        dout_ready = 1'b0;
    logic [31:0] dout_data;
    logic        dout_last;
    logic [4:0]  cfg_max_iter = 5'd0;
    logic        cfg_early_stop = 1'b0;
    logic        sts_load_free;
    logic        sts_busy;
    logic        bist_en = 1'b0;
    logic        bist_men = 1'b0;
    logic        bist_wen = 1'b0;
    logic        bist_ren = 1'b0;
    logic [9:0]  bist_addr = 10'd0;
    logic        bist_din = 1'b0;
    logic        bist_clear = 1'b0;
    logic [3:0]  bist_fail;
    logic        test_mode = 1'b1;
    logic        scan_en = 1'b1;
    logic [5:0]  scan_in;
    logic [5:0]  scan_out;
    logic        done;

    always #(SHIFT_HALF) clk = ~clk;

    ldpc_dec dut (.*);

    scan_shift_driver #(.CHAINS(6)) u_driver (
        .clk      (clk),
        .start    (1'b1),
        .scan_in  (scan_in),
        .scan_out (scan_out),
        .done     (done)
    );

`ifdef SCAN_SDF_DEC
    initial begin
        `include "scan_sdf_dec.vh"
    end
`endif

    initial begin
        wait (done);
        $display("SCAN done ldpc_dec");
        $finish;
    end

endmodule

// henan_rx: four chains of its own and six through each partition. In test
// mode the APB and TAP flops take clk, and every reset port is held inactive.
module scan_top_tb;

    localparam real SHIFT_HALF = 25.0;

    logic        clk = 1'b0;
    logic        rst_n = 1'b1;
    logic        apb_pclk = 1'b0;
    logic        apb_presetn = 1'b1;
    logic        jtag_tck = 1'b0;
    logic        jtag_trst_n = 1'b1;
    logic [31:0] s_axis_tdata = 32'd0;
    logic        s_axis_tvalid = 1'b0;
    logic        s_axis_tready;
    logic [63:0] m_axis_tdata;
    logic        m_axis_tvalid;
    logic        m_axis_tready = 1'b0;
    logic        m_axis_tlast;
    logic        m_axis_tuser;
    logic [11:0] apb_paddr = 12'd0;
    logic        apb_psel = 1'b0;
    logic        apb_penable = 1'b0;
    logic        apb_pwrite = 1'b0;
    logic [31:0] apb_pwdata = 32'd0;
    logic [31:0] apb_prdata;
    logic        apb_pready;
    logic        apb_pslverr;
    logic        irq;
    logic        jtag_tms = 1'b1;
    logic        jtag_tdi = 1'b0;
    logic        jtag_tdo;
    logic        test_mode = 1'b1;
    logic        scan_en = 1'b1;
    logic [27:0] scan_in;
    logic [27:0] scan_out;
    logic        done;

    always #(SHIFT_HALF) clk = ~clk;

    henan_rx dut (.*);

    scan_shift_driver #(.CHAINS(28)) u_driver (
        .clk      (clk),
        .start    (1'b1),
        .scan_in  (scan_in),
        .scan_out (scan_out),
        .done     (done)
    );

`ifdef SCAN_SDF_TOP
    initial begin
        `include "scan_sdf_top.vh"
    end
`endif

    initial begin
        wait (done);
        $display("SCAN done henan_rx");
        $finish;
    end

endmodule
