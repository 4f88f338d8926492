// Sample ring: the last 64 samples of every carrier in two 512 x 64 SRAMs.
// A sample takes one cycle to look up and bump its carrier's count, and is
// written in the next with the bit mask of its 16-bit lane. The search can
// hold the write back, and the FIFO then waits behind it. That write owns
// the SRAMs for the cycle, otherwise the search and then the demodulator may
// read. Read data is registered after a 2:1 choice between the SRAMs and so
// appears two cycles after the grant.
module sample_ring (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         flush,

    input  logic         sample_valid,
    output logic         sample_ready,
    input  logic [21:0]  sample_data,

    output logic         offer_valid,
    output logic [5:0]   offer_carrier,
    output logic [5:0]   offer_index,
    input  logic         sample_hold,

    output logic         smp_valid,
    output logic [5:0]   smp_carrier,
    output logic [5:0]   smp_index,

    input  logic         search_rd_req,
    input  logic [5:0]   search_rd_carrier,
    input  logic [3:0]   search_rd_word,
    output logic         search_rd_gnt,
    input  logic         demod_rd_req,
    input  logic [5:0]   demod_rd_carrier,
    input  logic [3:0]   demod_rd_word,
    output logic         demod_rd_gnt,
    output logic [63:0]  ring_rd_data,
    output logic         search_rd_valid,
    output logic         demod_rd_valid,

    input  logic         ring_bist_en,
    input  logic         ring_bist_men,
    input  logic         ring_bist_wen,
    input  logic         ring_bist_ren,
    input  logic [8:0]   ring_bist_addr,
    input  logic         ring_bist_din,
    output logic [127:0] ring_bist_rdata
);

    logic [5:0]  count [64];
    logic [5:0]  carrier_count;
    logic        accept;

    logic        write_valid;
    logic        write_go;
    logic [5:0]  write_carrier;
    logic [5:0]  write_index;
    logic [15:0] write_sample;
    logic [63:0] write_mask;

    logic        read_grant;
    logic [5:0]  read_carrier;
    logic [3:0]  read_word;
    logic        read_sram;
    logic        search_pending;
    logic        demod_pending;

    logic [1:0]  sram_enable;
    logic [8:0]  sram_addr;
    logic [63:0] sram_rd_data [2];

    // Count lookup
    assign sample_ready = ~flush & ~(write_valid & sample_hold);
    assign accept = sample_valid & sample_ready;
    assign carrier_count = count[sample_data[21:16]];

    // A flush clears every count, so all 64 share one masked next value
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int c = 0; c < 64; c++) begin
                count[c] <= 6'd0;
            end
        end else begin
            for (int c = 0; c < 64; c++) begin
                if (flush | (accept & (sample_data[21:16] == 6'(c)))) begin
                    count[c] <= (carrier_count + 6'd1) & {6{~flush}};
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
        end else begin
            write_valid <= accept | (write_valid & sample_hold & ~flush);
        end
    end

    always_ff @(posedge clk) begin
        if (accept) begin
            write_carrier <= sample_data[21:16];
            write_index <= carrier_count;
            write_sample <= sample_data[15:0];
        end
    end

    // Write, unless the search holds it
    assign offer_valid = write_valid;
    assign offer_carrier = write_carrier;
    assign offer_index = write_index;
    assign write_go = write_valid & ~sample_hold;

    // Write notification, after the SRAM has taken the write
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            smp_valid <= 1'b0;
        end else begin
            smp_valid <= write_go & ~flush;
        end
    end

    always_ff @(posedge clk) begin
        if (write_go) begin
            smp_carrier <= write_carrier;
            smp_index <= write_index;
        end
    end

    // Arbitration
    assign search_rd_gnt = search_rd_req & ~write_go & ~flush;
    assign demod_rd_gnt = demod_rd_req & ~search_rd_req & ~write_go & ~flush;
    assign read_grant = search_rd_gnt | demod_rd_gnt;
    assign read_carrier = search_rd_req ? search_rd_carrier : demod_rd_carrier;
    assign read_word = search_rd_req ? search_rd_word : demod_rd_word;

    // SRAM ports
    always_comb begin
        for (int l = 0; l < 4; l++) begin
            write_mask[16 * l +: 16] = {16{write_index[1:0] == 2'(l)}};
        end
    end

    assign sram_addr = write_go ? {write_carrier[4:0], write_index[5:2]} : {read_carrier[4:0], read_word};
    assign sram_enable[0] = ~flush & (write_go ? ~write_carrier[5] : read_grant & ~read_carrier[5]);
    assign sram_enable[1] = ~flush & (write_go ? write_carrier[5] : read_grant & read_carrier[5]);

    for (genvar s = 0; s < 2; s++) begin : g_sram
        sram_1p_512x64 u_sram (
            .clk          (clk),
            .enable       (sram_enable[s]),
            .write        (write_go),
            .addr         (sram_addr),
            .wr_data      ({4{write_sample}}),
            .wr_mask      (write_mask),
            .rd_data      (sram_rd_data[s]),
            .bist_en      (ring_bist_en),
            .bist_men     (ring_bist_men),
            .bist_wen     (ring_bist_wen),
            .bist_ren     (ring_bist_ren),
            .bist_addr    (ring_bist_addr),
            .bist_wr_data ({64{ring_bist_din}})
        );
    end

    assign ring_bist_rdata = {sram_rd_data[1], sram_rd_data[0]};

    // Read return
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            search_pending <= 1'b0;
            demod_pending <= 1'b0;
            search_rd_valid <= 1'b0;
            demod_rd_valid <= 1'b0;
        end else begin
            search_pending <= search_rd_gnt;
            demod_pending <= demod_rd_gnt;
            search_rd_valid <= search_pending & ~flush;
            demod_rd_valid <= demod_pending & ~flush;
        end
    end

    always_ff @(posedge clk) begin
        if (read_grant) begin
            read_sram <= read_carrier[5];
        end
    end

    always_ff @(posedge clk) begin
        if (search_pending | demod_pending) begin
            ring_rd_data <= sram_rd_data[read_sram];
        end
    end

endmodule
