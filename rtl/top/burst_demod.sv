// Burst demodulator: four antenna slots sharing one datapath.
// Each detected burst takes its antenna's slot and, column by column, the
// datapath tracks the carrier over the column in time order and then rotates
// the symbols again in the decoder's word order to form the LLR words.
module burst_demod (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        flush,

    // Ring write notifications
    input  logic        smp_valid,
    input  logic [5:0]  smp_carrier,
    input  logic [5:0]  smp_index,

    // Detections
    input  logic        det_valid,
    input  logic [5:0]  det_carrier,
    input  logic [2:0]  det_hypothesis,
    input  logic [5:0]  det_start,
    input  logic [15:0] det_corr_i,
    input  logic [15:0] det_corr_q,

    // Ring reads
    output logic        demod_rd_req,
    output logic [5:0]  demod_rd_carrier,
    output logic [3:0]  demod_rd_word,
    input  logic        demod_rd_gnt,
    input  logic        demod_rd_valid,
    input  logic [63:0] ring_rd_data,

    // Dispatcher
    input  logic        dec_available,
    output logic        slot_open,
    output logic [1:0]  slot_open_id,
    output logic [31:0] slot_meta,
    output logic        llr_valid,
    input  logic        llr_ready,
    output logic [95:0] llr_data,
    output logic [1:0]  llr_slot,
    output logic        llr_last,

    output logic        evt_burst_lost
);

    logic [15:0] open_corr;
    logic [3:0]  ready;
    logic        take;
    logic [1:0]  take_slot;
    logic        advance;
    logic [1:0]  slot;
    logic [3:0]  carrier;
    logic [2:0]  hypothesis;
    logic [5:0]  last_index;
    logic [4:0]  column;

    demod_slots u_slots (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .flush          (flush),
        .det_valid      (det_valid),
        .det_carrier    (det_carrier),
        .det_hypothesis (det_hypothesis),
        .det_start      (det_start),
        .det_corr_i     (det_corr_i),
        .det_corr_q     (det_corr_q),
        .smp_valid      (smp_valid),
        .smp_carrier    (smp_carrier),
        .smp_index      (smp_index),
        .dec_available  (dec_available),
        .slot_open      (slot_open),
        .slot_open_id   (slot_open_id),
        .slot_meta      (slot_meta),
        .evt_burst_lost (evt_burst_lost),
        .open_corr      (open_corr),
        .ready          (ready),
        .take           (take),
        .take_slot      (take_slot),
        .advance        (advance),
        .slot           (slot),
        .carrier        (carrier),
        .hypothesis     (hypothesis),
        .last_index     (last_index),
        .column         (column)
    );

    // Datapath control
    logic               cordic_start;
    logic               cordic_vectoring;
    logic        [7:0]  cordic_i;
    logic        [7:0]  cordic_q;
    logic        [11:0] cordic_angle;
    logic               cordic_done;
    logic signed [11:0] cordic_x;
    logic signed [11:0] cordic_y;
    logic        [11:0] cordic_result;
    logic        [7:0]  corr_i;
    logic        [7:0]  corr_q;
    logic               slot_narrow;
    logic        [14:0] error_sum;
    logic               load;
    logic               seed_init;
    logic               seed_finish;
    logic               capture;
    logic               update;
    logic               predict;
    logic        [1:0]  gear;
    logic               sum_clear;
    logic               store;
    logic               narrow;
    logic               correction_write;
    logic        [3:0]  correction_word;
    logic               correction_select;
    logic        [1:0]  lane_offset;
    logic               correction_compute;
    logic        [11:0] rotation_angle;
    logic               llr_push;
    logic               llr_use_q;
    logic        [9:0]  phase;
    logic        [9:0]  frequency;

    demod_engine u_engine (
        .clk                (clk),
        .rst_n              (rst_n),
        .flush              (flush),
        .ready              (ready),
        .take               (take),
        .take_slot          (take_slot),
        .advance            (advance),
        .slot               (slot),
        .carrier            (carrier),
        .last_index         (last_index),
        .column             (column),
        .demod_rd_req       (demod_rd_req),
        .demod_rd_carrier   (demod_rd_carrier),
        .demod_rd_word      (demod_rd_word),
        .demod_rd_gnt       (demod_rd_gnt),
        .demod_rd_valid     (demod_rd_valid),
        .ring_rd_data       (ring_rd_data),
        .cordic_start       (cordic_start),
        .cordic_vectoring   (cordic_vectoring),
        .cordic_i           (cordic_i),
        .cordic_q           (cordic_q),
        .cordic_angle       (cordic_angle),
        .cordic_done        (cordic_done),
        .corr_i             (corr_i),
        .corr_q             (corr_q),
        .slot_narrow        (slot_narrow),
        .error_sum          (error_sum),
        .load               (load),
        .seed_init          (seed_init),
        .seed_finish        (seed_finish),
        .capture            (capture),
        .update             (update),
        .predict            (predict),
        .gear               (gear),
        .sum_clear          (sum_clear),
        .store              (store),
        .narrow             (narrow),
        .correction_write   (correction_write),
        .correction_word    (correction_word),
        .correction_select  (correction_select),
        .lane_offset        (lane_offset),
        .correction_compute (correction_compute),
        .rotation_angle     (rotation_angle),
        .llr_push           (llr_push),
        .llr_use_q          (llr_use_q),
        .llr_valid          (llr_valid),
        .llr_ready          (llr_ready),
        .llr_last           (llr_last)
    );

    assign llr_slot = slot;

    demod_cordic u_cordic (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .start     (cordic_start),
        .vectoring (cordic_vectoring),
        .in_i      (cordic_i),
        .in_q      (cordic_q),
        .angle     (cordic_angle),
        .done      (cordic_done),
        .out_x     (cordic_x),
        .out_y     (cordic_y),
        .out_angle (cordic_result)
    );

    demod_tracker u_tracker (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .open            (slot_open),
        .open_slot       (slot_open_id),
        .open_corr       (open_corr),
        .slot            (slot),
        .load            (load),
        .seed_init       (seed_init),
        .seed_hypothesis (hypothesis),
        .seed_finish     (seed_finish),
        .seed_angle      (cordic_result),
        .capture         (capture),
        .angle           (cordic_result),
        .update          (update),
        .predict         (predict),
        .gear            (gear),
        .sum_clear       (sum_clear),
        .store           (store),
        .store_narrow    (narrow),
        .corr_i          (corr_i),
        .corr_q          (corr_q),
        .slot_narrow     (slot_narrow),
        .phase           (phase),
        .frequency       (frequency),
        .error_sum       (error_sum)
    );

    demod_corrections u_corrections (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .write       (correction_write),
        .write_word  (correction_word),
        .phase       (phase),
        .frequency   (frequency),
        .select      (correction_select),
        .read_word   (correction_word),
        .lane_offset (lane_offset),
        .compute     (correction_compute),
        .angle       (rotation_angle)
    );

    demod_llr u_llr (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .push    (llr_push),
        .use_q   (llr_use_q),
        .x       (cordic_x),
        .y       (cordic_y),
        .word    (llr_data)
    );

endmodule
