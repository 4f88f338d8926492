// Four-state reset benches: no control output may be X or Z after reset
`timescale 1ns/1ps

// Samples a group of control outputs once per clk cycle, at the falling edge,
// while window is high. Reports the first unknown value of each bit.
module xstate_monitor #(
    parameter int WIDTH = 1,
    parameter string NAMES = ""
) (
    input logic             clk,
    input logic             window,
    input logic [WIDTH-1:0] outputs
);

    logic [WIDTH-1:0] reported = '0;
    int samples = 0;
    int unknown = 0;

    always @(negedge clk) begin
        if (window) begin
            samples++;
            for (int i = 0; i < WIDTH; i++) begin
                if (outputs[i] !== 1'b0 && outputs[i] !== 1'b1) begin
                    unknown++;
                    if (!reported[i]) begin
                        reported[i] = 1'b1;
                        $display("XSTATE unknown %s bit %0d = %b at %0.1f ns", NAMES, i, outputs[i], $realtime);
                    end
                end
            end
        end
    end

endmodule

// ldpc_dec alone: reset, then one codeword of constant LLRs
module xstate_dec_tb;

    localparam real CLK_HALF = 9.765625 / 2;
    localparam real RESET_NS = 200.0;

    logic        clk = 1'b0;
    logic        rst_n = 1'b1;
    logic        clk_en = 1'b1;
    logic        llr_valid = 1'b0;
    logic        llr_ready;
    logic [95:0] llr_data = {12{8'sd24}};
    logic        dout_valid;
    logic        dout_ready = 1'b1;
    logic [31:0] dout_data;
    logic        dout_last;
    logic [4:0]  cfg_max_iter = 5'd2;
    logic        cfg_early_stop = 1'b1;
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
    logic        test_mode = 1'b0;
    logic        scan_en = 1'b0;
    logic [5:0]  scan_in = 6'd0;
    logic [5:0]  scan_out;

    logic window = 1'b0;
    int   cycles;
    int   words = 0;
    int   delivered = 0;

    always #(CLK_HALF) clk = ~clk;

    ldpc_dec dut (.*);

    xstate_monitor #(.WIDTH(9), .NAMES("ldpc_dec {llr_ready dout_valid dout_last sts_load_free sts_busy bist_fail[3:0]}")) u_monitor (
        .clk     (clk),
        .window  (window),
        .outputs ({bist_fail, sts_busy, sts_load_free, dout_last, dout_valid, llr_ready})
    );

`ifdef XSTATE_SDF_DEC
    initial begin
        `include "xstate_sdf_dec.vh"
    end
`endif

    // Words are driven on the falling edge and counted on the rising edge
    always @(posedge clk) begin
        if (llr_valid === 1'b1 && llr_ready === 1'b1) begin
            words++;
        end
        if (dout_valid === 1'b1 && dout_ready === 1'b1) begin
            delivered++;
        end
    end

    initial begin
        if (!$value$plusargs("cycles=%d", cycles)) begin
            cycles = 1500;
        end

        // Free-running start from an unknown state, then the reset
        repeat (5) @(negedge clk);
        rst_n = 1'b0;
        #(RESET_NS);
        rst_n = 1'b1;
        window = 1'b1;

        // One codeword, cut short if the decoder stops taking words
        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(negedge clk);
            llr_valid = cycle >= 20 && words < 192;
        end
        window = 1'b0;
        $display("XSTATE window ldpc_dec cycles %0d samples %0d unknown %0d loaded %0d delivered %0d",
            cycles, u_monitor.samples, u_monitor.unknown, words, delivered);
        $finish;
    end

endmodule

// henan_rx: all three resets at their minimum lengths, then one APB read
// and an IDCODE shift
module xstate_top_tb;

    localparam real CLK_HALF = 9.765625 / 2;
    localparam real PCLK_HALF = 10.0;
    localparam real TCK_HALF = 25.0;
    localparam real CORE_RESET_NS = 200.0;
    localparam real APB_RESET_NS = 40.0;
    localparam real TAP_RESET_NS = 100.0;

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
    logic        m_axis_tready = 1'b1;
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
    logic        test_mode = 1'b0;
    logic        scan_en = 1'b0;
    logic [27:0] scan_in = 28'd0;
    logic [27:0] scan_out;

    logic window = 1'b0;
    int   cycles;
    logic apb_done = 1'b0;
    logic tap_done = 1'b0;
    logic [31:0] apb_read = 32'd0;

    always #(CLK_HALF) clk = ~clk;
    always #(PCLK_HALF) apb_pclk = ~apb_pclk;
    always #(TCK_HALF) jtag_tck = ~jtag_tck;

    henan_rx dut (.*);

    xstate_monitor #(.WIDTH(8), .NAMES("henan_rx {s_axis_tready m_axis_tvalid m_axis_tlast m_axis_tuser apb_pready apb_pslverr irq jtag_tdo}")) u_monitor (
        .clk     (clk),
        .window  (window),
        .outputs ({jtag_tdo, irq, apb_pslverr, apb_pready, m_axis_tuser, m_axis_tlast, m_axis_tvalid, s_axis_tready})
    );

    // The partitions' control outputs, seen from the top
    xstate_monitor #(.WIDTH(9), .NAMES("u_dec0 {llr_ready dout_valid dout_last sts_load_free sts_busy bist_fail[3:0]}")) u_monitor_dec0 (
        .clk     (clk),
        .window  (window),
        .outputs ({dut.u_dec0.bist_fail, dut.u_dec0.sts_busy, dut.u_dec0.sts_load_free,
                   dut.u_dec0.dout_last, dut.u_dec0.dout_valid, dut.u_dec0.llr_ready})
    );

    xstate_monitor #(.WIDTH(9), .NAMES("u_dec1 {llr_ready dout_valid dout_last sts_load_free sts_busy bist_fail[3:0]}")) u_monitor_dec1 (
        .clk     (clk),
        .window  (window),
        .outputs ({dut.u_dec1.bist_fail, dut.u_dec1.sts_busy, dut.u_dec1.sts_load_free,
                   dut.u_dec1.dout_last, dut.u_dec1.dout_valid, dut.u_dec1.llr_ready})
    );

    xstate_monitor #(.WIDTH(9), .NAMES("u_dec2 {llr_ready dout_valid dout_last sts_load_free sts_busy bist_fail[3:0]}")) u_monitor_dec2 (
        .clk     (clk),
        .window  (window),
        .outputs ({dut.u_dec2.bist_fail, dut.u_dec2.sts_busy, dut.u_dec2.sts_load_free,
                   dut.u_dec2.dout_last, dut.u_dec2.dout_valid, dut.u_dec2.llr_ready})
    );

    xstate_monitor #(.WIDTH(9), .NAMES("u_dec3 {llr_ready dout_valid dout_last sts_load_free sts_busy bist_fail[3:0]}")) u_monitor_dec3 (
        .clk     (clk),
        .window  (window),
        .outputs ({dut.u_dec3.bist_fail, dut.u_dec3.sts_busy, dut.u_dec3.sts_load_free,
                   dut.u_dec3.dout_last, dut.u_dec3.dout_valid, dut.u_dec3.llr_ready})
    );

`ifdef XSTATE_SDF_TOP
    initial begin
        `include "xstate_sdf_top.vh"
    end
`endif

    // Resets: asserted together, each released after its own minimum length
    initial begin
        if (!$value$plusargs("cycles=%d", cycles)) begin
            cycles = 600;
        end

        repeat (5) @(negedge clk);
        rst_n = 1'b0;
        apb_presetn = 1'b0;
        jtag_trst_n = 1'b0;
        fork
            #(APB_RESET_NS) apb_presetn = 1'b1;
            #(TAP_RESET_NS) jtag_trst_n = 1'b1;
            #(CORE_RESET_NS) rst_n = 1'b1;
        join
        window = 1'b1;

        repeat (cycles) @(negedge clk);
        window = 1'b0;
        $display("XSTATE window henan_rx cycles %0d samples %0d unknown %0d apb %0d read %h tap %0d", cycles,
            u_monitor.samples,
            u_monitor.unknown + u_monitor_dec0.unknown + u_monitor_dec1.unknown
                + u_monitor_dec2.unknown + u_monitor_dec3.unknown,
            apb_done, apb_read, tap_done);
        $finish;
    end

    // One APB read of the ID register, once the core has come out of reset
    initial begin
        wait (window);
        repeat (20) @(negedge apb_pclk);
        apb_paddr = 12'h000;
        apb_psel = 1'b1;
        @(negedge apb_pclk);
        apb_penable = 1'b1;
        for (int i = 0; i < 100 && apb_pready !== 1'b1; i++) begin
            @(negedge apb_pclk);
        end
        apb_done = apb_pready === 1'b1;
        apb_read = apb_prdata;
        @(negedge apb_pclk);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
    end

    // IDCODE out through Shift-DR, with TMS driven on the falling edge of TCK:
    // Run-Test/Idle, Select-DR, Capture-DR, Shift-DR, 32 shifts, Update-DR
    initial begin
        logic [3:0] to_shift;
        to_shift = 4'b0100;
        wait (window);
        for (int i = 3; i >= 0; i--) begin
            @(negedge jtag_tck);
            jtag_tms = to_shift[i];
        end
        for (int i = 0; i < 32; i++) begin
            @(negedge jtag_tck);
            jtag_tms = (i == 31);
        end
        @(negedge jtag_tck);
        jtag_tms = 1'b1;
        @(negedge jtag_tck);
        jtag_tms = 1'b0;
        tap_done = 1'b1;
    end

endmodule
