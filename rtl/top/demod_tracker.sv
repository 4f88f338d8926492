// Phase, frequency and rate tracker of the demodulator, with the per-slot store.
// The working registers serve the slot whose column is being processed: they
// are loaded from that slot's store (or seeded) before the first pass, updated
// once per symbol from the angle error, and written back after the pass. A
// symbol's step is split in two: the prediction from frequency and rate in the
// cycle that captures the error, then the error terms. A slot's frequency
// field holds the normalized pilot correlation from the slot opening until
// column 0 is seeded from it.
module demod_tracker (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // Slot opening
    input  logic        open,
    input  logic [1:0]  open_slot,
    input  logic [15:0] open_corr,

    // Commands for the working registers
    input  logic [1:0]  slot,
    input  logic        load,
    input  logic        seed_init,
    input  logic [2:0]  seed_hypothesis,
    input  logic        seed_finish,
    input  logic [11:0] seed_angle,
    input  logic        capture,
    input  logic [11:0] angle,
    input  logic        update,
    input  logic        predict,
    input  logic [1:0]  gear,
    input  logic        sum_clear,
    input  logic        store,
    input  logic        store_narrow,

    output logic [7:0]  corr_i,
    output logic [7:0]  corr_q,
    output logic        slot_narrow,
    output logic [9:0]  phase,
    output logic [9:0]  frequency,
    output logic [14:0] error_sum
);

    logic        [19:0] theta;
    logic signed [23:0] omega;
    logic signed [22:0] rho;
    logic signed [9:0]  error;

    // Per-slot store, without the low 8 bits of each register
    logic [11:0] slot_theta [4];
    logic [15:0] slot_omega [4];
    logic [14:0] slot_rho [4];
    logic [3:0]  narrow;

    for (genvar s = 0; s < 4; s++) begin : g_store
        logic store_here;
        logic open_here;
        logic store_clk;
        logic [11:0] kept_theta;
        logic [15:0] kept_omega;
        logic [14:0] kept_rho;
        logic        kept_narrow;

        assign store_here = store && slot == s;
        assign open_here = open && open_slot == s;

        clock_gate u_store_gate (
            .clk         (clk),
            .enable      (store_here | open_here),
            .test_enable (scan_en),
            .gated_clk   (store_clk)
        );

        always_ff @(posedge store_clk or negedge rst_n) begin
            if (!rst_n) begin
                kept_theta <= '0;
                kept_omega <= '0;
                kept_rho <= '0;
                kept_narrow <= 1'b0;
            end else if (open_here) begin
                kept_omega <= open_corr;
                kept_narrow <= 1'b0;
            end else begin
                kept_theta <= theta[19:8];
                kept_omega <= omega[23:8];
                kept_rho <= rho[22:8];
                kept_narrow <= store_narrow;
            end
        end

        assign slot_theta[s] = kept_theta;
        assign slot_omega[s] = kept_omega;
        assign slot_rho[s] = kept_rho;
        assign narrow[s] = kept_narrow;
    end

    assign corr_i = slot_omega[slot][15:8];
    assign corr_q = slot_omega[slot][7:0];
    assign slot_narrow = narrow[slot];

    // Error terms of one step
    logic signed [15:0] phase_gain;
    logic signed [16:0] frequency_gain;
    logic signed [18:0] rate_gain;

    always_comb begin
        case (gear)
            2'd0: begin
                phase_gain = 16'(error) <<< 6;
                frequency_gain = 17'(error) <<< 7;
                rate_gain = 19'(error) <<< 9;
            end
            2'd1: begin
                phase_gain = 16'(error) <<< 5;
                frequency_gain = 17'(error) <<< 5;
                rate_gain = 19'(error) <<< 6;
            end
            2'd2: begin
                phase_gain = 16'(error) <<< 4;
                frequency_gain = 17'(error) <<< 3;
                rate_gain = 19'(error) <<< 3;
            end
            default: begin
                phase_gain = 16'(error) <<< 3;
                frequency_gain = 17'(error) <<< 1;
                rate_gain = 19'(error);
            end
        endcase
    end

    // Next working values: one two-input adder per register
    logic        [19:0] theta_addend;
    logic signed [23:0] omega_addend;
    logic        [19:0] theta_next;
    logic signed [23:0] omega_next;
    logic signed [22:0] rho_next;
    logic signed [23:0] omega_start;
    logic signed [22:0] rho_start;
    logic signed [4:0]  rate_units;

    always_comb begin
        if (seed_finish) begin
            theta_addend = {seed_angle, 8'd0};
        end else if (update) begin
            theta_addend = 20'(phase_gain);
        end else begin
            theta_addend = 20'(omega >>> 4);
        end
    end

    assign omega_addend = update ? 24'(frequency_gain) : 24'(rho >>> 7);
    assign theta_next = theta + theta_addend;
    assign omega_next = omega + omega_addend;
    assign rho_next = rho + 23'(rate_gain);
    assign rate_units = $signed({1'b0, seed_hypothesis, 1'b0}) - 5'sd7;
    assign omega_start = 24'(rate_units) <<< 10;
    assign rho_start = 23'(rate_units) <<< 18;

    // Working registers
    logic working_clk;

    clock_gate u_working_gate (
        .clk         (clk),
        .enable      (load | seed_init | seed_finish | update | predict),
        .test_enable (scan_en),
        .gated_clk   (working_clk)
    );

    always_ff @(posedge working_clk or negedge rst_n) begin
        if (!rst_n) begin
            theta <= '0;
            omega <= '0;
            rho <= '0;
        end else if (load) begin
            theta <= {slot_theta[slot], 8'd0};
            omega <= {slot_omega[slot], 8'd0};
            rho <= {slot_rho[slot], 8'd0};
        end else if (seed_init) begin
            theta <= '0;
            omega <= omega_start;
            rho <= rho_start;
        end else if (seed_finish) begin
            theta <= theta_next;
            omega <= '0;
            rho <= '0;
        end else if (update) begin
            theta <= theta_next;
            omega <= omega_next;
            rho <= rho_next;
        end else begin
            theta <= theta_next;
            omega <= omega_next;
        end
    end

    // Angle error and its running sum
    logic [11:0] error_wide;
    logic [9:0]  error_size;
    logic        error_clk;

    assign error_wide = angle - theta[19:8] - 12'd512;
    assign error_size = error[9] ? 10'(-error) : 10'(error);

    clock_gate u_error_gate (
        .clk         (clk),
        .enable      (capture | update | sum_clear),
        .test_enable (scan_en),
        .gated_clk   (error_clk)
    );

    always_ff @(posedge error_clk or negedge rst_n) begin
        if (!rst_n) begin
            error <= '0;
            error_sum <= '0;
        end else begin
            if (capture) begin
                error <= error_wide[9:0];
            end
            if (sum_clear) begin
                error_sum <= '0;
            end else if (update) begin
                error_sum <= error_sum + 15'(error_size);
            end
        end
    end

    assign phase = theta[19:10];
    assign frequency = omega[23:14];

endmodule
