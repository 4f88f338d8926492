// Corrections of one column, one per ring word, and the second pass's rotation angle
module demod_corrections (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // First pass
    input  logic        write,
    input  logic [3:0]  write_word,
    input  logic [9:0]  phase,
    input  logic [9:0]  frequency,

    // Second pass
    input  logic        select,
    input  logic [3:0]  read_word,
    input  logic [1:0]  lane_offset,
    input  logic        compute,
    output logic [11:0] angle
);

    // Entries hold the negated phase and frequency, so the angle needs no negation
    logic [9:0] entry_phase [13];
    logic [9:0] entry_frequency [13];

    for (genvar k = 0; k < 13; k++) begin : g_entry
        logic       entry_clk;
        logic [9:0] kept_phase;
        logic [9:0] kept_frequency;

        clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (write && write_word == k),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk or negedge rst_n) begin
            if (!rst_n) begin
                kept_phase <= '0;
                kept_frequency <= '0;
            end else begin
                kept_phase <= -phase;
                kept_frequency <= -frequency;
            end
        end

        assign entry_phase[k] = kept_phase;
        assign entry_frequency[k] = kept_frequency;
    end

    // Two stages: the entry, then the angle at the symbol's lane
    logic [9:0] chosen_phase;
    logic [9:0] chosen_frequency;
    logic [1:0] chosen_offset;
    logic [9:0] frequency_part;
    logic [9:0] turn;
    logic       stage_clk;

    clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (select | compute),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
    );

    always_comb begin
        case (chosen_offset)
            2'd0: frequency_part = 10'd0;
            2'd1: frequency_part = chosen_frequency;
            2'd2: frequency_part = {chosen_frequency[8:0], 1'b0};
            default: frequency_part = chosen_frequency + {chosen_frequency[8:0], 1'b0};
        endcase
    end

    assign turn = chosen_phase + frequency_part;

    always_ff @(posedge stage_clk or negedge rst_n) begin
        if (!rst_n) begin
            chosen_phase <= '0;
            chosen_frequency <= '0;
            chosen_offset <= '0;
            angle <= '0;
        end else begin
            if (select) begin
                chosen_phase <= entry_phase[read_word];
                chosen_frequency <= entry_frequency[read_word];
                chosen_offset <= lane_offset;
            end
            if (compute) begin
                angle <= {turn, 2'b00};
            end
        end
    end

endmodule
