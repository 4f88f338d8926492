// Drain: collects the hard decisions of one block column from eight
// posterior words, then sends them as three 32-bit words in natural bit
// order. The status word follows the last column.
module ldpc_drain (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        hold,

    input  logic [95:0] captured,
    input  logic        capture_valid,
    input  logic [2:0]  capture_word,
    input  logic        last_column,
    input  logic [4:0]  iterations,
    input  logic        converged,

    output logic        column_done,
    output logic        codeword_done,
    output logic        output_pending,

    output logic        dout_valid,
    input  logic        dout_ready,
    output logic [31:0] dout_data,
    output logic        dout_last
);

    logic [7:0]  clk_hard;
    logic [95:0] column_bits;
    logic        column_full;
    logic [1:0]  emit_index;
    logic        status_pending;
    logic        output_load;
    logic        send_column;
    logic        send_status;
    logic        clk_output;

    // Hard decisions of word w, lane k, are column bits w + 8k
    for (genvar w = 0; w < 8; w++) begin : g_word
        clock_gate u_gate_hard (
            .clk         (clk),
            .enable      (capture_valid & (capture_word == 3'(w))),
            .test_enable (scan_en),
            .gated_clk   (clk_hard[w])
        );

        logic [11:0] hard;

        for (genvar k = 0; k < 12; k++) begin : g_lane
            always_ff @(posedge clk_hard[w]) begin
                hard[k] <= captured[8*k + 7];
            end

            assign column_bits[w + 8*k] = hard[k];
        end
    end

    // Output register
    assign output_load = !dout_valid || dout_ready;
    assign send_column = output_load && column_full;
    assign send_status = output_load && !column_full && status_pending;

    // Open while reset is held, so that dout_data clears on clock edges too
    clock_gate u_gate_output (
        .clk         (clk),
        .enable      (send_column | send_status | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (clk_output)
    );

    always_ff @(posedge clk_output or negedge rst_n) begin
        if (!rst_n) begin
            dout_data <= 32'd0;
        end else if (send_column) begin
            dout_data <= column_bits[32*emit_index +: 32];
        end else begin
            dout_data <= {26'd0, converged, iterations};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dout_valid <= 1'b0;
            dout_last <= 1'b0;
            column_full <= 1'b0;
            emit_index <= 2'd0;
            status_pending <= 1'b0;
        end else if (hold) begin
            dout_valid <= 1'b0;
            dout_last <= 1'b0;
            column_full <= 1'b0;
            emit_index <= 2'd0;
            status_pending <= 1'b0;
        end else begin
            if (output_load) begin
                dout_valid <= send_column || send_status;
                dout_last <= send_status;
            end
            if (send_column) begin
                emit_index <= (emit_index == 2'd2) ? 2'd0 : emit_index + 2'd1;
                if (emit_index == 2'd2) begin
                    column_full <= 1'b0;
                    status_pending <= last_column;
                end
            end else if (capture_valid && capture_word == 3'd7) begin
                column_full <= 1'b1;
            end
            if (send_status) begin
                status_pending <= 1'b0;
            end
        end
    end

    assign column_done = send_column && emit_index == 2'd2;
    assign codeword_done = send_status;
    assign output_pending = dout_valid || column_full || status_pending;

endmodule
