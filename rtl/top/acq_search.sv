// Pilot-aided acquisition search.
// A carrier in the search mask queues a job every 32 samples. A job copies the
// carrier's 16 ring words into the snapshot, oldest first, then streams the
// 64 samples to all lanes once per pass, each lane taking one Doppler-rate
// hypothesis, until all 8 are done. After each pass the lane peaks are merged
// into the job's peak, and the last merge hands the peak to the threshold test.
// No job is dropped: the ring's write of a sample waits while its carrier's
// window is still to be copied, or while its own job would find no room.
module acq_search #(
    parameter int LANES = 2
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        flush,

    input  logic [63:0] cfg_search_mask,
    input  logic [7:0]  cfg_threshold,

    input  logic        offer_valid,
    input  logic [5:0]  offer_carrier,
    input  logic [5:0]  offer_index,
    output logic        sample_hold,

    input  logic        smp_valid,
    input  logic [5:0]  smp_carrier,
    input  logic [5:0]  smp_index,

    output logic        search_rd_req,
    output logic [5:0]  search_rd_carrier,
    output logic [3:0]  search_rd_word,
    input  logic        search_rd_gnt,
    input  logic [63:0] ring_rd_data,
    input  logic        search_rd_valid,

    output logic        det_valid,
    output logic [5:0]  det_carrier,
    output logic [2:0]  det_hypothesis,
    output logic [5:0]  det_start,
    output logic [15:0] det_corr_i,
    output logic [15:0] det_corr_q,

    output logic        evt_burst_detected
);

    localparam int PASSES = (8 + LANES - 1) / LANES;
    localparam int LATENCY = 9;

    // Job trigger, decided as the ring writes the sample, once the carrier
    // has 64 samples since reset or flush
    logic [63:0] filled;
    logic        offer_trigger;
    logic        taken;
    logic        trigger;
    logic [5:0]  trigger_oldest;

    assign offer_trigger = cfg_search_mask[offer_carrier] & (filled[offer_carrier] | (offer_index == 6'd63))
                         & (offer_index[4:0] + 5'd1 == offer_carrier[4:0]);
    assign taken = offer_valid & ~sample_hold & ~flush;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            filled <= 64'd0;
        end else if (flush) begin
            filled <= 64'd0;
        end else if (taken & (offer_index == 6'd63)) begin
            filled[offer_carrier] <= 1'b1;
        end
    end

    // The trigger reaches the queue with the write notification
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            trigger <= 1'b0;
        end else begin
            trigger <= taken & offer_trigger;
        end
    end

    assign trigger_oldest = smp_index + 6'd1;

    // Queue of two waiting jobs, entry 0 the older
    logic       queue_valid [2];
    logic [5:0] queue_carrier [2];
    logic [5:0] queue_oldest [2];
    logic       pop;

    // Job being copied
    logic       copy_active;
    logic [5:0] copy_carrier;
    logic [5:0] copy_oldest;
    logic [4:0] granted;
    logic [4:0] received;
    logic       copy_done;
    logic [1:0] outstanding;

    // Job being searched
    logic       preparing;
    logic       running;
    logic [5:0] job_carrier;
    logic [5:0] job_oldest;
    logic [5:0] sample_number;
    logic [1:0] pass;
    logic       last_read;
    logic       can_start;

    assign last_read = running & (sample_number == 6'd63) & (pass == 2'(PASSES - 1));
    assign can_start = ~copy_active & ~preparing & (outstanding == 2'd0) & (~running | last_read);
    assign pop = can_start & queue_valid[0];

    // Input hold
    logic       carrier_pending;
    logic [1:0] jobs_waiting;

    assign carrier_pending = (queue_valid[0] & (queue_carrier[0] == offer_carrier))
                           | (queue_valid[1] & (queue_carrier[1] == offer_carrier))
                           | (copy_active & (copy_carrier == offer_carrier))
                           | (trigger & (smp_carrier == offer_carrier));
    assign jobs_waiting = 2'(queue_valid[0]) + 2'(queue_valid[1]) + 2'(trigger);
    assign sample_hold = carrier_pending | (offer_trigger & (jobs_waiting >= 2'd2));

    // Queue update
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_valid[0] <= 1'b0;
            queue_valid[1] <= 1'b0;
        end else if (flush) begin
            queue_valid[0] <= 1'b0;
            queue_valid[1] <= 1'b0;
        end else begin
            if (queue_valid[0] & ~pop) begin
                queue_valid[0] <= 1'b1;
                queue_valid[1] <= queue_valid[1] | trigger;
            end else if (queue_valid[1]) begin
                queue_valid[0] <= 1'b1;
                queue_valid[1] <= trigger;
            end else begin
                queue_valid[0] <= trigger;
                queue_valid[1] <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (queue_valid[0] & ~pop) begin
            if (~queue_valid[1]) begin
                queue_carrier[1] <= smp_carrier;
                queue_oldest[1] <= trigger_oldest;
            end
        end else if (queue_valid[1]) begin
            queue_carrier[0] <= queue_carrier[1];
            queue_oldest[0] <= queue_oldest[1];
            queue_carrier[1] <= smp_carrier;
            queue_oldest[1] <= trigger_oldest;
        end else begin
            queue_carrier[0] <= smp_carrier;
            queue_oldest[0] <= trigger_oldest;
        end
    end

    // The hold keeps room for every job on its way, and no sample of a
    // carrier reaches the ring while its window waits to be copied
    trigger_written: assert property (@(posedge clk) disable iff (!rst_n || flush) !trigger || smp_valid);
    queue_room: assert property (@(posedge clk) disable iff (!rst_n || flush) !(trigger && queue_valid[1] && !pop));
    window_kept: assert property (@(posedge clk) disable iff (!rst_n || flush)
        !(smp_valid && ((queue_valid[0] && queue_carrier[0] == smp_carrier)
                        || (queue_valid[1] && queue_carrier[1] == smp_carrier)
                        || (copy_active && copy_carrier == smp_carrier))));

    // Copy
    assign search_rd_req = copy_active & ~granted[4] & ~flush;
    assign search_rd_carrier = copy_carrier;
    assign search_rd_word = copy_oldest[5:2] + granted[3:0];
    assign copy_done = copy_active & search_rd_valid & (received == 5'd15);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            copy_active <= 1'b0;
            outstanding <= 2'd0;
        end else if (flush) begin
            copy_active <= 1'b0;
            outstanding <= 2'd0;
        end else begin
            outstanding <= {outstanding[0], search_rd_gnt};
            if (pop) begin
                copy_active <= 1'b1;
            end else if (copy_done) begin
                copy_active <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (pop) begin
            copy_carrier <= queue_carrier[0];
            copy_oldest <= queue_oldest[0];
            granted <= 5'd0;
            received <= 5'd0;
        end else begin
            if (search_rd_gnt) begin
                granted <= granted + 5'd1;
            end
            if (search_rd_valid) begin
                received <= received + 5'd1;
            end
        end
    end

    logic [9:0] snapshot_sample;

    acq_snapshot u_snapshot (
        .clk          (clk),
        .write_enable (copy_active & search_rd_valid),
        .write_data   (ring_rd_data),
        .prepare      (preparing),
        .oldest_lane  (job_oldest[1:0]),
        .read_enable  (running),
        .read_lane    (job_oldest[1:0] + sample_number[1:0]),
        .read_sample  (snapshot_sample)
    );

    // Passes, after one cycle to line up the snapshot lanes
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            preparing <= 1'b0;
            running <= 1'b0;
        end else if (flush) begin
            preparing <= 1'b0;
            running <= 1'b0;
        end else begin
            preparing <= copy_done;
            if (preparing) begin
                running <= 1'b1;
            end else if (last_read) begin
                running <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (copy_done) begin
            job_carrier <= copy_carrier;
            job_oldest <= copy_oldest;
            sample_number <= 6'd0;
            pass <= 2'd0;
        end else if (running) begin
            sample_number <= sample_number + 6'd1;
            if (sample_number == 6'd63) begin
                pass <= pass + 2'd1;
            end
        end
    end

    // Control pipeline from the snapshot read to the lane peaks
    logic                 stage_valid [LATENCY + 1];
    logic                 stage_candidate [LATENCY + 1];
    logic                 stage_last [LATENCY + 1];
    logic                 stage_first_pass [4];
    logic                 stage_first_sample [3];
    logic [1:0]           sample_pass;
    logic [10:0]          time_square;
    logic [5:0]           time_offset;
    logic                 lanes_enable;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int s = 1; s <= LATENCY; s++) begin
                stage_valid[s] <= 1'b0;
            end
        end else if (flush) begin
            for (int s = 1; s <= LATENCY; s++) begin
                stage_valid[s] <= 1'b0;
            end
        end else begin
            stage_valid[1] <= running;
            for (int s = 2; s <= LATENCY; s++) begin
                stage_valid[s] <= stage_valid[s - 1];
            end
        end
    end

    assign stage_valid[0] = running;
    assign stage_candidate[0] = running & (sample_number >= 6'd31);
    assign stage_last[0] = running & (sample_number == 6'd63);
    assign stage_first_pass[0] = running & (pass == 2'd0);
    assign stage_first_sample[0] = running & (sample_number == 6'd0);

    always_ff @(posedge clk) begin
        for (int s = 1; s <= LATENCY; s++) begin
            stage_candidate[s] <= stage_candidate[s - 1] & stage_valid[s - 1];
            stage_last[s] <= stage_last[s - 1] & stage_valid[s - 1];
        end
        for (int s = 1; s < 4; s++) begin
            stage_first_pass[s] <= stage_first_pass[s - 1] & stage_valid[s - 1];
        end
        for (int s = 1; s < 3; s++) begin
            stage_first_sample[s] <= stage_first_sample[s - 1] & stage_valid[s - 1];
        end
    end

    // Lane inputs: the window sample and the square of its distance from sample 32
    assign time_offset = sample_number - 6'd32;

    always_ff @(posedge clk) begin
        if (running) begin
            time_square <= 11'($signed(time_offset) * $signed(time_offset));
            sample_pass <= pass;
        end
    end

    assign lanes_enable = stage_valid[0] | stage_valid[1] | stage_valid[2] | stage_valid[3] | stage_valid[4]
                        | stage_valid[5] | stage_valid[6] | stage_valid[7] | stage_valid[8];

    // Candidate alignment, counted at the lane peaks
    logic [5:0] alignment;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            alignment <= 6'd0;
        end else if (flush | stage_last[LATENCY]) begin
            alignment <= 6'd0;
        end else if (stage_candidate[LATENCY]) begin
            alignment <= alignment + 6'd1;
        end
    end

    // Lanes
    logic [10:0] lane_magnitude [LANES];
    logic [9:0]  lane_abs_i [LANES];
    logic [9:0]  lane_abs_q [LANES];
    logic        lane_sign_i [LANES];
    logic        lane_sign_q [LANES];
    logic [5:0]  lane_alignment [LANES];
    logic        lane_clear [LANES];

    for (genvar l = 0; l < LANES; l++) begin : g_lane
        logic [2:0] lane_hypothesis;

        assign lane_hypothesis = 3'(sample_pass * LANES + l);

        acq_lane u_lane (
            .clk                 (clk),
            .rst_n               (rst_n),
            .enable              (lanes_enable),
            .sample_i            (snapshot_sample[4:0]),
            .sample_q            (snapshot_sample[9:5]),
            .time_square         (time_square),
            .hypothesis          (lane_hypothesis[2:0]),
            .candidate_valid     (stage_candidate[LATENCY]),
            .candidate_alignment (alignment),
            .clear_best          (lane_clear[l] | flush),
            .best_magnitude      (lane_magnitude[l]),
            .best_abs_i          (lane_abs_i[l]),
            .best_abs_q          (lane_abs_q[l]),
            .best_sign_i         (lane_sign_i[l]),
            .best_sign_q         (lane_sign_q[l]),
            .best_alignment      (lane_alignment[l])
        );
    end

    // Window energy over the first pass
    logic signed [4:0] energy_i;
    logic signed [4:0] energy_q;
    logic [8:0]        sample_energy;
    logic [14:0]       energy_sum;
    logic [14:0]       job_energy;

    assign energy_i = snapshot_sample[4:0];
    assign energy_q = snapshot_sample[9:5];

    always_ff @(posedge clk) begin
        if (stage_valid[1] & stage_first_pass[1]) begin
            sample_energy <= 9'(energy_i * energy_i) + 9'(energy_q * energy_q);
        end
        if (stage_valid[2] & stage_first_pass[2]) begin
            if (stage_first_sample[2]) begin
                energy_sum <= 15'(sample_energy);
            end else begin
                energy_sum <= energy_sum + 15'(sample_energy);
            end
        end
        if (stage_first_pass[3] & stage_last[3]) begin
            job_energy <= energy_sum;
        end
    end

    // Merge the lane peaks after each pass, lowest hypothesis first
    logic                merge_active;
    logic [1:0]          merge_lane;
    logic [1:0]          merge_pass;
    logic [10:0]         lane_pick_magnitude;
    logic [9:0]          lane_pick_abs_i;
    logic [9:0]          lane_pick_abs_q;
    logic                lane_pick_sign_i;
    logic                lane_pick_sign_q;
    logic [5:0]          lane_pick_alignment;
    logic [3:0]          merge_hypothesis;
    logic                merge_take;
    logic                merge_first;
    logic                merge_end;
    logic [10:0]         job_magnitude;
    logic [9:0]          job_abs_i;
    logic [9:0]          job_abs_q;
    logic                job_sign_i;
    logic                job_sign_q;
    logic [5:0]          job_alignment;
    logic [2:0]          job_hypothesis;
    logic                decide_start;

    always_comb begin
        lane_pick_magnitude = lane_magnitude[0];
        lane_pick_abs_i = lane_abs_i[0];
        lane_pick_abs_q = lane_abs_q[0];
        lane_pick_sign_i = lane_sign_i[0];
        lane_pick_sign_q = lane_sign_q[0];
        lane_pick_alignment = lane_alignment[0];
        for (int l = 1; l < LANES; l++) begin
            if (merge_lane == 2'(l)) begin
                lane_pick_magnitude = lane_magnitude[l];
                lane_pick_abs_i = lane_abs_i[l];
                lane_pick_abs_q = lane_abs_q[l];
                lane_pick_sign_i = lane_sign_i[l];
                lane_pick_sign_q = lane_sign_q[l];
                lane_pick_alignment = lane_alignment[l];
            end
        end
    end

    for (genvar l = 0; l < LANES; l++) begin : g_clear
        assign lane_clear[l] = merge_active & (merge_lane == 2'(l));
    end

    assign merge_hypothesis = 4'(merge_pass) * 4'(LANES) + 4'(merge_lane);
    assign merge_first = (merge_pass == 2'd0) & (merge_lane == 2'd0);
    assign merge_take = merge_active & ~merge_hypothesis[3] & (merge_first | (lane_pick_magnitude > job_magnitude));
    assign merge_end = merge_active & (merge_lane == 2'(LANES - 1));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            merge_active <= 1'b0;
            merge_lane <= 2'd0;
            merge_pass <= 2'd0;
            decide_start <= 1'b0;
        end else if (flush) begin
            merge_active <= 1'b0;
            merge_lane <= 2'd0;
            merge_pass <= 2'd0;
            decide_start <= 1'b0;
        end else begin
            decide_start <= merge_end & (merge_pass == 2'(PASSES - 1));
            if (stage_last[LATENCY]) begin
                merge_active <= 1'b1;
                merge_lane <= 2'd0;
            end else if (merge_end) begin
                merge_active <= 1'b0;
                merge_pass <= (merge_pass == 2'(PASSES - 1)) ? 2'd0 : merge_pass + 2'd1;
            end else if (merge_active) begin
                merge_lane <= merge_lane + 2'd1;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            job_magnitude <= 11'd0;
        end else if (merge_take) begin
            job_magnitude <= lane_pick_magnitude;
        end
    end

    always_ff @(posedge clk) begin
        if (merge_take) begin
            job_abs_i <= lane_pick_abs_i;
            job_abs_q <= lane_pick_abs_q;
            job_sign_i <= lane_pick_sign_i;
            job_sign_q <= lane_pick_sign_q;
            job_alignment <= lane_pick_alignment;
            job_hypothesis <= merge_hypothesis[2:0];
        end
    end

    // Threshold test; a peak of zero can never pass it
    acq_decide u_decide (
        .clk            (clk),
        .rst_n          (rst_n),
        .flush          (flush),
        .start          (decide_start & (job_magnitude != 11'd0)),
        .abs_i          (job_abs_i),
        .abs_q          (job_abs_q),
        .sign_i         (job_sign_i),
        .sign_q         (job_sign_q),
        .alignment      (job_alignment),
        .hypothesis     (job_hypothesis),
        .carrier        (job_carrier),
        .oldest         (job_oldest),
        .energy         (job_energy),
        .threshold      (cfg_threshold),
        .det_valid      (det_valid),
        .det_carrier    (det_carrier),
        .det_hypothesis (det_hypothesis),
        .det_start      (det_start),
        .det_corr_i     (det_corr_i),
        .det_corr_q     (det_corr_q)
    );

    assign evt_burst_detected = det_valid;

endmodule
