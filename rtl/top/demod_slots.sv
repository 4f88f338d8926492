// Burst slots of the demodulator, one per antenna.
// A registered detection opens its antenna's slot when the slot is free and a
// decoder is available, and is dropped and counted otherwise. An open slot
// watches the ring's write notifications for the last sample of its next
// column and then flags the column as ready for the shared datapath.
module demod_slots (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        flush,

    // Detections
    input  logic        det_valid,
    input  logic [5:0]  det_carrier,
    input  logic [2:0]  det_hypothesis,
    input  logic [5:0]  det_start,
    input  logic [15:0] det_corr_i,
    input  logic [15:0] det_corr_q,

    // Ring writes
    input  logic        smp_valid,
    input  logic [5:0]  smp_carrier,
    input  logic [5:0]  smp_index,

    // Dispatcher
    input  logic        dec_available,
    output logic        slot_open,
    output logic [1:0]  slot_open_id,
    output logic [31:0] slot_meta,
    output logic        evt_burst_lost,

    // Opening, for the tracker's store
    output logic [15:0] open_corr,

    // Datapath
    output logic [3:0]  ready,
    input  logic        take,
    input  logic [1:0]  take_slot,
    input  logic        advance,
    input  logic [1:0]  slot,
    output logic [3:0]  carrier,
    output logic [2:0]  hypothesis,
    output logic [5:0]  last_index,
    output logic [4:0]  column
);

    // Correlation scaled into 8 bits, enough for its angle
    logic [10:0] corr_i;
    logic [10:0] corr_q;
    logic [2:0]  fits;
    logic [15:0] corr_scaled;

    assign corr_i = det_corr_i[10:0];
    assign corr_q = det_corr_q[10:0];
    assign fits[0] = (&corr_i[10:7] | ~|corr_i[10:7]) & (&corr_q[10:7] | ~|corr_q[10:7]);
    assign fits[1] = (&corr_i[10:8] | ~|corr_i[10:8]) & (&corr_q[10:8] | ~|corr_q[10:8]);
    assign fits[2] = (&corr_i[10:9] | ~|corr_i[10:9]) & (&corr_q[10:9] | ~|corr_q[10:9]);

    always_comb begin
        if (fits[0]) begin
            corr_scaled = {corr_i[7:0], corr_q[7:0]};
        end else if (fits[1]) begin
            corr_scaled = {corr_i[8:1], corr_q[8:1]};
        end else if (fits[2]) begin
            corr_scaled = {corr_i[9:2], corr_q[9:2]};
        end else begin
            corr_scaled = {corr_i[10:3], corr_q[10:3]};
        end
    end

    // Registered detection
    logic        pending;
    logic [5:0]  pending_carrier;
    logic [2:0]  pending_hypothesis;
    logic [5:0]  pending_start;
    logic        detection_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 1'b0;
        end else begin
            pending <= det_valid & ~flush;
        end
    end

    clock_gate u_detection_gate (
        .clk         (clk),
        .enable      (det_valid),
        .test_enable (scan_en),
        .gated_clk   (detection_clk)
    );

    always_ff @(posedge detection_clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_carrier <= '0;
            pending_hypothesis <= '0;
            pending_start <= '0;
            open_corr <= '0;
        end else begin
            pending_carrier <= det_carrier;
            pending_hypothesis <= det_hypothesis;
            pending_start <= det_start;
            open_corr <= corr_scaled;
        end
    end

    // Open, drop or ignore
    logic [3:0] is_open;
    logic [1:0] pending_slot;
    logic       slot_free;
    logic [4:0] alignment;

    assign pending_slot = pending_carrier[5:4];
    assign slot_free = ~is_open[pending_slot];
    assign slot_open = pending & slot_free & dec_available & ~flush;
    assign slot_open_id = pending_slot;
    assign alignment = pending_start[4:0] - pending_carrier[4:0];
    assign slot_meta = {12'd0, alignment, pending_start, pending_hypothesis, pending_carrier};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            evt_burst_lost <= 1'b0;
        end else begin
            evt_burst_lost <= pending & slot_free & ~dec_available & ~flush;
        end
    end

    // Per-slot state
    logic [3:0] slot_carrier [4];
    logic [2:0] slot_hypothesis [4];
    logic [5:0] slot_last [4];
    logic [4:0] slot_column [4];

    for (genvar s = 0; s < 4; s++) begin : g_slot
        logic open_here;
        logic advance_here;
        logic column_end;
        logic       state_clk;
        logic [3:0] kept_carrier;
        logic [2:0] kept_hypothesis;
        logic [5:0] kept_last;
        logic [4:0] kept_column;

        assign open_here = slot_open && pending_slot == s;
        assign advance_here = advance && slot == s;
        assign column_end = smp_valid && smp_carrier == {2'(s), slot_carrier[s]} && smp_index == slot_last[s];

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                is_open[s] <= 1'b0;
                ready[s] <= 1'b0;
            end else if (flush) begin
                is_open[s] <= 1'b0;
                ready[s] <= 1'b0;
            end else begin
                if (open_here) begin
                    is_open[s] <= 1'b1;
                end else if (advance_here && slot_column[s] == 5'd23) begin
                    is_open[s] <= 1'b0;
                end
                if (is_open[s] && column_end) begin
                    ready[s] <= 1'b1;
                end else if (take && take_slot == s) begin
                    ready[s] <= 1'b0;
                end
            end
        end

        clock_gate u_state_gate (
            .clk         (clk),
            .enable      (open_here | advance_here),
            .test_enable (scan_en),
            .gated_clk   (state_clk)
        );

        // Column c ends at ring index det_start + 79 + 48c, and 48 is -16 modulo 64
        always_ff @(posedge state_clk or negedge rst_n) begin
            if (!rst_n) begin
                kept_carrier <= '0;
                kept_hypothesis <= '0;
                kept_last <= '0;
                kept_column <= '0;
            end else if (open_here) begin
                kept_carrier <= pending_carrier[3:0];
                kept_hypothesis <= pending_hypothesis;
                kept_last <= pending_start + 6'd15;
                kept_column <= '0;
            end else begin
                kept_last <= kept_last - 6'd16;
                kept_column <= kept_column + 5'd1;
            end
        end

        assign slot_carrier[s] = kept_carrier;
        assign slot_hypothesis[s] = kept_hypothesis;
        assign slot_last[s] = kept_last;
        assign slot_column[s] = kept_column;
    end

    assign carrier = slot_carrier[slot];
    assign hypothesis = slot_hypothesis[slot];
    assign last_index = slot_last[slot];
    assign column = slot_column[slot];

endmodule
