// Memory BIST controller. A start from the TAP raises flush and every
// decoder's clock enable, then BIST_EN, and runs March C- at clk speed over
// 1,024 addresses on all 18 SRAMs at once: the two sample ring SRAMs directly
// (addresses 0 to 511) and the decoders' collars through the bist_* broadcast.
// The ring read data is compared here, the decoders compare in their collars,
// and the 18 fail flags are kept for the TAP and the APB status register.
module mbist_ctrl (
    input  logic         clk,
    input  logic         rst_n,

    // start handshake with the TAP
    input  logic         start_request,
    output logic         start_acknowledge,
    output logic         start_armed,

    output logic         flush,
    output logic         bist_run,

    // sample ring SRAMs
    output logic         ring_bist_en,
    output logic         ring_bist_men,
    output logic         ring_bist_wen,
    output logic         ring_bist_ren,
    output logic [8:0]   ring_bist_addr,
    output logic         ring_bist_din,
    input  logic [127:0] ring_bist_rdata,

    // decoder broadcast
    output logic         bist_en,
    output logic         bist_men,
    output logic         bist_wen,
    output logic         bist_ren,
    output logic [9:0]   bist_addr,
    output logic         bist_din,
    output logic         bist_clear,
    input  logic [15:0]  dec_bist_fail,

    // status
    output logic         status_done,
    output logic         status_running,
    output logic [17:0]  status_fail,
    output logic [20:0]  bist_status,
    output logic         evt_bist_done
);

    localparam logic [2:0] RUN_IDLE = 3'd0;
    localparam logic [2:0] RUN_PREPARE = 3'd1;
    localparam logic [2:0] RUN_SETTLE = 3'd2;
    localparam logic [2:0] RUN_MARCH = 3'd3;
    localparam logic [2:0] RUN_DRAIN = 3'd4;
    localparam logic [2:0] RUN_CLOSE = 3'd5;

    // Margins around BIST_EN edges, in cycles. PREPARE covers clk_en and
    // flush before the rise, SETTLE and DRAIN keep every enable low next to
    // the edges and let the decoders' compare pipelines finish, CLOSE keeps
    // flush up after the fall.
    localparam logic [4:0] PREPARE_CYCLES = 5'd3;
    localparam logic [4:0] SETTLE_CYCLES = 5'd3;
    localparam logic [4:0] DRAIN_CYCLES = 5'd15;
    localparam logic [4:0] CLOSE_CYCLES = 5'd3;

    localparam logic [2:0] LAST_ELEMENT = 3'd5;

    logic        request_sync;
    logic        armed_q;
    logic        acknowledge_q;
    logic        start;

    logic [2:0]  run_state_q;
    logic [4:0]  wait_q;
    logic        flush_q;
    logic        done_q;
    logic [17:0] fail_q;

    // March position: element 0 to 5, operation 0 or 1, address
    logic [2:0]  element_q;
    logic        operation_q;
    logic [9:0]  address_q;

    logic        two_operations;
    logic        descending;
    logic        op_read;
    logic        op_value;
    logic        op_last;
    logic        address_end;
    logic        element_descending;

    // Broadcast and ring pin registers
    logic        bist_en_q;
    logic        bist_men_q;
    logic        bist_wen_q;
    logic        bist_ren_q;
    logic [9:0]  bist_addr_q;
    logic        bist_din_q;
    logic        bist_clear_q;
    logic        ring_en_q;
    logic        ring_men_q;
    logic        ring_wen_q;
    logic        ring_ren_q;
    logic [8:0]  ring_addr_q;
    logic        ring_din_q;

    // Ring compare pipeline
    logic          ring_read_d1;
    logic          ring_read_d2;
    logic          ring_expect_d1;
    logic          ring_expect_d2;
    logic [127:0]  ring_data_q;
    logic [1:0]    ring_fail_q;
    logic [1:0]    ring_mismatch;

    // Start handshake: same scheme as the APB crossing
    sync_bit #(.RESET_VALUE(1'b1)) u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (start_request),
        .q     (request_sync)
    );

    assign start = request_sync & armed_q & ~acknowledge_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            armed_q <= 1'b0;
            acknowledge_q <= 1'b0;
        end else if (~request_sync) begin
            armed_q <= 1'b1;
            acknowledge_q <= 1'b0;
        end else if (start) begin
            acknowledge_q <= 1'b1;
        end
    end

    assign start_acknowledge = acknowledge_q;
    assign start_armed = armed_q;

    // March C-: up w0, up (r0 w1), up (r1 w0), down (r0 w1), down (r1 w0), up r0
    assign two_operations = (element_q != 3'd0) & (element_q != LAST_ELEMENT);
    assign descending = (element_q == 3'd3) | (element_q == 3'd4);
    assign op_read = (element_q != 3'd0) & ~operation_q;
    assign op_value = (element_q == 3'd2) | (element_q == 3'd4) ? ~operation_q : (element_q != 3'd0) & (element_q != LAST_ELEMENT) & operation_q;
    assign op_last = ~two_operations | operation_q;
    assign address_end = descending ? (address_q == 10'd0) : (address_q == 10'd1023);
    assign element_descending = (element_q == 3'd2) | (element_q == 3'd3);

    // Sequencer
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_state_q <= RUN_IDLE;
            wait_q <= 5'd0;
            flush_q <= 1'b0;
            done_q <= 1'b0;
            element_q <= 3'd0;
            operation_q <= 1'b0;
            address_q <= 10'd0;
        end else begin
            case (run_state_q)
                RUN_IDLE: begin
                    if (start) begin
                        flush_q <= 1'b1;
                        done_q <= 1'b0;
                        wait_q <= PREPARE_CYCLES;
                        run_state_q <= RUN_PREPARE;
                    end
                end
                RUN_PREPARE: begin
                    if (wait_q == 5'd0) begin
                        wait_q <= SETTLE_CYCLES;
                        run_state_q <= RUN_SETTLE;
                    end else begin
                        wait_q <= wait_q - 5'd1;
                    end
                end
                RUN_SETTLE: begin
                    if (wait_q == 5'd0) begin
                        element_q <= 3'd0;
                        operation_q <= 1'b0;
                        address_q <= 10'd0;
                        run_state_q <= RUN_MARCH;
                    end else begin
                        wait_q <= wait_q - 5'd1;
                    end
                end
                RUN_MARCH: begin
                    if (~op_last) begin
                        operation_q <= 1'b1;
                    end else begin
                        operation_q <= 1'b0;
                        if (~address_end) begin
                            address_q <= descending ? address_q - 10'd1 : address_q + 10'd1;
                        end else if (element_q == LAST_ELEMENT) begin
                            wait_q <= DRAIN_CYCLES;
                            run_state_q <= RUN_DRAIN;
                        end else begin
                            element_q <= element_q + 3'd1;
                            address_q <= element_descending ? 10'd1023 : 10'd0;
                        end
                    end
                end
                RUN_DRAIN: begin
                    if (wait_q == 5'd0) begin
                        wait_q <= CLOSE_CYCLES;
                        run_state_q <= RUN_CLOSE;
                    end else begin
                        wait_q <= wait_q - 5'd1;
                    end
                end
                RUN_CLOSE: begin
                    if (wait_q == 5'd0) begin
                        flush_q <= 1'b0;
                        done_q <= 1'b1;
                        run_state_q <= RUN_IDLE;
                    end else begin
                        wait_q <= wait_q - 5'd1;
                    end
                end
                default: begin
                    run_state_q <= RUN_IDLE;
                end
            endcase
        end
    end

    assign flush = flush_q;
    assign bist_run = flush_q;
    assign evt_bist_done = (run_state_q == RUN_CLOSE) & (wait_q == 5'd0);

    // Pin registers. BIST_EN is high from SETTLE to the end of DRAIN, and
    // the enables only in MARCH.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_en_q <= 1'b0;
            bist_men_q <= 1'b0;
            bist_wen_q <= 1'b0;
            bist_ren_q <= 1'b0;
            bist_addr_q <= 10'd0;
            bist_din_q <= 1'b0;
            bist_clear_q <= 1'b0;
            ring_men_q <= 1'b0;
            ring_wen_q <= 1'b0;
            ring_ren_q <= 1'b0;
            ring_addr_q <= 9'd0;
            ring_din_q <= 1'b0;
        end else begin
            bist_en_q <= (run_state_q == RUN_SETTLE) | (run_state_q == RUN_MARCH) | (run_state_q == RUN_DRAIN);
            bist_men_q <= (run_state_q == RUN_MARCH);
            bist_wen_q <= (run_state_q == RUN_MARCH) & ~op_read;
            bist_ren_q <= (run_state_q == RUN_MARCH) & op_read;
            bist_addr_q <= address_q;
            bist_din_q <= op_value;
            bist_clear_q <= (run_state_q == RUN_SETTLE) & (wait_q == SETTLE_CYCLES);
            ring_men_q <= (run_state_q == RUN_MARCH) & ~address_q[9];
            ring_wen_q <= (run_state_q == RUN_MARCH) & ~address_q[9] & ~op_read;
            ring_ren_q <= (run_state_q == RUN_MARCH) & ~address_q[9] & op_read;
            ring_addr_q <= address_q[8:0];
            ring_din_q <= op_value;
        end
    end

    // rst_n clears the ring's enables at once, so its BIST_EN must fall one
    // edge later to keep the macro's access rule, as in the decoders' collars
    always_ff @(posedge clk) begin
        ring_en_q <= (run_state_q == RUN_SETTLE) | (run_state_q == RUN_MARCH) | (run_state_q == RUN_DRAIN);
    end

    assign bist_en = bist_en_q;
    assign bist_men = bist_men_q;
    assign bist_wen = bist_wen_q;
    assign bist_ren = bist_ren_q;
    assign bist_addr = bist_addr_q;
    assign bist_din = bist_din_q;
    assign bist_clear = bist_clear_q;
    assign ring_bist_en = ring_en_q;
    assign ring_bist_men = ring_men_q;
    assign ring_bist_wen = ring_wen_q;
    assign ring_bist_ren = ring_ren_q;
    assign ring_bist_addr = ring_addr_q;
    assign ring_bist_din = ring_din_q;

    // Ring compare. The SRAM takes the read on the edge after the pin
    // registers, and its output is captured on the next edge before any
    // logic, since the access takes most of the cycle.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_read_d1 <= 1'b0;
            ring_read_d2 <= 1'b0;
            ring_expect_d1 <= 1'b0;
            ring_expect_d2 <= 1'b0;
        end else begin
            ring_read_d1 <= ring_ren_q;
            ring_read_d2 <= ring_read_d1;
            ring_expect_d1 <= ring_din_q;
            ring_expect_d2 <= ring_expect_d1;
        end
    end

    always_ff @(posedge clk) begin
        if (ring_read_d1) begin
            ring_data_q <= ring_bist_rdata;
        end
    end

    assign ring_mismatch[0] = ring_expect_d2 ? ~(&ring_data_q[63:0]) : (|ring_data_q[63:0]);
    assign ring_mismatch[1] = ring_expect_d2 ? ~(&ring_data_q[127:64]) : (|ring_data_q[127:64]);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_fail_q <= 2'd0;
        end else if (bist_clear_q) begin
            ring_fail_q <= 2'd0;
        end else if (ring_read_d2) begin
            ring_fail_q <= ring_fail_q | ring_mismatch;
        end
    end

    // Result flags, taken at the end of DRAIN. They have no reset and change
    // only while done is low, so the TAP can take them under done alone.
    always_ff @(posedge clk) begin
        if ((run_state_q == RUN_DRAIN) & (wait_q == 5'd0)) begin
            fail_q <= {dec_bist_fail, ring_fail_q};
        end
    end

    assign status_done = done_q;
    assign status_running = flush_q;
    assign status_fail = fail_q;
    assign bist_status = {flush_q, fail_q & {18{done_q}}, done_q & (fail_q == 18'd0), done_q};

endmodule
