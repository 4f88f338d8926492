// Decoder pool control. A slot that burst_demod opens claims a decoder with a
// free load buffer, and its LLR words are routed to that decoder. Decoded
// codewords are collected one at a time, round robin over the decoders, and
// sent to tx_output as 32-bit beats: two header beats, 36 info words and the
// status word. The dispatcher also launches each decoder's root clock gate
// enable, which stays high while the decoder has anything to do.
module dispatcher (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         flush,
    input  logic         bist_run,

    // burst_demod
    output logic         dec_available,
    input  logic         slot_open,
    input  logic [1:0]   slot_open_id,
    input  logic [31:0]  slot_meta,
    input  logic         llr_valid,
    output logic         llr_ready,
    input  logic [95:0]  llr_data,
    input  logic [1:0]   llr_slot,
    input  logic         llr_last,

    // decoders
    output logic [3:0]   dec_clk_en,
    output logic [3:0]   dec_llr_valid,
    input  logic [3:0]   dec_llr_ready,
    output logic [95:0]  dec_llr_data,
    input  logic [3:0]   dec_dout_valid,
    output logic [3:0]   dec_dout_ready,
    input  logic [127:0] dec_dout_data,
    input  logic [3:0]   dec_dout_last,
    input  logic [3:0]   dec_load_free,
    input  logic [3:0]   dec_busy,

    // tx_output
    output logic         beat_valid,
    input  logic         beat_ready,
    output logic [31:0]  beat_data
);

    // The decoder's load status lags an accepted last word by a few cycles
    localparam logic [2:0] GUARD_CYCLES = 3'd7;

    localparam logic [1:0] COLLECT_IDLE = 2'd0;
    localparam logic [1:0] COLLECT_HEADER = 2'd1;
    localparam logic [1:0] COLLECT_HEADER_HIGH = 2'd2;
    localparam logic [1:0] COLLECT_DATA = 2'd3;

    // Port registers of the decoder status
    logic [3:0]  load_free_q;
    logic [3:0]  busy_q;

    // Decoder table
    logic [3:0]  claimed_q;
    logic [2:0]  guard_q [4];
    logic [33:0] meta_q [4][2];
    logic [3:0]  meta_head_q;
    logic [1:0]  meta_count_q [4];
    logic [3:0]  gate_q;

    // Slot table
    logic [3:0]  slot_active_q;
    logic [1:0]  slot_decoder_q [4];

    // Claim
    logic        available_q;
    logic [1:0]  next_decoder_q;
    logic [3:0]  available;
    logic [3:0]  claim;
    logic [3:0]  remaining;
    logic        claim_any;
    logic [1:0]  claim_pick;
    logic [1:0]  free_pick;

    // LLR stage towards the decoders
    logic [95:0] llr_data_q;
    logic [3:0]  llr_valid_q;
    logic        llr_last_q;
    logic [1:0]  llr_slot_q;
    logic [1:0]  llr_decoder_q;
    logic        llr_ready_q;
    logic        llr_accept;
    logic        llr_fire;
    logic        llr_route;
    logic        llr_hold_next;

    // Collection
    logic [1:0]  collect_state_q;
    logic [1:0]  select_q;
    logic [1:0]  round_robin_q;
    logic [3:0]  dout_ready_q;
    logic        beat_valid_q;
    logic [31:0] beat_data_q;
    logic [3:0]  candidate;
    logic        candidate_any;
    logic [1:0]  candidate_pick;
    logic        beat_free;
    logic        take;
    logic        beat_valid_next;
    logic [1:0]  collect_state_next;
    logic [3:0]  pop;
    logic [33:0] head_meta;
    logic [31:0] dout_word;
    logic        dout_word_last;

    // Decoder availability
    always_comb begin
        for (int p = 0; p < 4; p++) begin
            available[p] = (load_free_q[p] | ~gate_q[p]) & ~claimed_q[p] & (guard_q[p] == 3'd0) & ~meta_count_q[p][1];
        end
    end

    assign claim_any = available_q & slot_open & ~flush;
    assign claim_pick = next_decoder_q;

    always_comb begin
        for (int p = 0; p < 4; p++) begin
            claim[p] = claim_any & (claim_pick == 2'(p));
        end
    end

    assign remaining = available & ~claim;

    always_comb begin
        free_pick = 2'd0;
        for (int p = 3; p >= 0; p--) begin
            if (remaining[p]) begin
                free_pick = 2'(p);
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            available_q <= 1'b0;
            next_decoder_q <= 2'd0;
        end else begin
            available_q <= ~flush & (remaining != 4'd0);
            next_decoder_q <= free_pick;
        end
    end

    assign dec_available = available_q;

    // Decoder status port registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_free_q <= 4'd0;
            busy_q <= 4'd0;
        end else begin
            load_free_q <= dec_load_free;
            busy_q <= dec_busy;
        end
    end

    // LLR words, one in flight at a time. A word for a slot that holds no
    // decoder is taken and dropped, so that the demodulator never stalls.
    assign llr_accept = llr_valid & llr_ready_q;
    assign llr_route = slot_active_q[llr_slot];
    assign llr_fire = ((llr_valid_q & dec_llr_ready & gate_q) != 4'd0);
    assign llr_hold_next = (llr_accept & llr_route) | ((llr_valid_q != 4'd0) & ~llr_fire);

    always_ff @(posedge clk) begin
        if (llr_accept) begin
            llr_data_q <= llr_data;
            llr_last_q <= llr_last;
            llr_slot_q <= llr_slot;
            llr_decoder_q <= slot_decoder_q[llr_slot];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            llr_valid_q <= 4'd0;
            llr_ready_q <= 1'b0;
        end else if (flush) begin
            llr_valid_q <= 4'd0;
            llr_ready_q <= 1'b0;
        end else begin
            llr_ready_q <= ~llr_hold_next;
            for (int p = 0; p < 4; p++) begin
                if (llr_accept) begin
                    llr_valid_q[p] <= llr_route & (slot_decoder_q[llr_slot] == 2'(p));
                end else if (llr_fire) begin
                    llr_valid_q[p] <= 1'b0;
                end
            end
        end
    end

    assign llr_ready = llr_ready_q;
    assign dec_llr_valid = llr_valid_q;
    assign dec_llr_data = llr_data_q;

    // Slot and decoder tables
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_active_q <= 4'd0;
            claimed_q <= 4'd0;
            for (int s = 0; s < 4; s++) begin
                slot_decoder_q[s] <= 2'd0;
            end
            for (int p = 0; p < 4; p++) begin
                guard_q[p] <= 3'd0;
            end
        end else if (flush) begin
            slot_active_q <= 4'd0;
            claimed_q <= 4'd0;
            for (int p = 0; p < 4; p++) begin
                guard_q[p] <= 3'd0;
            end
        end else begin
            if (claim_any) begin
                slot_active_q[slot_open_id] <= 1'b1;
                slot_decoder_q[slot_open_id] <= claim_pick;
            end
            if (llr_fire & llr_last_q) begin
                slot_active_q[llr_slot_q] <= 1'b0;
            end
            for (int p = 0; p < 4; p++) begin
                if (claim[p]) begin
                    claimed_q[p] <= 1'b1;
                end else if (llr_fire & llr_last_q & (llr_decoder_q == 2'(p))) begin
                    claimed_q[p] <= 1'b0;
                end
                if (llr_fire & llr_last_q & (llr_decoder_q == 2'(p))) begin
                    guard_q[p] <= GUARD_CYCLES;
                end else if (guard_q[p] != 3'd0) begin
                    guard_q[p] <= guard_q[p] - 3'd1;
                end
            end
        end
    end

    // Burst descriptors, two per decoder (one decoding or draining, one
    // loading). A descriptor is popped when its status word is taken, so a
    // codeword waiting on the output still counts against its decoder's two
    // buffers and a new codeword never loads behind a drain.
    always_ff @(posedge clk) begin
        for (int p = 0; p < 4; p++) begin
            if (claim[p]) begin
                meta_q[p][meta_head_q[p] ^ meta_count_q[p][0]] <= {slot_open_id, slot_meta};
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            meta_head_q <= 4'd0;
            for (int p = 0; p < 4; p++) begin
                meta_count_q[p] <= 2'd0;
            end
        end else if (flush) begin
            meta_head_q <= 4'd0;
            for (int p = 0; p < 4; p++) begin
                meta_count_q[p] <= 2'd0;
            end
        end else begin
            for (int p = 0; p < 4; p++) begin
                if (pop[p]) begin
                    meta_head_q[p] <= ~meta_head_q[p];
                end
                if (claim[p] & ~pop[p]) begin
                    meta_count_q[p] <= meta_count_q[p] + 2'd1;
                end else if (pop[p] & ~claim[p]) begin
                    meta_count_q[p] <= meta_count_q[p] - 2'd1;
                end
            end
        end
    end

    // Root clock gate enables, one flop per decoder at its port
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gate_q <= 4'd0;
        end else begin
            for (int p = 0; p < 4; p++) begin
                gate_q[p] <= bist_run | claimed_q[p] | (guard_q[p] != 3'd0) | (meta_count_q[p] != 2'd0) | busy_q[p] | ((collect_state_q != COLLECT_IDLE) & (select_q == 2'(p)));
            end
        end
    end

    assign dec_clk_en = gate_q;

    // Collection: a decoder qualifies once it shows a word and has a descriptor
    always_comb begin
        for (int p = 0; p < 4; p++) begin
            candidate[p] = dec_dout_valid[p] & gate_q[p] & (meta_count_q[p] != 2'd0);
        end
    end

    always_comb begin
        candidate_any = 1'b0;
        candidate_pick = 2'd0;
        for (int k = 3; k >= 0; k--) begin
            if (candidate[round_robin_q + 2'(k)]) begin
                candidate_any = 1'b1;
                candidate_pick = round_robin_q + 2'(k);
            end
        end
    end

    assign head_meta = meta_q[select_q][meta_head_q[select_q]];
    assign dout_word = dec_dout_data[32 * select_q +: 32];
    assign dout_word_last = dec_dout_last[select_q];
    assign beat_free = ~beat_valid_q | beat_ready;
    assign take = (collect_state_q == COLLECT_DATA) & dec_dout_valid[select_q] & dout_ready_q[select_q] & gate_q[select_q];

    always_comb begin
        collect_state_next = collect_state_q;
        beat_valid_next = beat_valid_q & ~beat_ready;
        pop = 4'd0;
        case (collect_state_q)
            COLLECT_IDLE: begin
                if (candidate_any) begin
                    collect_state_next = COLLECT_HEADER;
                end
            end
            COLLECT_HEADER: begin
                if (beat_free) begin
                    beat_valid_next = 1'b1;
                    collect_state_next = COLLECT_HEADER_HIGH;
                end
            end
            COLLECT_HEADER_HIGH: begin
                if (beat_free) begin
                    beat_valid_next = 1'b1;
                    collect_state_next = COLLECT_DATA;
                end
            end
            default: begin
                if (take) begin
                    beat_valid_next = 1'b1;
                    if (dout_word_last) begin
                        pop[select_q] = 1'b1;
                        collect_state_next = COLLECT_IDLE;
                    end
                end
            end
        endcase
    end

    always_ff @(posedge clk) begin
        if ((collect_state_q == COLLECT_HEADER) & beat_free) begin
            beat_data_q <= head_meta[31:0];
        end else if ((collect_state_q == COLLECT_HEADER_HIGH) & beat_free) begin
            beat_data_q <= {28'd0, select_q, head_meta[33:32]};
        end else if (take) begin
            beat_data_q <= dout_word;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            collect_state_q <= COLLECT_IDLE;
            select_q <= 2'd0;
            round_robin_q <= 2'd0;
            dout_ready_q <= 4'd0;
            beat_valid_q <= 1'b0;
        end else if (flush) begin
            collect_state_q <= COLLECT_IDLE;
            dout_ready_q <= 4'd0;
            beat_valid_q <= 1'b0;
        end else begin
            collect_state_q <= collect_state_next;
            beat_valid_q <= beat_valid_next;
            if ((collect_state_q == COLLECT_IDLE) & candidate_any) begin
                select_q <= candidate_pick;
            end
            if (take & dout_word_last) begin
                round_robin_q <= select_q + 2'd1;
            end
            for (int p = 0; p < 4; p++) begin
                dout_ready_q[p] <= (collect_state_next == COLLECT_DATA) & (select_q == 2'(p)) & ~beat_valid_next;
            end
        end
    end

    assign dec_dout_ready = dout_ready_q;
    assign beat_valid = beat_valid_q;
    assign beat_data = beat_data_q;

    // Drain state for the assertion below. It feeds nothing else, so
    // synthesis drops it together with the assertion.
    logic [3:0] draining_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            draining_q <= 4'd0;
        end else begin
            for (int d = 0; d < 4; d++) begin
                if (bist_run) begin
                    draining_q[d] <= 1'b0;
                end else if (dec_clk_en[d] & dec_dout_valid[d] & dec_dout_ready[d] & dec_dout_last[d]) begin
                    draining_q[d] <= 1'b0;
                end else if (dec_clk_en[d] & dec_dout_valid[d]) begin
                    draining_q[d] <= 1'b1;
                end
            end
        end
    end

    // A codeword claims a decoder only once its older codewords have left,
    // so a word offered to a draining decoder goes into its free buffer and
    // is taken at once. The demodulator would otherwise stall behind m_axis.
    for (genvar d = 0; d < 4; d++) begin : g_drain
        llr_during_drain: assert property (@(posedge clk) disable iff (!rst_n || bist_run)
            !(dec_clk_en[d] && dec_llr_valid[d] && (draining_q[d] || dec_dout_valid[d])) || dec_llr_ready[d]);
    end

endmodule
