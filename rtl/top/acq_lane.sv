// One hypothesis lane of the acquisition search.
// Each coarse window sample is turned by the lane's quadratic phase in pi/4
// steps and run through the five-stage Golay lattice, which gives the
// pilot correlation of one alignment per sample once 32 samples are in. The
// lane keeps the candidate with the largest max + min/2 until it is cleared.
// The lattice needs no clearing between passes, because the first candidate
// of a pass comes after exactly 32 samples of that pass.
module acq_lane (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              enable,

    input  logic signed [4:0] sample_i,
    input  logic signed [4:0] sample_q,
    input  logic [10:0]       time_square,
    input  logic [2:0]        hypothesis,

    input  logic              candidate_valid,
    input  logic [5:0]        candidate_alignment,
    input  logic              clear_best,

    output logic [10:0]       best_magnitude,
    output logic [9:0]        best_abs_i,
    output logic [9:0]        best_abs_q,
    output logic              best_sign_i,
    output logic              best_sign_q,
    output logic [5:0]        best_alignment
);

    // Phase step
    logic signed [4:0]  rate;
    logic signed [14:0] phase_product;
    logic [2:0]         phase;
    logic signed [4:0]  held_i;
    logic signed [4:0]  held_q;

    assign rate = $signed({1'b0, hypothesis, 1'b1}) - 5'sd8;
    assign phase_product = rate * $signed({1'b0, time_square}) + 15'sd1024;

    always_ff @(posedge clk) begin
        if (enable) begin
            phase <= phase_product[13:11];
            held_i <= sample_i;
            held_q <= sample_q;
        end
    end

    // Quarter turns, then the sum and difference for an odd step
    logic signed [4:0] turned_i;
    logic signed [4:0] turned_q;
    logic signed [5:0] rotated_i;
    logic signed [5:0] rotated_q;
    logic              odd;

    always_comb begin
        case (phase[2:1])
            2'd0: begin
                turned_i = held_i;
                turned_q = held_q;
            end
            2'd1: begin
                turned_i = held_q;
                turned_q = -held_i;
            end
            2'd2: begin
                turned_i = -held_i;
                turned_q = -held_q;
            end
            default: begin
                turned_i = -held_q;
                turned_q = held_i;
            end
        endcase
    end

    always_ff @(posedge clk) begin
        if (enable) begin
            odd <= phase[0];
            if (phase[0]) begin
                rotated_i <= 6'(turned_i) + 6'(turned_q);
                rotated_q <= 6'(turned_q) - 6'(turned_i);
            end else begin
                rotated_i <= 6'(turned_i);
                rotated_q <= 6'(turned_q);
            end
        end
    end

    // An odd step scales by 23/32 for 1/sqrt(2), rounds and clips to +-15
    logic signed [10:0] wide_i;
    logic signed [10:0] wide_q;
    logic signed [5:0]  scaled_i;
    logic signed [5:0]  scaled_q;
    logic signed [4:0]  coarse_i;
    logic signed [4:0]  coarse_q;

    assign wide_i = (11'(rotated_i) <<< 4) + (11'(rotated_i) <<< 3) - 11'(rotated_i) + 11'sd16;
    assign wide_q = (11'(rotated_q) <<< 4) + (11'(rotated_q) <<< 3) - 11'(rotated_q) + 11'sd16;
    assign scaled_i = 6'(wide_i >>> 5);
    assign scaled_q = 6'(wide_q >>> 5);

    always_ff @(posedge clk) begin
        if (enable) begin
            if (odd) begin
                coarse_i <= (scaled_i > 6'sd15) ? 5'sd15 : (scaled_i < -6'sd15) ? -5'sd15 : 5'(scaled_i);
                coarse_q <= (scaled_q > 6'sd15) ? 5'sd15 : (scaled_q < -6'sd15) ? -5'sd15 : 5'(scaled_q);
            end else begin
                coarse_i <= 5'(rotated_i);
                coarse_q <= 5'(rotated_q);
            end
        end
    end

    // Lattice input, times (1 - j)
    logic signed [5:0] input_i;
    logic signed [5:0] input_q;

    always_ff @(posedge clk) begin
        if (enable) begin
            input_i <= coarse_i + coarse_q;
            input_q <= coarse_q - coarse_i;
        end
    end

    // Stages 1 to 3: delays 16, 2, 8 with weights 1, 1, j
    logic signed [5:0]  delay16_i [16];
    logic signed [5:0]  delay16_q [16];
    logic signed [6:0]  stage1_a_i;
    logic signed [6:0]  stage1_a_q;
    logic signed [6:0]  stage1_b_i;
    logic signed [6:0]  stage1_b_q;
    logic signed [6:0]  delay2_i [2];
    logic signed [6:0]  delay2_q [2];
    logic signed [7:0]  stage2_a_i;
    logic signed [7:0]  stage2_a_q;
    logic signed [7:0]  stage2_b_i;
    logic signed [7:0]  stage2_b_q;
    logic signed [7:0]  delay8_i [8];
    logic signed [7:0]  delay8_q [8];
    logic signed [8:0]  stage3_a_i;
    logic signed [8:0]  stage3_a_q;
    logic signed [8:0]  stage3_b_i;
    logic signed [8:0]  stage3_b_q;

    assign stage1_a_i = input_i + delay16_i[15];
    assign stage1_a_q = input_q + delay16_q[15];
    assign stage1_b_i = input_i - delay16_i[15];
    assign stage1_b_q = input_q - delay16_q[15];

    assign stage2_a_i = stage1_a_i + delay2_i[1];
    assign stage2_a_q = stage1_a_q + delay2_q[1];
    assign stage2_b_i = stage1_a_i - delay2_i[1];
    assign stage2_b_q = stage1_a_q - delay2_q[1];

    assign stage3_a_i = stage2_a_i - delay8_q[7];
    assign stage3_a_q = stage2_a_q + delay8_i[7];
    assign stage3_b_i = stage2_a_i + delay8_q[7];
    assign stage3_b_q = stage2_a_q - delay8_i[7];

    always_ff @(posedge clk) begin
        if (enable) begin
            delay16_i[0] <= input_i;
            delay16_q[0] <= input_q;
            for (int k = 1; k < 16; k++) begin
                delay16_i[k] <= delay16_i[k - 1];
                delay16_q[k] <= delay16_q[k - 1];
            end
            delay2_i[0] <= stage1_b_i;
            delay2_q[0] <= stage1_b_q;
            delay2_i[1] <= delay2_i[0];
            delay2_q[1] <= delay2_q[0];
            delay8_i[0] <= stage2_b_i;
            delay8_q[0] <= stage2_b_q;
            for (int k = 1; k < 8; k++) begin
                delay8_i[k] <= delay8_i[k - 1];
                delay8_q[k] <= delay8_q[k - 1];
            end
        end
    end

    // Stages 4 and 5: delays 1, 4 with weights 1, j
    logic signed [8:0]  stage3_held_a_i;
    logic signed [8:0]  stage3_held_a_q;
    logic signed [8:0]  stage3_held_b_i;
    logic signed [8:0]  stage3_held_b_q;
    logic signed [8:0]  delay1_i;
    logic signed [8:0]  delay1_q;
    logic signed [9:0]  stage4_a_i;
    logic signed [9:0]  stage4_a_q;
    logic signed [9:0]  stage4_b_i;
    logic signed [9:0]  stage4_b_q;
    logic signed [9:0]  delay4_i [4];
    logic signed [9:0]  delay4_q [4];
    logic signed [10:0] corr_i;
    logic signed [10:0] corr_q;

    assign stage4_a_i = stage3_held_a_i + delay1_i;
    assign stage4_a_q = stage3_held_a_q + delay1_q;
    assign stage4_b_i = stage3_held_a_i - delay1_i;
    assign stage4_b_q = stage3_held_a_q - delay1_q;

    always_ff @(posedge clk) begin
        if (enable) begin
            stage3_held_a_i <= stage3_a_i;
            stage3_held_a_q <= stage3_a_q;
            stage3_held_b_i <= stage3_b_i;
            stage3_held_b_q <= stage3_b_q;
            delay1_i <= stage3_held_b_i;
            delay1_q <= stage3_held_b_q;
            delay4_i[0] <= stage4_b_i;
            delay4_q[0] <= stage4_b_q;
            for (int k = 1; k < 4; k++) begin
                delay4_i[k] <= delay4_i[k - 1];
                delay4_q[k] <= delay4_q[k - 1];
            end
            corr_i <= stage4_a_i - delay4_q[3];
            corr_q <= stage4_a_q + delay4_i[3];
        end
    end

    // Candidate magnitude
    logic [9:0]  abs_i;
    logic [9:0]  abs_q;
    logic        sign_i;
    logic        sign_q;
    logic [9:0]  magnitude_abs_i;
    logic [9:0]  magnitude_abs_q;
    logic        magnitude_sign_i;
    logic        magnitude_sign_q;
    logic [10:0] magnitude;

    always_ff @(posedge clk) begin
        if (enable) begin
            abs_i <= 10'(corr_i[10] ? -corr_i : corr_i);
            abs_q <= 10'(corr_q[10] ? -corr_q : corr_q);
            sign_i <= corr_i[10];
            sign_q <= corr_q[10];
        end
    end

    always_ff @(posedge clk) begin
        if (enable) begin
            if (abs_i > abs_q) begin
                magnitude <= {1'b0, abs_i} + {2'b0, abs_q[9:1]};
            end else begin
                magnitude <= {1'b0, abs_q} + {2'b0, abs_i[9:1]};
            end
            magnitude_abs_i <= abs_i;
            magnitude_abs_q <= abs_q;
            magnitude_sign_i <= sign_i;
            magnitude_sign_q <= sign_q;
        end
    end

    // Lane peak
    logic take;

    assign take = candidate_valid & (magnitude > best_magnitude);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            best_magnitude <= 11'd0;
        end else if (clear_best) begin
            best_magnitude <= 11'd0;
        end else if (take) begin
            best_magnitude <= magnitude;
        end
    end

    always_ff @(posedge clk) begin
        if (take) begin
            best_abs_i <= magnitude_abs_i;
            best_abs_q <= magnitude_abs_q;
            best_sign_i <= magnitude_sign_i;
            best_sign_q <= magnitude_sign_q;
            best_alignment <= candidate_alignment;
        end
    end

endmodule
