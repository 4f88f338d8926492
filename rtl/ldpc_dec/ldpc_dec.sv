// LDPC decoder partition: layered min-sum decoding of the rate-1/2 code,
// two posterior buffers (decode, and load or drain), one record memory.
// The root clock gate opens with clk_en. The BIST broadcast is registered
// here once and drives a collar at each SRAM. Every clock gate that clocks a
// flop with a reset opens while the synchronized reset is held, so that such
// flops clear on clock edges during reset as well as by their reset pins.
module ldpc_dec (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        clk_en,
    input  logic        llr_valid,
    output logic        llr_ready,
    input  logic [95:0] llr_data,
    output logic        dout_valid,
    input  logic        dout_ready,
    output logic [31:0] dout_data,
    output logic        dout_last,
    input  logic [4:0]  cfg_max_iter,
    input  logic        cfg_early_stop,
    output logic        sts_load_free,
    output logic        sts_busy,
    input  logic        bist_en,
    input  logic        bist_men,
    input  logic        bist_wen,
    input  logic        bist_ren,
    input  logic [9:0]  bist_addr,
    input  logic        bist_din,
    input  logic        bist_clear,
    output logic [3:0]  bist_fail,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [5:0]  scan_in,
    output logic [5:0]  scan_out
);

    logic        rst_n_sync;
    logic        clk_root;
    logic        clk_bist;
    logic        clk_load;
    logic        bist_en_q;
    logic        bist_men_q;
    logic        bist_wen_q;
    logic        bist_ren_q;
    logic [9:0]  bist_addr_q;
    logic        bist_din_q;
    logic        bist_clear_q;
    logic [95:0] load_data;
    logic        load_accept;
    logic        post_next_rd_en;
    logic [8:0]  post_next_rd_addr;
    logic        post_next_wr_en;
    logic [8:0]  post_next_wr_addr;
    logic [95:0] post_next_wr_data;
    logic        write_back_select;
    logic [95:0] post_rd_data;
    logic        rec_next_rd_en;
    logic [9:0]  rec_next_rd_addr;
    logic        rec_next_wr_en;
    logic [9:0]  rec_next_wr_addr;
    logic [31:0] rec_next_wr_data;
    logic [31:0] rec_rd_data;
    logic        capture_valid;
    logic [3:0]  capture_rotation;
    logic [2:0]  capture_position;
    logic        capture_first_iteration;
    logic        rotate_valid;
    logic [7:0]  rotate_select;
    logic        subtract_valid;
    logic [2:0]  subtract_position;
    logic [7:0]  delay_load;
    logic        update_load;
    logic [2:0]  update_position;
    logic [7:0]  update_select;
    logic [3:0]  write_rotation;
    logic        record_valid;
    logic [2:0]  record_slot;
    logic [95:0] write_back_data;
    logic [11:0] written_signs;
    logic [11:0] read_signs;
    logic        parity_fail;
    logic        drain_capture_valid;
    logic [2:0]  drain_capture_word;
    logic        drain_last_column;
    logic [4:0]  drain_iterations;
    logic        drain_converged;
    logic        column_done;
    logic        codeword_done;
    logic        output_pending;

    // Chains are stitched by the flow
    assign scan_out = 6'd0;

    reset_sync u_reset_sync (
        .clk        (clk),
        .rst_n_raw  (rst_n),
        .test_mode  (test_mode),
        .rst_n_sync (rst_n_sync)
    );

    clock_gate u_gate_root (
        .clk         (clk),
        .enable      (clk_en | ~rst_n_sync),
        .test_enable (scan_en),
        .gated_clk   (clk_root)
    );

    // BIST broadcast, registered at the port
    clock_gate u_gate_bist (
        .clk         (clk_root),
        .enable      (bist_en | bist_en_q | ~rst_n_sync),
        .test_enable (scan_en),
        .gated_clk   (clk_bist)
    );

    always_ff @(posedge clk_bist or negedge rst_n_sync) begin
        if (!rst_n_sync) begin
            bist_en_q <= 1'b0;
            bist_men_q <= 1'b0;
            bist_wen_q <= 1'b0;
            bist_ren_q <= 1'b0;
            bist_addr_q <= 10'd0;
            bist_din_q <= 1'b0;
        end else begin
            bist_en_q <= bist_en;
            bist_men_q <= bist_men;
            bist_wen_q <= bist_wen;
            bist_ren_q <= bist_ren;
            bist_addr_q <= bist_addr;
            bist_din_q <= bist_din;
        end
    end

    always_ff @(posedge clk_root or negedge rst_n_sync) begin
        if (!rst_n_sync) begin
            bist_clear_q <= 1'b0;
        end else begin
            bist_clear_q <= bist_clear;
        end
    end

    // Load word register
    clock_gate u_gate_load (
        .clk         (clk_root),
        .enable      (load_accept),
        .test_enable (scan_en),
        .gated_clk   (clk_load)
    );

    always_ff @(posedge clk_load) begin
        load_data <= llr_data;
    end

    ldpc_control u_control (
        .clk                     (clk_root),
        .rst_n                   (rst_n_sync),
        .scan_en                 (scan_en),
        .hold                    (bist_en_q),
        .bist_request            (bist_en),
        .cfg_max_iter            (cfg_max_iter),
        .cfg_early_stop          (cfg_early_stop),
        .llr_valid               (llr_valid),
        .llr_ready               (llr_ready),
        .load_accept             (load_accept),
        .post_next_rd_en         (post_next_rd_en),
        .post_next_rd_addr       (post_next_rd_addr),
        .post_next_wr_en         (post_next_wr_en),
        .post_next_wr_addr       (post_next_wr_addr),
        .write_back_select       (write_back_select),
        .rec_next_rd_en          (rec_next_rd_en),
        .rec_next_rd_addr        (rec_next_rd_addr),
        .rec_next_wr_en          (rec_next_wr_en),
        .rec_next_wr_addr        (rec_next_wr_addr),
        .capture_valid           (capture_valid),
        .capture_rotation        (capture_rotation),
        .capture_position        (capture_position),
        .capture_first_iteration (capture_first_iteration),
        .rotate_valid            (rotate_valid),
        .rotate_select           (rotate_select),
        .subtract_valid          (subtract_valid),
        .subtract_position       (subtract_position),
        .delay_load              (delay_load),
        .update_load             (update_load),
        .update_position         (update_position),
        .update_select           (update_select),
        .write_rotation          (write_rotation),
        .record_valid            (record_valid),
        .record_slot             (record_slot),
        .written_signs           (written_signs),
        .read_signs              (read_signs),
        .parity_fail             (parity_fail),
        .drain_capture_valid     (drain_capture_valid),
        .drain_capture_word      (drain_capture_word),
        .drain_last_column       (drain_last_column),
        .drain_iterations        (drain_iterations),
        .drain_converged         (drain_converged),
        .column_done             (column_done),
        .codeword_done           (codeword_done),
        .output_pending          (output_pending),
        .sts_load_free           (sts_load_free),
        .sts_busy                (sts_busy)
    );

    assign post_next_wr_data = write_back_select ? write_back_data : load_data;

    ldpc_post_mem u_post_mem (
        .clk          (clk_root),
        .rst_n        (rst_n_sync),
        .scan_en      (scan_en),
        .bist_request (bist_en),
        .next_rd_en   (post_next_rd_en),
        .next_rd_addr (post_next_rd_addr),
        .rd_data      (post_rd_data),
        .next_wr_en   (post_next_wr_en),
        .next_wr_addr (post_next_wr_addr),
        .next_wr_data (post_next_wr_data),
        .bist_en      (bist_en_q),
        .bist_men     (bist_men_q),
        .bist_wen     (bist_wen_q),
        .bist_ren     (bist_ren_q),
        .bist_addr    (bist_addr_q),
        .bist_din     (bist_din_q),
        .bist_clear   (bist_clear_q),
        .bist_fail    (bist_fail[2:0])
    );

    ldpc_rec_mem u_rec_mem (
        .clk          (clk_root),
        .rst_n        (rst_n_sync),
        .scan_en      (scan_en),
        .bist_request (bist_en),
        .next_rd_en   (rec_next_rd_en),
        .next_rd_addr (rec_next_rd_addr),
        .rd_data      (rec_rd_data),
        .next_wr_en   (rec_next_wr_en),
        .next_wr_addr (rec_next_wr_addr),
        .next_wr_data (rec_next_wr_data),
        .bist_en      (bist_en_q),
        .bist_men     (bist_men_q),
        .bist_wen     (bist_wen_q),
        .bist_ren     (bist_ren_q),
        .bist_addr    (bist_addr_q),
        .bist_din     (bist_din_q),
        .bist_clear   (bist_clear_q),
        .bist_fail    (bist_fail[3])
    );

    ldpc_datapath u_datapath (
        .clk                     (clk_root),
        .scan_en                 (scan_en),
        .captured                (post_rd_data),
        .capture_valid           (capture_valid),
        .capture_rotation        (capture_rotation),
        .capture_position        (capture_position),
        .capture_first_iteration (capture_first_iteration),
        .rotate_valid            (rotate_valid),
        .rotate_select           (rotate_select),
        .subtract_valid          (subtract_valid),
        .subtract_position       (subtract_position),
        .delay_load              (delay_load),
        .update_load             (update_load),
        .update_position         (update_position),
        .update_select           (update_select),
        .write_rotation          (write_rotation),
        .record_valid            (record_valid),
        .record_slot             (record_slot),
        .record_data             (rec_rd_data),
        .write_back_data         (write_back_data),
        .written_signs           (written_signs),
        .read_signs              (read_signs),
        .parity_fail             (parity_fail),
        .record_write_data       (rec_next_wr_data)
    );

    ldpc_drain u_drain (
        .clk            (clk_root),
        .rst_n          (rst_n_sync),
        .scan_en        (scan_en),
        .hold           (bist_en_q),
        .captured       (post_rd_data),
        .capture_valid  (drain_capture_valid),
        .capture_word   (drain_capture_word),
        .last_column    (drain_last_column),
        .iterations     (drain_iterations),
        .converged      (drain_converged),
        .column_done    (column_done),
        .codeword_done  (codeword_done),
        .output_pending (output_pending),
        .dout_valid     (dout_valid),
        .dout_ready     (dout_ready),
        .dout_data      (dout_data),
        .dout_last      (dout_last)
    );

endmodule
