// Henan-RX top level: receiver, decoder pool, output, registers, BIST and TAP
module henan_rx #(
    parameter int LANES = 3
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        apb_pclk,
    input  logic        apb_presetn,
    input  logic        jtag_tck,
    input  logic        jtag_trst_n,
    input  logic [31:0] s_axis_tdata,
    input  logic        s_axis_tvalid,
    output logic        s_axis_tready,
    output logic [63:0] m_axis_tdata,
    output logic        m_axis_tvalid,
    input  logic        m_axis_tready,
    output logic        m_axis_tlast,
    output logic        m_axis_tuser,
    input  logic [11:0] apb_paddr,
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,
    output logic        irq,
    input  logic        jtag_tms,
    input  logic        jtag_tdi,
    output logic        jtag_tdo,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [27:0] scan_in,
    output logic [27:0] scan_out
);

    // Clocks and resets
    logic         apb_clock;
    logic         tap_clock;
    logic         core_rst_n;
    logic         apb_rst_n;
    logic         apb_core_rst_n;
    logic         tap_rst_n;

    // Configuration and events
    logic [63:0]  cfg_search_mask;
    logic [7:0]   cfg_threshold;
    logic [4:0]   cfg_max_iter;
    logic         cfg_early_stop;
    logic         evt_burst_detected;
    logic         evt_burst_lost;
    logic         evt_delivered_good;
    logic         evt_delivered_failed;
    logic         evt_crc_error;
    logic         evt_bist_done;

    // BIST
    logic         flush;
    logic         bist_run;
    logic         start_request;
    logic         start_acknowledge;
    logic         start_armed;
    logic         status_done;
    logic         status_running;
    logic [17:0]  status_fail;
    logic [20:0]  bist_status;
    logic         ring_bist_en;
    logic         ring_bist_men;
    logic         ring_bist_wen;
    logic         ring_bist_ren;
    logic [8:0]   ring_bist_addr;
    logic         ring_bist_din;
    logic [127:0] ring_bist_rdata;
    logic         bist_en;
    logic         bist_men;
    logic         bist_wen;
    logic         bist_ren;
    logic [9:0]   bist_addr;
    logic         bist_din;
    logic         bist_clear;
    logic [15:0]  dec_bist_fail;

    // Input to ring
    logic         sample_valid;
    logic         sample_ready;
    logic [21:0]  sample_data;
    logic         offer_valid;
    logic [5:0]   offer_carrier;
    logic [5:0]   offer_index;
    logic         sample_hold;

    // Ring notifications and reads
    logic         smp_valid;
    logic [5:0]   smp_carrier;
    logic [5:0]   smp_index;
    logic         search_rd_req;
    logic [5:0]   search_rd_carrier;
    logic [3:0]   search_rd_word;
    logic         search_rd_gnt;
    logic         search_rd_valid;
    logic         demod_rd_req;
    logic [5:0]   demod_rd_carrier;
    logic [3:0]   demod_rd_word;
    logic         demod_rd_gnt;
    logic         demod_rd_valid;
    logic [63:0]  ring_rd_data;

    // Detections
    logic         det_valid;
    logic [5:0]   det_carrier;
    logic [2:0]   det_hypothesis;
    logic [5:0]   det_start;
    logic [15:0]  det_corr_i;
    logic [15:0]  det_corr_q;

    // Demodulator to dispatcher
    logic         dec_available;
    logic         slot_open;
    logic [1:0]   slot_open_id;
    logic [31:0]  slot_meta;
    logic         llr_valid;
    logic         llr_ready;
    logic [95:0]  llr_data;
    logic [1:0]   llr_slot;
    logic         llr_last;

    // Decoder pool
    logic [3:0]   dec_clk_en;
    logic [3:0]   dec_llr_valid;
    logic [3:0]   dec_llr_ready;
    logic [95:0]  dec_llr_data;
    logic [3:0]   dec_dout_valid;
    logic [3:0]   dec_dout_ready;
    logic [127:0] dec_dout_data;
    logic [3:0]   dec_dout_last;
    logic [3:0]   dec_load_free;
    logic [3:0]   dec_busy;

    // Dispatcher to output
    logic         beat_valid;
    logic         beat_ready;
    logic [31:0]  beat_data;

    // In test mode the APB and TAP flops run on clk, so that they shift in
    // the top's chains.
    clock_mux u_apb_clock_mux (
        .func_clk    (apb_pclk),
        .test_clk    (clk),
        .test_select (test_mode),
        .clk_out     (apb_clock)
    );

    clock_mux u_tap_clock_mux (
        .func_clk    (jtag_tck),
        .test_clk    (clk),
        .test_select (test_mode),
        .clk_out     (tap_clock)
    );

    reset_sync u_core_reset (
        .clk        (clk),
        .rst_n_raw  (rst_n),
        .test_mode  (test_mode),
        .rst_n_sync (core_rst_n)
    );

    reset_sync u_apb_reset (
        .clk        (apb_clock),
        .rst_n_raw  (apb_presetn),
        .test_mode  (test_mode),
        .rst_n_sync (apb_rst_n)
    );

    // The APB side learns of a core reset at once, so that no access can
    // complete while the core is in reset.
    reset_sync u_apb_core_reset (
        .clk        (apb_clock),
        .rst_n_raw  (rst_n & apb_presetn),
        .test_mode  (test_mode),
        .rst_n_sync (apb_core_rst_n)
    );

    reset_sync u_tap_reset (
        .clk        (tap_clock),
        .rst_n_raw  (jtag_trst_n),
        .test_mode  (test_mode),
        .rst_n_sync (tap_rst_n)
    );

    // Receiver
    rx_input u_rx_input (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .flush         (flush),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready),
        .sample_valid  (sample_valid),
        .sample_ready  (sample_ready),
        .sample_data   (sample_data)
    );

    sample_ring u_sample_ring (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .flush             (flush),
        .sample_valid      (sample_valid),
        .sample_ready      (sample_ready),
        .sample_data       (sample_data),
        .offer_valid       (offer_valid),
        .offer_carrier     (offer_carrier),
        .offer_index       (offer_index),
        .sample_hold       (sample_hold),
        .smp_valid         (smp_valid),
        .smp_carrier       (smp_carrier),
        .smp_index         (smp_index),
        .search_rd_req     (search_rd_req),
        .search_rd_carrier (search_rd_carrier),
        .search_rd_word    (search_rd_word),
        .search_rd_gnt     (search_rd_gnt),
        .search_rd_valid   (search_rd_valid),
        .demod_rd_req      (demod_rd_req),
        .demod_rd_carrier  (demod_rd_carrier),
        .demod_rd_word     (demod_rd_word),
        .demod_rd_gnt      (demod_rd_gnt),
        .demod_rd_valid    (demod_rd_valid),
        .ring_rd_data      (ring_rd_data),
        .ring_bist_en      (ring_bist_en),
        .ring_bist_men     (ring_bist_men),
        .ring_bist_wen     (ring_bist_wen),
        .ring_bist_ren     (ring_bist_ren),
        .ring_bist_addr    (ring_bist_addr),
        .ring_bist_din     (ring_bist_din),
        .ring_bist_rdata   (ring_bist_rdata)
    );

    acq_search #(
        .LANES (LANES)
    ) u_acq_search (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .flush              (flush),
        .cfg_search_mask    (cfg_search_mask),
        .cfg_threshold      (cfg_threshold),
        .offer_valid        (offer_valid),
        .offer_carrier      (offer_carrier),
        .offer_index        (offer_index),
        .sample_hold        (sample_hold),
        .smp_valid          (smp_valid),
        .smp_carrier        (smp_carrier),
        .smp_index          (smp_index),
        .search_rd_req      (search_rd_req),
        .search_rd_carrier  (search_rd_carrier),
        .search_rd_word     (search_rd_word),
        .search_rd_gnt      (search_rd_gnt),
        .search_rd_valid    (search_rd_valid),
        .ring_rd_data       (ring_rd_data),
        .det_valid          (det_valid),
        .det_carrier        (det_carrier),
        .det_hypothesis     (det_hypothesis),
        .det_start          (det_start),
        .det_corr_i         (det_corr_i),
        .det_corr_q         (det_corr_q),
        .evt_burst_detected (evt_burst_detected)
    );

    burst_demod u_burst_demod (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .flush            (flush),
        .smp_valid        (smp_valid),
        .smp_carrier      (smp_carrier),
        .smp_index        (smp_index),
        .det_valid        (det_valid),
        .det_carrier      (det_carrier),
        .det_hypothesis   (det_hypothesis),
        .det_start        (det_start),
        .det_corr_i       (det_corr_i),
        .det_corr_q       (det_corr_q),
        .demod_rd_req     (demod_rd_req),
        .demod_rd_carrier (demod_rd_carrier),
        .demod_rd_word    (demod_rd_word),
        .demod_rd_gnt     (demod_rd_gnt),
        .demod_rd_valid   (demod_rd_valid),
        .ring_rd_data     (ring_rd_data),
        .dec_available    (dec_available),
        .slot_open        (slot_open),
        .slot_open_id     (slot_open_id),
        .slot_meta        (slot_meta),
        .llr_valid        (llr_valid),
        .llr_ready        (llr_ready),
        .llr_data         (llr_data),
        .llr_slot         (llr_slot),
        .llr_last         (llr_last),
        .evt_burst_lost   (evt_burst_lost)
    );

    // Decoder pool
    dispatcher u_dispatcher (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .flush          (flush),
        .bist_run       (bist_run),
        .dec_available  (dec_available),
        .slot_open      (slot_open),
        .slot_open_id   (slot_open_id),
        .slot_meta      (slot_meta),
        .llr_valid      (llr_valid),
        .llr_ready      (llr_ready),
        .llr_data       (llr_data),
        .llr_slot       (llr_slot),
        .llr_last       (llr_last),
        .dec_clk_en     (dec_clk_en),
        .dec_llr_valid  (dec_llr_valid),
        .dec_llr_ready  (dec_llr_ready),
        .dec_llr_data   (dec_llr_data),
        .dec_dout_valid (dec_dout_valid),
        .dec_dout_ready (dec_dout_ready),
        .dec_dout_data  (dec_dout_data),
        .dec_dout_last  (dec_dout_last),
        .dec_load_free  (dec_load_free),
        .dec_busy       (dec_busy),
        .beat_valid     (beat_valid),
        .beat_ready     (beat_ready),
        .beat_data      (beat_data)
    );

    ldpc_dec u_dec0 (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .clk_en         (dec_clk_en[0]),
        .llr_valid      (dec_llr_valid[0]),
        .llr_ready      (dec_llr_ready[0]),
        .llr_data       (dec_llr_data),
        .dout_valid     (dec_dout_valid[0]),
        .dout_ready     (dec_dout_ready[0]),
        .dout_data      (dec_dout_data[31:0]),
        .dout_last      (dec_dout_last[0]),
        .cfg_max_iter   (cfg_max_iter),
        .cfg_early_stop (cfg_early_stop),
        .sts_load_free  (dec_load_free[0]),
        .sts_busy       (dec_busy[0]),
        .bist_en        (bist_en),
        .bist_men       (bist_men),
        .bist_wen       (bist_wen),
        .bist_ren       (bist_ren),
        .bist_addr      (bist_addr),
        .bist_din       (bist_din),
        .bist_clear     (bist_clear),
        .bist_fail      (dec_bist_fail[3:0]),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in[9:4]),
        .scan_out       (scan_out[9:4])
    );

    ldpc_dec u_dec1 (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .clk_en         (dec_clk_en[1]),
        .llr_valid      (dec_llr_valid[1]),
        .llr_ready      (dec_llr_ready[1]),
        .llr_data       (dec_llr_data),
        .dout_valid     (dec_dout_valid[1]),
        .dout_ready     (dec_dout_ready[1]),
        .dout_data      (dec_dout_data[63:32]),
        .dout_last      (dec_dout_last[1]),
        .cfg_max_iter   (cfg_max_iter),
        .cfg_early_stop (cfg_early_stop),
        .sts_load_free  (dec_load_free[1]),
        .sts_busy       (dec_busy[1]),
        .bist_en        (bist_en),
        .bist_men       (bist_men),
        .bist_wen       (bist_wen),
        .bist_ren       (bist_ren),
        .bist_addr      (bist_addr),
        .bist_din       (bist_din),
        .bist_clear     (bist_clear),
        .bist_fail      (dec_bist_fail[7:4]),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in[15:10]),
        .scan_out       (scan_out[15:10])
    );

    ldpc_dec u_dec2 (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .clk_en         (dec_clk_en[2]),
        .llr_valid      (dec_llr_valid[2]),
        .llr_ready      (dec_llr_ready[2]),
        .llr_data       (dec_llr_data),
        .dout_valid     (dec_dout_valid[2]),
        .dout_ready     (dec_dout_ready[2]),
        .dout_data      (dec_dout_data[95:64]),
        .dout_last      (dec_dout_last[2]),
        .cfg_max_iter   (cfg_max_iter),
        .cfg_early_stop (cfg_early_stop),
        .sts_load_free  (dec_load_free[2]),
        .sts_busy       (dec_busy[2]),
        .bist_en        (bist_en),
        .bist_men       (bist_men),
        .bist_wen       (bist_wen),
        .bist_ren       (bist_ren),
        .bist_addr      (bist_addr),
        .bist_din       (bist_din),
        .bist_clear     (bist_clear),
        .bist_fail      (dec_bist_fail[11:8]),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in[21:16]),
        .scan_out       (scan_out[21:16])
    );

    ldpc_dec u_dec3 (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .clk_en         (dec_clk_en[3]),
        .llr_valid      (dec_llr_valid[3]),
        .llr_ready      (dec_llr_ready[3]),
        .llr_data       (dec_llr_data),
        .dout_valid     (dec_dout_valid[3]),
        .dout_ready     (dec_dout_ready[3]),
        .dout_data      (dec_dout_data[127:96]),
        .dout_last      (dec_dout_last[3]),
        .cfg_max_iter   (cfg_max_iter),
        .cfg_early_stop (cfg_early_stop),
        .sts_load_free  (dec_load_free[3]),
        .sts_busy       (dec_busy[3]),
        .bist_en        (bist_en),
        .bist_men       (bist_men),
        .bist_wen       (bist_wen),
        .bist_ren       (bist_ren),
        .bist_addr      (bist_addr),
        .bist_din       (bist_din),
        .bist_clear     (bist_clear),
        .bist_fail      (dec_bist_fail[15:12]),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in[27:22]),
        .scan_out       (scan_out[27:22])
    );

    // Output
    tx_output u_tx_output (
        .clk                  (clk),
        .rst_n                (core_rst_n),
        .flush                (flush),
        .beat_valid           (beat_valid),
        .beat_ready           (beat_ready),
        .beat_data            (beat_data),
        .m_axis_tdata         (m_axis_tdata),
        .m_axis_tvalid        (m_axis_tvalid),
        .m_axis_tready        (m_axis_tready),
        .m_axis_tlast         (m_axis_tlast),
        .m_axis_tuser         (m_axis_tuser),
        .evt_delivered_good   (evt_delivered_good),
        .evt_delivered_failed (evt_delivered_failed),
        .evt_crc_error        (evt_crc_error)
    );

    // Registers
    apb_regs u_apb_regs (
        .clk                  (clk),
        .rst_n                (core_rst_n),
        .apb_pclk             (apb_clock),
        .apb_presetn          (apb_rst_n),
        .apb_core_rst_n       (apb_core_rst_n),
        .apb_paddr            (apb_paddr),
        .apb_psel             (apb_psel),
        .apb_penable          (apb_penable),
        .apb_pwrite           (apb_pwrite),
        .apb_pwdata           (apb_pwdata),
        .apb_prdata           (apb_prdata),
        .apb_pready           (apb_pready),
        .apb_pslverr          (apb_pslverr),
        .irq                  (irq),
        .cfg_search_mask      (cfg_search_mask),
        .cfg_threshold        (cfg_threshold),
        .cfg_max_iter         (cfg_max_iter),
        .cfg_early_stop       (cfg_early_stop),
        .evt_burst_detected   (evt_burst_detected),
        .evt_job_dropped      (1'b0),  // the search holds its input rather than drop a job
        .evt_burst_lost       (evt_burst_lost),
        .evt_delivered_good   (evt_delivered_good),
        .evt_delivered_failed (evt_delivered_failed),
        .evt_crc_error        (evt_crc_error),
        .evt_bist_done        (evt_bist_done),
        .bist_status          (bist_status)
    );

    // Memory BIST and TAP
    mbist_ctrl u_mbist_ctrl (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .start_request     (start_request),
        .start_acknowledge (start_acknowledge),
        .start_armed       (start_armed),
        .flush             (flush),
        .bist_run          (bist_run),
        .ring_bist_en      (ring_bist_en),
        .ring_bist_men     (ring_bist_men),
        .ring_bist_wen     (ring_bist_wen),
        .ring_bist_ren     (ring_bist_ren),
        .ring_bist_addr    (ring_bist_addr),
        .ring_bist_din     (ring_bist_din),
        .ring_bist_rdata   (ring_bist_rdata),
        .bist_en           (bist_en),
        .bist_men          (bist_men),
        .bist_wen          (bist_wen),
        .bist_ren          (bist_ren),
        .bist_addr         (bist_addr),
        .bist_din          (bist_din),
        .bist_clear        (bist_clear),
        .dec_bist_fail     (dec_bist_fail),
        .status_done       (status_done),
        .status_running    (status_running),
        .status_fail       (status_fail),
        .bist_status       (bist_status),
        .evt_bist_done     (evt_bist_done)
    );

    jtag_tap u_jtag_tap (
        .tck               (tap_clock),
        .trst_n            (jtag_trst_n),
        .trst_sync_n       (tap_rst_n),
        .tms               (jtag_tms),
        .tdi               (jtag_tdi),
        .tdo               (jtag_tdo),
        .start_request     (start_request),
        .start_acknowledge (start_acknowledge),
        .start_armed       (start_armed),
        .status_done       (status_done),
        .status_running    (status_running),
        .status_fail       (status_fail)
    );

    // The top's own chains are stitched by the flow
    assign scan_out[3:0] = 4'd0;

endmodule
