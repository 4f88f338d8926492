// Decoded burst output: packs the dispatcher's 32-bit beats into one header
// and 18 data words on m_axis. The last data word is held back until the
// decoder's status word has arrived, so that tuser can carry the CRC and
// parity verdict. A packet that the BIST flush cuts short is completed with
// zero words and ends with tuser set.
module tx_output (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        flush,

    input  logic        beat_valid,
    output logic        beat_ready,
    input  logic [31:0] beat_data,

    output logic [63:0] m_axis_tdata,
    output logic        m_axis_tvalid,
    input  logic        m_axis_tready,
    output logic        m_axis_tlast,
    output logic        m_axis_tuser,

    output logic        evt_delivered_good,
    output logic        evt_delivered_failed,
    output logic        evt_crc_error
);

    // Beats of one codeword: 0 and 1 header, 2 to 37 info words, 38 status
    localparam logic [5:0] BEAT_HEADER_HIGH = 6'd1;
    localparam logic [5:0] BEAT_LAST_INFO = 6'd37;
    localparam logic [5:0] BEAT_STATUS = 6'd38;
    localparam logic [4:0] WORDS_BEFORE_LAST = 5'd18;

    logic [5:0]  beat_count_q;
    logic [31:0] low_q;
    logic [63:0] tdata_q;
    logic        tvalid_q;
    logic        tlast_q;
    logic        tuser_q;
    logic        pending_q;
    logic        crc_bad_q;
    logic        in_packet_q;
    logic        aborting_q;
    logic [4:0]  word_count_q;
    logic [15:0] sequence_q;
    logic        ready_q;
    logic        good_q;
    logic        failed_q;
    logic        crc_error_q;

    logic [5:0]  beat_count_next;
    logic [63:0] tdata_next;
    logic        tvalid_next;
    logic        tlast_next;
    logic        tuser_next;
    logic        pending_next;
    logic        crc_bad_next;
    logic        in_packet_next;
    logic        aborting_next;
    logic [4:0]  word_count_next;
    logic [15:0] sequence_next;
    logic        ready_next;

    logic        accept;
    logic        delivered;
    logic        crc_ok;

    assign accept = beat_valid & ready_q & ~flush;
    assign delivered = tvalid_q & m_axis_tready;

    // CRC over info beats
    crc_check u_crc (
        .clk    (clk),
        .rst_n  (rst_n),
        .clear  (accept & (beat_count_q == 6'd0)),
        .update (accept & (beat_count_q >= 6'd2) & (beat_count_q <= BEAT_LAST_INFO)),
        .data   (beat_data),
        .crc_ok (crc_ok)
    );

    always_comb begin
        beat_count_next = beat_count_q;
        tdata_next = tdata_q;
        tvalid_next = tvalid_q & ~m_axis_tready;
        tlast_next = tlast_q;
        tuser_next = tuser_q;
        pending_next = pending_q;
        crc_bad_next = crc_bad_q;
        in_packet_next = in_packet_q;
        aborting_next = aborting_q;
        word_count_next = word_count_q;
        sequence_next = sequence_q;

        // Packet assembly
        if (accept) begin
            beat_count_next = beat_count_q + 6'd1;
            if (beat_count_q == BEAT_HEADER_HIGH) begin
                tdata_next = {sequence_q, 12'd0, beat_data[3:0], low_q};
                tvalid_next = 1'b1;
                tlast_next = 1'b0;
                tuser_next = 1'b0;
                in_packet_next = 1'b1;
                word_count_next = 5'd1;
                sequence_next = sequence_q + 16'd1;
            end else if (beat_count_q == BEAT_STATUS) begin
                beat_count_next = 6'd0;
                tvalid_next = 1'b1;
                tlast_next = 1'b1;
                tuser_next = ~(crc_ok & beat_data[5]);
                crc_bad_next = ~crc_ok;
                pending_next = 1'b0;
                in_packet_next = 1'b0;
            end else if (beat_count_q[0]) begin
                tdata_next = {beat_data, low_q};
                tlast_next = 1'b0;
                tuser_next = 1'b0;
                if (beat_count_q == BEAT_LAST_INFO) begin
                    pending_next = 1'b1;
                end else begin
                    tvalid_next = 1'b1;
                    word_count_next = word_count_q + 5'd1;
                end
            end
        end

        // BIST abort: the packet is padded with zero words to full length.
        // A word already presented stays until taken, as AXI4-Stream requires.
        if (flush & ~aborting_q) begin
            beat_count_next = 6'd0;
            pending_next = 1'b0;
            aborting_next = in_packet_q;
        end
        if (aborting_q & ~tvalid_q) begin
            tdata_next = 64'd0;
            tvalid_next = 1'b1;
            tlast_next = (word_count_q == WORDS_BEFORE_LAST);
            tuser_next = (word_count_q == WORDS_BEFORE_LAST);
            crc_bad_next = 1'b0;
            word_count_next = word_count_q + 5'd1;
            if (word_count_q == WORDS_BEFORE_LAST) begin
                aborting_next = 1'b0;
                in_packet_next = 1'b0;
            end
        end

        // Beat acceptance for the next cycle
        if (flush | aborting_next) begin
            ready_next = 1'b0;
        end else if (~beat_count_next[0] | (beat_count_next == BEAT_STATUS)) begin
            ready_next = 1'b1;
        end else begin
            ready_next = ~tvalid_next;
        end
    end

    // Low half of each word pair
    always_ff @(posedge clk) begin
        if (accept & ~beat_count_q[0]) begin
            low_q <= beat_data;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_count_q <= 6'd0;
            tdata_q <= 64'd0;
            tvalid_q <= 1'b0;
            tlast_q <= 1'b0;
            tuser_q <= 1'b0;
            pending_q <= 1'b0;
            crc_bad_q <= 1'b0;
            in_packet_q <= 1'b0;
            aborting_q <= 1'b0;
            word_count_q <= 5'd0;
            sequence_q <= 16'd0;
            ready_q <= 1'b0;
        end else begin
            beat_count_q <= beat_count_next;
            tdata_q <= tdata_next;
            tvalid_q <= tvalid_next;
            tlast_q <= tlast_next;
            tuser_q <= tuser_next;
            pending_q <= pending_next;
            crc_bad_q <= crc_bad_next;
            in_packet_q <= in_packet_next;
            aborting_q <= aborting_next;
            word_count_q <= word_count_next;
            sequence_q <= sequence_next;
            ready_q <= ready_next;
        end
    end

    assign beat_ready = ready_q;
    assign m_axis_tdata = tdata_q;
    assign m_axis_tvalid = tvalid_q;
    assign m_axis_tlast = tlast_q;
    assign m_axis_tuser = tuser_q;

    // Delivery events, registered so that m_axis_tready reaches only flops
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            good_q <= 1'b0;
            failed_q <= 1'b0;
            crc_error_q <= 1'b0;
        end else begin
            good_q <= delivered & tlast_q & ~tuser_q;
            failed_q <= delivered & tlast_q & tuser_q;
            crc_error_q <= delivered & tlast_q & crc_bad_q;
        end
    end

    assign evt_delivered_good = good_q;
    assign evt_delivered_failed = failed_q;
    assign evt_crc_error = crc_error_q;

endmodule
