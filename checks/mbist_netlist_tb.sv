// Memory BIST through the TAP on the gate-level netlists of henan_rx and ldpc_dec
`timescale 1ns/1ps

module mbist_netlist_tb;

    localparam real CLK_PERIOD = 9.765625;
    localparam real PCLK_HALF = 10.0;
    localparam real TCK_HALF = 25.0;
    localparam int SLOT_CYCLES = 16;

    // Registers and TAP codes
    localparam logic [11:0] REG_ID = 12'h000;
    localparam logic [11:0] REG_MASK_LO = 12'h010;
    localparam logic [11:0] REG_MASK_HI = 12'h014;
    localparam logic [11:0] REG_THRESHOLD = 12'h018;
    localparam logic [11:0] REG_DECODER = 12'h01C;
    localparam logic [11:0] REG_IRQ_STATUS = 12'h020;
    localparam logic [11:0] REG_DETECTIONS = 12'h030;
    localparam logic [11:0] REG_JOBS_DROPPED = 12'h034;
    localparam logic [11:0] REG_BURSTS_LOST = 12'h038;
    localparam logic [11:0] REG_BIST_STATUS = 12'h044;
    localparam logic [31:0] ID_VALUE = 32'h4852_0100;
    localparam logic [3:0] IR_IDCODE = 4'b0001;
    localparam logic [3:0] IR_MBIST_RUN = 4'b1000;
    localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
    localparam logic [31:0] IDCODE_VALUE = 32'h1485_2001;
    localparam logic [20:0] STATUS_RUNNING = 21'h10_0000;

    // Case words, as the top testbench reads them
    localparam int CFG_WORDS = 4096;
    localparam int SMP_WORDS = 65536;
    localparam int LIST_BASE = 64;
    localparam int BURST_WORDS = 8;
    localparam logic [31:0] CASE_MAGIC = 32'h4852_0001;
    localparam int CFG_NOISE_SEED = 1;
    localparam int CFG_NOISE_GAIN = 2;
    localparam int CFG_MASK_LOW = 3;
    localparam int CFG_MASK_HIGH = 4;
    localparam int CFG_THRESHOLD = 5;
    localparam int CFG_MAX_ITER = 6;
    localparam int CFG_BURSTS = 8;
    localparam int CFG_SAMPLES = 15;
    localparam int CFG_DETECTIONS = 16;
    localparam int CFG_DETECTION_BASE = 17;
    localparam int BR_CARRIER = 0;
    localparam int BR_START = 1;
    localparam int BR_LENGTH = 2;
    localparam int BR_OFFSET = 3;
    localparam int BR_FLAGS = 5;
    localparam int BR_INFO = 7;
    localparam int FLAG_HOLD_BIT = 1;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        apb_pclk = 1'b0;
    logic        apb_presetn = 1'b0;
    logic        jtag_tck = 1'b0;
    logic        jtag_trst_n = 1'b0;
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

    henan_rx dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .apb_pclk      (apb_pclk),
        .apb_presetn   (apb_presetn),
        .jtag_tck      (jtag_tck),
        .jtag_trst_n   (jtag_trst_n),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tuser  (m_axis_tuser),
        .apb_paddr     (apb_paddr),
        .apb_psel      (apb_psel),
        .apb_penable   (apb_penable),
        .apb_pwrite    (apb_pwrite),
        .apb_pwdata    (apb_pwdata),
        .apb_prdata    (apb_prdata),
        .apb_pready    (apb_pready),
        .apb_pslverr   (apb_pslverr),
        .irq           (irq),
        .jtag_tms      (jtag_tms),
        .jtag_tdi      (jtag_tdi),
        .jtag_tdo      (jtag_tdo),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    int errors = 0;
    longint unsigned cycles = 0;

    function automatic void fail(string message);
        errors++;
        $display("MBIST error %0.1f ns: %s", $realtime, message);
    endfunction

    // Clocks. The bus clocks start at odd phases against clk.
    always #(CLK_PERIOD / 2.0) clk = ~clk;

    initial begin
        #3.7;
        forever #(PCLK_HALF) apb_pclk = ~apb_pclk;
    end

    initial begin
        #11.3;
        forever #(TCK_HALF) jtag_tck = ~jtag_tck;
    end

    always @(posedge clk) cycles++;

    // ------------------------------------------------------------------
    // SRAM access counts under BIST_EN, and the SRAMs' power-up contents

    localparam int SRAMS = 18;
    localparam int WORDS = 1024;

    string sram_name [SRAMS];
    int sram_depth [SRAMS];
    int sram_flag [SRAMS];
    byte bist_writes [SRAMS][WORDS];
    byte bist_reads [SRAMS][WORDS];
    bit unknown_seen [SRAMS];
    bit counting = 1'b0;

    // Unknown pins are found by reduction, because $isunknown returned true
    // here in Icarus 13 for arguments that printed as known
    function automatic void note_access(input int sram, input logic bist_en, input logic men, input logic wen,
                                        input logic ren, input logic [9:0] address);
        if (bist_en !== 1'b1 || men !== 1'b1 || !counting) return;
        if ((^{wen, ren, address}) === 1'bx) begin
            if (!unknown_seen[sram]) begin
                fail($sformatf("%s: unknown BIST access pins (write %b, read %b, address %b)",
                               sram_name[sram], wen, ren, address));
            end
            unknown_seen[sram] = 1'b1;
        end else if (wen) begin
            bist_writes[sram][address]++;
        end else if (ren) begin
            bist_reads[sram][address]++;
        end
    endfunction

    `include "mbist_srams.vh"

    // ------------------------------------------------------------------
    // Case data of the top testbench's BIST case

    logic [31:0] case_cfg [0:CFG_WORDS-1];
    logic [15:0] case_smp [0:SMP_WORDS-1];
    int burst_count;
    int unsigned noise_seed;
    int noise_gain;

    function automatic logic [31:0] burst_word(input int burst, input int field);
        return case_cfg[LIST_BASE + BURST_WORDS * burst + field];
    endfunction

    function automatic int signed noise_value(input logic [15:0] bits);
        return int'(bits[3:0]) + int'(bits[7:4]) + int'(bits[11:8]) + int'(bits[15:12]) - 30;
    endfunction

    function automatic logic [15:0] noise_sample(input int carrier, input int index);
        logic [31:0] x;
        int signed i_value;
        int signed q_value;
        x = noise_seed ^ (32'(carrier) * 32'h9E37_79B1) ^ (32'(index) * 32'h85EB_CA77);
        x = x ^ (x >> 16);
        x = x * 32'h7FEB_352D;
        x = x ^ (x >> 15);
        x = x * 32'h846C_A68B;
        x = x ^ (x >> 16);
        i_value = noise_value(x[15:0]) * noise_gain;
        q_value = noise_value(x[31:16]) * noise_gain;
        if (i_value > 127) i_value = 127;
        if (i_value < -127) i_value = -127;
        if (q_value > 127) q_value = 127;
        if (q_value < -127) q_value = -127;
        return {q_value[7:0], i_value[7:0]};
    endfunction

    int epoch = 0;

    // Locals sit at the top: Icarus crashes on a block with its own
    // variables inside an automatic function
    function automatic logic [15:0] sample_for(input int carrier, input int index);
        int start;
        int length;
        for (int b = 0; b < burst_count; b++) begin
            if (int'(burst_word(b, BR_CARRIER)) == carrier && int'(burst_word(b, BR_FLAGS) >> 4) == epoch) begin
                start = int'(burst_word(b, BR_START));
                length = int'(burst_word(b, BR_LENGTH));
                if (index >= start && index < start + length) begin
                    return case_smp[int'(burst_word(b, BR_OFFSET)) + index - start];
                end
            end
        end
        return noise_sample(carrier, index);
    endfunction

    // ------------------------------------------------------------------
    // Sample source: one sample every 16 clk cycles, the full input rate,
    // all on the carrier that the run names. A slot that finds the last
    // sample still waiting keeps it, which only the BIST may cause.

    int source_carrier = -1;
    int sample_count [64];
    longint unsigned samples_accepted = 0;
    bit hold_allowed = 1'b0;
    bit epoch_pending = 1'b0;
    int slot_due = 0;

    always @(posedge clk) begin
        if (rst_n) begin
            if (s_axis_tvalid && s_axis_tready === 1'b1) begin
                int carrier;
                carrier = int'(s_axis_tdata[21:16]);
                if (epoch_pending) begin
                    epoch_pending = 1'b0;
                    for (int c = 0; c < 64; c++) sample_count[c] = 0;
                end
                sample_count[carrier]++;
                samples_accepted++;
                s_axis_tvalid <= 1'b0;
            end else if (s_axis_tvalid && s_axis_tready !== 1'b0) begin
                fail($sformatf("s_axis_tready is %b", s_axis_tready));
            end
            if (source_carrier >= 0) begin
                if (slot_due <= 0) begin
                    if (s_axis_tvalid && s_axis_tready !== 1'b1) begin
                        if (!hold_allowed) fail("s_axis_tready low past a sample slot outside the BIST run");
                    end else begin
                        s_axis_tdata <= {10'd0, 6'(source_carrier), sample_for(source_carrier, sample_count[source_carrier])};
                        s_axis_tvalid <= 1'b1;
                    end
                    slot_due = SLOT_CYCLES;
                end
                slot_due--;
            end
        end
    end

    // ------------------------------------------------------------------
    // APB master

    task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata);
        int waited;
        @(posedge apb_pclk);
        apb_psel <= 1'b1;
        apb_penable <= 1'b0;
        apb_pwrite <= write;
        apb_paddr <= address;
        apb_pwdata <= wdata;
        @(posedge apb_pclk);
        apb_penable <= 1'b1;
        waited = 0;
        do begin
            @(posedge apb_pclk);
            waited++;
        end while (apb_pready !== 1'b1 && waited < 4000);
        if (apb_pready !== 1'b1) fail($sformatf("APB access to %03h never completed", address));
        if (apb_pslverr !== 1'b0) fail($sformatf("APB access to %03h returned pslverr %b", address, apb_pslverr));
        rdata = apb_prdata;
        apb_psel <= 1'b0;
        apb_penable <= 1'b0;
        apb_pwrite <= 1'b0;
    endtask

    task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata);
        logic [31:0] rdata;
        apb_access(1'b1, address, wdata, rdata);
    endtask

    task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata);
        apb_access(1'b0, address, 32'd0, rdata);
    endtask

    task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
        logic [31:0] value;
        apb_read(address, value);
        if (value !== expected) fail($sformatf("%s reads %08h, expected %08h", what, value, expected));
    endtask

    // ------------------------------------------------------------------
    // JTAG master: TMS and TDI change at the falling edge of jtag_tck, and
    // TDO is taken just before the rising edge

    task automatic tck_step(input logic tms, input logic tdi, output logic tdo);
        @(negedge jtag_tck);
        jtag_tms = tms;
        jtag_tdi = tdi;
        #(TCK_HALF - 1.0);
        tdo = jtag_tdo;
        @(posedge jtag_tck);
    endtask

    task automatic tap_reset();
        logic tdo;
        repeat (6) tck_step(1'b1, 1'b0, tdo);
        tck_step(1'b0, 1'b0, tdo);
    endtask

    // From Run-Test/Idle through one shift and back
    task automatic tap_shift(input bit instruction, input logic [63:0] din, input int length,
                             output logic [63:0] dout);
        logic tdo;
        dout = '0;
        tck_step(1'b1, 1'b0, tdo);
        if (instruction) tck_step(1'b1, 1'b0, tdo);
        tck_step(1'b0, 1'b0, tdo);
        tck_step(1'b0, 1'b0, tdo);
        for (int i = 0; i < length; i++) begin
            tck_step(i == length - 1, din[i], tdo);
            dout[i] = tdo;
        end
        tck_step(1'b1, 1'b0, tdo);
        tck_step(1'b0, 1'b0, tdo);
    endtask

    task automatic tap_instruction(input logic [3:0] code);
        logic [63:0] dout;
        tap_shift(1'b1, 64'(code), 4, dout);
        if (dout[3:0] !== 4'b0001) fail($sformatf("Capture-IR shifted out %04b", dout[3:0]));
    endtask

    task automatic tap_status(output logic [20:0] status);
        logic [63:0] dout;
        tap_instruction(IR_MBIST_STATUS);
        tap_shift(1'b0, 64'd0, 21, dout);
        status = dout[20:0];
    endtask

    // MBIST_RUN is shifted in and the TAP waits in Pause-IR, so that the
    // start is three steps away
    task automatic tap_arm();
        logic tdo;
        tck_step(1'b1, 1'b0, tdo);
        tck_step(1'b1, 1'b0, tdo);
        tck_step(1'b0, 1'b0, tdo);
        tck_step(1'b0, 1'b0, tdo);
        for (int i = 0; i < 4; i++) tck_step(i == 3, IR_MBIST_RUN[i], tdo);
        tck_step(1'b0, 1'b0, tdo);
    endtask

    task automatic tap_start_from_pause();
        logic tdo;
        tck_step(1'b1, 1'b0, tdo);
        tck_step(1'b1, 1'b0, tdo);
        tck_step(1'b0, 1'b0, tdo);
    endtask

    // ------------------------------------------------------------------
    // Decoder pool

    function automatic logic [3:0] pool_clock_enables();
        return {dut.u_dec3.clk_en, dut.u_dec2.clk_en, dut.u_dec1.clk_en, dut.u_dec0.clk_en};
    endfunction

    // ------------------------------------------------------------------
    // Run

    real limit_ns = 1.5e6;

    initial begin
        forever begin
            #10000;
            if ($realtime > limit_ns) begin
                fail($sformatf("time limit of %0.0f ns reached", limit_ns));
                finish_run();
            end
        end
    end

    task automatic finish_run();
        for (int s = 0; s < SRAMS; s++) begin
            int writes;
            int reads;
            int good_words;
            writes = 0;
            reads = 0;
            good_words = 0;
            for (int w = 0; w < WORDS; w++) begin
                writes += bist_writes[s][w];
                reads += bist_reads[s][w];
                if (w < sram_depth[s] && bist_writes[s][w] == 5 && bist_reads[s][w] == 5) good_words++;
            end
            $display("MBIST sram %0d %s flag %0d depth %0d writes %0d reads %0d words %0d",
                     s, sram_name[s], sram_flag[s], sram_depth[s], writes, reads, good_words);
        end
        $display("MBIST cycles %0d errors %0d", cycles, errors);
        $finish;
    endtask

    logic [17:0] expected_fail = 18'd0;
    int pilot_carrier;
    int pilot_count;
    int restart_carrier;
    int restart_samples;
    int restart_detection;

    task automatic load_case();
        int flag;
        logic [31:0] flags;
        for (int i = 0; i < CFG_WORDS; i++) case_cfg[i] = 32'd0;
        $readmemh("tests/cases/henan_rx/mbist_cfg.hex", case_cfg);
        $readmemh("tests/cases/henan_rx/mbist_smp.hex", case_smp);
        if (case_cfg[0] !== CASE_MAGIC) begin
            fail("tests/cases/henan_rx/mbist_cfg.hex not read");
            finish_run();
        end
        burst_count = int'(case_cfg[CFG_BURSTS]);
        noise_seed = case_cfg[CFG_NOISE_SEED];
        noise_gain = int'(case_cfg[CFG_NOISE_GAIN]);

        // The pilot whose job the BIST start meets, and the one that the
        // restarted search must find
        pilot_carrier = -1;
        for (int b = 0; b < burst_count; b++) begin
            flags = burst_word(b, BR_FLAGS);
            if (flags[FLAG_HOLD_BIT]) begin
                pilot_carrier = int'(burst_word(b, BR_CARRIER));
                pilot_count = int'(burst_word(b, BR_INFO));
            end
        end
        restart_samples = int'(case_cfg[CFG_SAMPLES]);
        if (pilot_carrier < 0 || case_cfg[CFG_DETECTIONS] != 32'd1) begin
            fail("the BIST case has no held pilot or not exactly one detection after the run");
            finish_run();
        end
        restart_carrier = int'(case_cfg[int'(case_cfg[CFG_DETECTION_BASE])][29:24]);
        restart_detection = int'(case_cfg[int'(case_cfg[CFG_DETECTION_BASE])][19:0]);

        if ($value$plusargs("expect_fail=%d", flag)) expected_fail[flag] = 1'b1;
    endtask

    initial begin
        logic [31:0] value;
        logic [20:0] status;
        logic [20:0] expected_status;
        longint unsigned accepted_at_start;
        realtime started;
        int polls;

        for (int c = 0; c < 64; c++) sample_count[c] = 0;
        load_case();
        $display("MBIST run expect_fail %05h, pilot on carrier %0d held at count %0d, restart on carrier %0d",
                 expected_fail, pilot_carrier, pilot_count, restart_carrier);

        // Resets together, then the registers of the case
        #200.0;
        @(posedge clk);
        rst_n <= 1'b1;
        @(posedge apb_pclk);
        apb_presetn <= 1'b1;
        @(posedge jtag_tck);
        jtag_trst_n <= 1'b1;
        repeat (8) @(posedge clk);
        apb_expect(REG_ID, ID_VALUE, "ID");
        apb_write(REG_MASK_LO, case_cfg[CFG_MASK_LOW]);
        apb_write(REG_MASK_HI, case_cfg[CFG_MASK_HIGH]);
        apb_write(REG_THRESHOLD, case_cfg[CFG_THRESHOLD]);
        apb_write(REG_DECODER, {27'd0, case_cfg[CFG_MAX_ITER][4:0]});

        begin : tap_setup
            logic [63:0] dout;
            tap_reset();
            tap_instruction(IR_IDCODE);
            tap_shift(1'b0, 64'hFFFF_FFFF, 32, dout);
            if (dout[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE %08h", dout[31:0]));
        end
        tap_status(status);
        if (status !== 21'd0) fail($sformatf("TAP BIST status %06h before any run", status));
        tap_arm();

        // Samples on the held pilot's carrier until its job is queued
        @(posedge clk);
        source_carrier = pilot_carrier;
        while (sample_count[pilot_carrier] < pilot_count) @(posedge clk);

        // The pool must be idle: every root clock gate closed
        if (pool_clock_enables() !== 4'b0000) fail($sformatf("decoder clk_en %04b before the BIST start", pool_clock_enables()));

        hold_allowed = 1'b1;
        counting = 1'b1;
        tap_start_from_pause();
        started = $realtime;
        while (s_axis_tready !== 1'b0 && $realtime - started < 2000.0) @(posedge clk);
        if (s_axis_tready !== 1'b0) fail("s_axis_tready still high 2 us after the BIST start");
        accepted_at_start = samples_accepted;
        epoch++;
        epoch_pending = 1'b1;
        source_carrier = restart_carrier;

        tap_status(status);
        if (status !== STATUS_RUNNING) fail($sformatf("TAP BIST status %06h during the run", status));
        if (pool_clock_enables() !== 4'b1111) fail($sformatf("decoder clk_en %04b during the run", pool_clock_enables()));
        apb_read(REG_BIST_STATUS, value);
        if (value[20:0] !== STATUS_RUNNING) fail($sformatf("BIST_STATUS %06h during the run", value[20:0]));

        // A poll that finds the run still going proves that no sample taken
        // before the poll began was taken after the start
        polls = 0;
        do begin
            longint unsigned taken;
            repeat (1000) @(posedge clk);
            taken = samples_accepted;
            tap_status(status);
            if (status[20] === 1'b1 && taken != accepted_at_start) begin
                fail($sformatf("%0d samples taken while the BIST ran", taken - accepted_at_start));
                accepted_at_start = taken;
            end
            polls++;
        end while (status[0] !== 1'b1 && polls < 40);
        counting = 1'b0;
        hold_allowed = 1'b0;

        expected_status = {1'b0, expected_fail, expected_fail == 18'd0, 1'b1};
        apb_read(REG_BIST_STATUS, value);
        $display("MBIST status tap %06h apb %06h expected %06h", status, value[20:0], expected_status);
        if (status !== expected_status) fail($sformatf("TAP BIST status %06h, expected %06h", status, expected_status));
        if (value[20:0] !== expected_status) fail($sformatf("BIST_STATUS %06h, expected %06h", value[20:0], expected_status));

        // The search starts afresh: the pilot after the run is found by the
        // job at its count, and nothing of the job that the start cut off
        while (sample_count[restart_carrier] < restart_detection || epoch_pending) @(posedge clk);
        apb_expect(REG_DETECTIONS, 32'd0, "DETECTIONS as the pilot's job is queued");
        while (sample_count[restart_carrier] < restart_samples) @(posedge clk);
        repeat (1500) @(posedge clk);
        apb_expect(REG_DETECTIONS, 32'd1, "DETECTIONS after the restart");
        apb_expect(REG_JOBS_DROPPED, 32'd0, "JOBS_DROPPED");
        apb_expect(REG_BURSTS_LOST, 32'd0, "BURSTS_LOST");
        apb_expect(REG_IRQ_STATUS, 32'h10, "IRQ_STATUS");
        $display("MBIST restart carrier %0d count %0d, samples before the run %0d, after %0d",
                 restart_carrier, sample_count[restart_carrier], accepted_at_start, samples_accepted - accepted_at_start);
        finish_run();
    end

endmodule
