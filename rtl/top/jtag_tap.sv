// IEEE 1149.1 TAP with IDCODE, BYPASS and two memory BIST instructions.
// MBIST_RUN raises a start request towards the clk domain when the TAP enters
// Run-Test/Idle from an update state, and MBIST_STATUS captures the BIST
// status. The state machine and the instruction register take TRST* straight
// from the pin, as the standard has it, and the rest takes it through the
// reset synchronizer. Every flop works on the rising edge of jtag_tck but
// the TDO flop, which takes the falling edge.
module jtag_tap (
    input  logic        tck,
    input  logic        trst_n,
    input  logic        trst_sync_n,
    input  logic        tms,
    input  logic        tdi,
    output logic        tdo,

    output logic        start_request,
    input  logic        start_acknowledge,
    input  logic        start_armed,
    input  logic        status_done,
    input  logic        status_running,
    input  logic [17:0] status_fail
);

    localparam logic [3:0] TEST_LOGIC_RESET = 4'h0;
    localparam logic [3:0] RUN_TEST_IDLE = 4'h1;
    localparam logic [3:0] SELECT_DR = 4'h2;
    localparam logic [3:0] CAPTURE_DR = 4'h3;
    localparam logic [3:0] SHIFT_DR = 4'h4;
    localparam logic [3:0] EXIT1_DR = 4'h5;
    localparam logic [3:0] PAUSE_DR = 4'h6;
    localparam logic [3:0] EXIT2_DR = 4'h7;
    localparam logic [3:0] UPDATE_DR = 4'h8;
    localparam logic [3:0] SELECT_IR = 4'h9;
    localparam logic [3:0] CAPTURE_IR = 4'hA;
    localparam logic [3:0] SHIFT_IR = 4'hB;
    localparam logic [3:0] EXIT1_IR = 4'hC;
    localparam logic [3:0] PAUSE_IR = 4'hD;
    localparam logic [3:0] EXIT2_IR = 4'hE;
    localparam logic [3:0] UPDATE_IR = 4'hF;

    localparam logic [3:0] INSTRUCTION_IDCODE = 4'b0001;
    localparam logic [3:0] INSTRUCTION_MBIST_RUN = 4'b1000;
    localparam logic [3:0] INSTRUCTION_MBIST_STATUS = 4'b1001;

    localparam logic [31:0] IDCODE_VALUE = 32'h1485_2001;

    logic [3:0]  state_q;
    logic [3:0]  state_next;
    logic [3:0]  ir_shift_q;
    logic [3:0]  ir_q;
    logic [31:0] dr_shift_q;
    logic        bypass_q;
    logic        request_q;
    logic        tdo_next;
    logic        tdo_q;

    logic        acknowledge_sync;
    logic        armed_sync;
    logic        done_sync;
    logic        running_sync;

    logic        select_idcode;
    logic        select_status;
    logic        run_entry;
    logic [20:0] status_word;

    // Crossings from the clk domain
    sync_bit #(.RESET_VALUE(1'b1)) u_acknowledge_sync (
        .clk   (tck),
        .rst_n (trst_sync_n),
        .d     (start_acknowledge),
        .q     (acknowledge_sync)
    );

    sync_bit #(.RESET_VALUE(1'b0)) u_armed_sync (
        .clk   (tck),
        .rst_n (trst_sync_n),
        .d     (start_armed),
        .q     (armed_sync)
    );

    sync_bit #(.RESET_VALUE(1'b0)) u_done_sync (
        .clk   (tck),
        .rst_n (trst_sync_n),
        .d     (status_done),
        .q     (done_sync)
    );

    sync_bit #(.RESET_VALUE(1'b0)) u_running_sync (
        .clk   (tck),
        .rst_n (trst_sync_n),
        .d     (status_running),
        .q     (running_sync)
    );

    // State machine
    always_comb begin
        case (state_q)
            TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
            CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
            SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
            EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
            PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
            EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
            UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
            SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
            EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
            PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
            EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
            default:          state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
        endcase
    end

    // TRST* is released while TMS is high, so the state machine stays in
    // Test-Logic-Reset at whatever edge the release lands, and it answers
    // from the first rising edge of TCK after the release.
    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            state_q <= TEST_LOGIC_RESET;
        end else begin
            state_q <= state_next;
        end
    end

    // Instruction register
    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            ir_shift_q <= 4'd0;
            ir_q <= INSTRUCTION_IDCODE;
        end else begin
            if (state_q == CAPTURE_IR) begin
                ir_shift_q <= 4'b0001;
            end else if (state_q == SHIFT_IR) begin
                ir_shift_q <= {tdi, ir_shift_q[3:1]};
            end
            if (state_q == TEST_LOGIC_RESET) begin
                ir_q <= INSTRUCTION_IDCODE;
            end else if (state_q == UPDATE_IR) begin
                ir_q <= ir_shift_q;
            end
        end
    end

    assign select_idcode = (ir_q == INSTRUCTION_IDCODE);
    assign select_status = (ir_q == INSTRUCTION_MBIST_STATUS);

    // Data registers. The fail flags are taken only under the synchronized
    // done, since they change only while done is low.
    assign status_word = {running_sync, status_fail & {18{done_sync}}, done_sync & (status_fail == 18'd0), done_sync};

    always_ff @(posedge tck or negedge trst_sync_n) begin
        if (!trst_sync_n) begin
            dr_shift_q <= 32'd0;
            bypass_q <= 1'b0;
        end else begin
            if (state_q == CAPTURE_DR) begin
                if (select_idcode) begin
                    dr_shift_q <= IDCODE_VALUE;
                end else if (select_status) begin
                    dr_shift_q <= {11'd0, status_word};
                end
                bypass_q <= 1'b0;
            end else if (state_q == SHIFT_DR) begin
                if (select_idcode) begin
                    dr_shift_q <= {tdi, dr_shift_q[31:1]};
                end else if (select_status) begin
                    dr_shift_q <= {11'd0, tdi, dr_shift_q[20:1]};
                end
                bypass_q <= tdi;
            end
        end
    end

    // TDO
    always_comb begin
        if (state_q == SHIFT_IR) begin
            tdo_next = ir_shift_q[0];
        end else if (state_q == SHIFT_DR) begin
            tdo_next = (select_idcode | select_status) ? dr_shift_q[0] : bypass_q;
        end else begin
            tdo_next = 1'b0;
        end
    end

    // TDO changes on the falling edge of TCK, as IEEE 1149.1 has it, so a
    // controller samples it at the next rising edge with half a period of
    // hold. In scan the flop goes at the end of a chain, where its opposite
    // edge needs no lockup latch.
    always_ff @(negedge tck or negedge trst_sync_n) begin
        if (!trst_sync_n) begin
            tdo_q <= 1'b0;
        end else begin
            tdo_q <= tdo_next;
        end
    end

    assign tdo = tdo_q;

    // BIST start request. It is withdrawn once acknowledged, or when the clk
    // side is in reset, which cancels the start.
    assign run_entry = ((state_q == UPDATE_IR) & ~tms & (ir_shift_q == INSTRUCTION_MBIST_RUN)) | ((state_q == UPDATE_DR) & ~tms & (ir_q == INSTRUCTION_MBIST_RUN));

    always_ff @(posedge tck or negedge trst_sync_n) begin
        if (!trst_sync_n) begin
            request_q <= 1'b0;
        end else if (request_q) begin
            if (acknowledge_sync | ~armed_sync) begin
                request_q <= 1'b0;
            end
        end else if (run_entry & ~acknowledge_sync & armed_sync) begin
            request_q <= 1'b1;
        end
    end

    assign start_request = request_q;

endmodule
