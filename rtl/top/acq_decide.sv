// Threshold test of a job's peak: 8 |C|^2 > cfg_threshold x E.
// One shift-and-add step a cycle: first T x E is subtracted (8 steps), then
// |Re C|^2 and |Im C|^2 are added with the factor 8 (10 steps each). The
// detection fields are loaded at the start and qualified by det_valid.
module acq_decide (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              flush,

    input  logic              start,
    input  logic [9:0]        abs_i,
    input  logic [9:0]        abs_q,
    input  logic              sign_i,
    input  logic              sign_q,
    input  logic [5:0]        alignment,
    input  logic [2:0]        hypothesis,
    input  logic [5:0]        carrier,
    input  logic [5:0]        oldest,
    input  logic [14:0]       energy,
    input  logic [7:0]        threshold,

    output logic              det_valid,
    output logic [5:0]        det_carrier,
    output logic [2:0]        det_hypothesis,
    output logic [5:0]        det_start,
    output logic [15:0]       det_corr_i,
    output logic [15:0]       det_corr_q
);

    logic               busy;
    logic [4:0]         step;
    logic               last_alignment;
    logic [27:0]        multiplier;
    logic [22:0]        addend;
    logic signed [25:0] score;
    logic signed [25:0] term;
    logic               reload;

    assign term = multiplier[0] ? 26'(addend) : 26'sd0;
    assign reload = (step == 5'd7) | (step == 5'd17);

    // Sequence
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            det_valid <= 1'b0;
        end else if (flush) begin
            busy <= 1'b0;
            det_valid <= 1'b0;
        end else begin
            det_valid <= busy & (step == 5'd27) & (score + term > 26'sd0) & ~last_alignment;
            if (start) begin
                busy <= 1'b1;
            end else if (step == 5'd27) begin
                busy <= 1'b0;
            end
        end
    end

    // Shift and add
    always_ff @(posedge clk) begin
        if (start) begin
            step <= 5'd0;
            multiplier <= {abs_q, abs_i, threshold};
            addend <= 23'(energy);
            score <= 26'sd0;
            last_alignment <= (alignment == 6'd32);
        end else if (busy) begin
            step <= step + 5'd1;
            multiplier <= multiplier >> 1;
            if (reload) begin
                addend <= {10'd0, multiplier[10:1], 3'd0};
            end else begin
                addend <= addend << 1;
            end
            if (step < 5'd8) begin
                score <= score - term;
            end else begin
                score <= score + term;
            end
        end
    end

    // Detection fields
    always_ff @(posedge clk) begin
        if (start) begin
            det_carrier <= carrier;
            det_hypothesis <= hypothesis;
            det_start <= oldest + alignment;
            det_corr_i <= sign_i ? -16'(abs_i) : 16'(abs_i);
            det_corr_q <= sign_q ? -16'(abs_q) : 16'(abs_q);
        end
    end

endmodule
