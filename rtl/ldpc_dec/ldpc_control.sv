// Decoder control: read schedule, pipeline tokens, write-back addressing,
// convergence flags and the bookkeeping of the two codeword buffers. Reads
// run eight per row group with a free cycle after every second row group.
// Drain reads take the free read cycles and load writes the free write
// cycles. Everything clears while hold (the registered bist_en) is high.
module ldpc_control (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        hold,
    input  logic        bist_request,

    input  logic [4:0]  cfg_max_iter,
    input  logic        cfg_early_stop,

    input  logic        llr_valid,
    output logic        llr_ready,
    output logic        load_accept,

    output logic        post_next_rd_en,
    output logic [8:0]  post_next_rd_addr,
    output logic        post_next_wr_en,
    output logic [8:0]  post_next_wr_addr,
    output logic        write_back_select,

    output logic        rec_next_rd_en,
    output logic [9:0]  rec_next_rd_addr,
    output logic        rec_next_wr_en,
    output logic [9:0]  rec_next_wr_addr,

    output logic        capture_valid,
    output logic [3:0]  capture_rotation,
    output logic [2:0]  capture_position,
    output logic        capture_first_iteration,
    output logic        rotate_valid,
    output logic [7:0]  rotate_select,
    output logic        subtract_valid,
    output logic [2:0]  subtract_position,
    output logic [7:0]  delay_load,
    output logic        update_load,
    output logic [2:0]  update_position,
    output logic [7:0]  update_select,
    output logic [3:0]  write_rotation,
    output logic        record_valid,
    output logic [2:0]  record_slot,
    input  logic [11:0] written_signs,
    input  logic [11:0] read_signs,
    input  logic        parity_fail,

    output logic        drain_capture_valid,
    output logic [2:0]  drain_capture_word,
    output logic        drain_last_column,
    output logic [4:0]  drain_iterations,
    output logic        drain_converged,
    input  logic        column_done,
    input  logic        codeword_done,
    input  logic        output_pending,

    output logic        sts_load_free,
    output logic        sts_busy
);

    localparam logic [3:0] LAST_LAYER = 4'd11;
    localparam logic [7:0] LAST_LOAD_WORD = 8'd191;
    localparam logic [7:0] DRAIN_WORDS = 8'd96;

    // Row-group information carried with the reads
    typedef struct packed {
        logic       buffer;
        logic [3:0] layer;
        logic [2:0] group;
        logic [4:0] iteration;
        logic       last_by_count;
        logic       early_stop;
    } group_info_t;

    typedef struct packed {
        logic [2:0]  position;
        logic [3:0]  rotation;
        logic        record;
        group_info_t info;
    } token_t;

    // Buffer state
    logic [1:0]  loaded;
    logic [1:0]  decoding;
    logic [1:0]  draining;
    logic [4:0]  status_iterations [2];
    logic [1:0]  status_converged;

    // Read schedule state
    logic        decode_active;
    logic        decode_wait;
    logic        pause;
    logic        decode_buffer;
    logic [3:0]  layer;
    logic [2:0]  group;
    logic [2:0]  position;
    logic [4:0]  iteration;
    logic [4:0]  max_iterations;
    logic        early_stop;

    // Load and drain state
    logic        load_full;
    logic [7:0]  load_count;
    logic        load_buffer;
    logic        drain_buffer;
    logic [7:0]  drain_count;
    logic        drain_hold;

    // Pipeline tokens
    token_t      issue_token;
    logic [4:0]  token_valid;
    token_t      issue_stage;
    token_t      read_stage;
    token_t      capture_stage;
    token_t      rotate_stage;
    token_t      subtract_stage;
    logic        clk_issue;
    logic        clk_read;
    logic        clk_capture;
    logic        clk_rotate;
    logic        clk_subtract;
    logic        clk_result;
    logic        clk_update;
    logic        clk_done;
    logic [6:0]  delay_valid;
    logic        out_valid;
    logic [2:0]  out_position;
    group_info_t result_info;
    logic        update_valid;
    logic [8:0]  update_address;
    logic        update_first;
    logic        update_last;
    logic        update_parity_fail;
    group_info_t update_info;
    logic        drain_issue_valid;
    logic [2:0]  drain_issue_word;
    logic        drain_read_valid;
    logic [2:0]  drain_read_word;

    // Convergence
    logic        iteration_parity_ok;
    logic        iteration_unchanged;
    logic        iteration_done;
    logic        iteration_converged;
    group_info_t done_info;

    // Combinational
    logic        decode_issue;
    logic        drain_issue;
    logic        decode_start;
    logic [4:0]  read_column;
    logic [2:0]  read_offset;
    logic [3:0]  read_shift;
    logic [3:0]  read_sum;
    logic [3:0]  read_rotation;
    logic [8:0]  decode_address;
    logic [3:0]  next_layer;
    logic [2:0]  next_group;
    logic        last_group;
    logic        end_of_group;
    logic        end_of_iteration;
    logic [4:0]  write_column;
    logic [2:0]  write_offset;
    logic [3:0]  write_shift;
    logic [3:0]  write_sum;
    logic        hard_decision_changed;
    logic        parity_ok_next;
    logic        unchanged_next;
    logic        codeword_finished;
    logic        load_allowed;
    logic        load_write;
    logic        accept;
    logic        load_full_next;
    logic [7:0]  load_count_next;
    logic        load_buffer_next;
    logic [1:0]  loaded_next;
    logic [1:0]  decoding_next;
    logic [1:0]  draining_next;
    logic        busy;
    logic        result_load;

    // Read schedule lookup
    ldpc_schedule_rom u_read_rom (
        .layer       (layer),
        .position    (position),
        .column      (read_column),
        .word_offset (read_offset),
        .lane_shift  (read_shift)
    );

    assign read_sum = {1'b0, group} + {1'b0, read_offset};
    assign read_rotation = (read_sum[3] && read_shift == 4'd11) ? 4'd0 : read_shift + {3'd0, read_sum[3]};
    assign decode_address = {decode_buffer, read_column, read_sum[2:0]};

    assign end_of_group = (position == 3'd7);
    assign last_group = (group == 3'd7 && layer == LAST_LAYER);
    assign end_of_iteration = end_of_group && last_group;
    assign next_group = group + 3'd1;
    assign next_layer = (group != 3'd7) ? layer : (layer == LAST_LAYER) ? 4'd0 : layer + 4'd1;

    assign decode_issue = decode_active && !decode_wait && !pause && !hold;
    assign decode_start = !decode_active && loaded[decode_buffer] && !draining[decode_buffer] && !hold;

    // Read port: decode first, drain in the free cycles
    assign drain_issue = draining[drain_buffer] && !drain_hold && drain_count != DRAIN_WORDS && !decode_issue && !hold;
    assign post_next_rd_en = decode_issue || drain_issue;
    assign post_next_rd_addr = decode_issue ? decode_address : {drain_buffer, drain_count};

    // Records of the next row group, from the second iteration on
    assign rec_next_rd_en = decode_issue && (iteration != 5'd1 || last_group) && !(last_group && iteration == max_iterations);
    assign rec_next_rd_addr = {next_layer, next_group, position};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            decode_active <= 1'b0;
            decode_wait <= 1'b0;
            pause <= 1'b0;
            decode_buffer <= 1'b0;
            layer <= 4'd0;
            group <= 3'd0;
            position <= 3'd0;
            iteration <= 5'd0;
            max_iterations <= 5'd0;
            early_stop <= 1'b0;
        end else if (hold) begin
            decode_active <= 1'b0;
            decode_wait <= 1'b0;
            pause <= 1'b0;
            decode_buffer <= 1'b0;
        end else if (decode_start) begin
            decode_active <= 1'b1;
            decode_wait <= 1'b0;
            pause <= 1'b0;
            layer <= 4'd0;
            group <= 3'd0;
            position <= 3'd0;
            iteration <= 5'd1;
            max_iterations <= (cfg_max_iter == 5'd0) ? 5'd1 : cfg_max_iter;
            early_stop <= cfg_early_stop;
        end else if (decode_issue) begin
            position <= position + 3'd1;
            if (end_of_group) begin
                group <= next_group;
                layer <= next_layer;
                pause <= group[0];
            end
            if (end_of_iteration) begin
                if (iteration == max_iterations) begin
                    decode_active <= 1'b0;
                    decode_buffer <= ~decode_buffer;
                end else begin
                    iteration <= iteration + 5'd1;
                    decode_wait <= early_stop;
                end
            end
        end else begin
            pause <= 1'b0;
            if (decode_wait && iteration_done) begin
                decode_wait <= 1'b0;
                if (iteration_converged) begin
                    decode_active <= 1'b0;
                    decode_buffer <= ~decode_buffer;
                end
            end
        end
    end

    // Read tokens up to the subtract stage: issue, read, capture, rotate, subtract
    always_comb begin
        issue_token.position = position;
        issue_token.rotation = read_rotation;
        issue_token.record = rec_next_rd_en;
        issue_token.info.buffer = decode_buffer;
        issue_token.info.layer = layer;
        issue_token.info.group = group;
        issue_token.info.iteration = iteration;
        issue_token.info.last_by_count = (iteration == max_iterations);
        issue_token.info.early_stop = early_stop;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            token_valid <= 5'd0;
        end else if (hold) begin
            token_valid <= 5'd0;
        end else begin
            token_valid <= {token_valid[3:0], decode_issue};
        end
    end

    clock_gate u_gate_issue (
        .clk         (clk),
        .enable      (decode_issue),
        .test_enable (scan_en),
        .gated_clk   (clk_issue)
    );

    always_ff @(posedge clk_issue) begin
        issue_stage <= issue_token;
    end

    clock_gate u_gate_read (
        .clk         (clk),
        .enable      (token_valid[0]),
        .test_enable (scan_en),
        .gated_clk   (clk_read)
    );

    always_ff @(posedge clk_read) begin
        read_stage <= issue_stage;
    end

    clock_gate u_gate_capture (
        .clk         (clk),
        .enable      (token_valid[1]),
        .test_enable (scan_en),
        .gated_clk   (clk_capture)
    );

    always_ff @(posedge clk_capture) begin
        capture_stage <= read_stage;
    end

    clock_gate u_gate_rotate (
        .clk         (clk),
        .enable      (token_valid[2]),
        .test_enable (scan_en),
        .gated_clk   (clk_rotate)
    );

    always_ff @(posedge clk_rotate) begin
        rotate_stage <= capture_stage;
        rotate_select <= 8'd1 << capture_stage.position;
    end

    clock_gate u_gate_subtract (
        .clk         (clk),
        .enable      (token_valid[3]),
        .test_enable (scan_en),
        .gated_clk   (clk_subtract)
    );

    always_ff @(posedge clk_subtract) begin
        subtract_stage <= rotate_stage;
    end

    assign capture_valid = token_valid[2];
    assign capture_rotation = capture_stage.rotation;
    assign capture_position = capture_stage.position;
    assign capture_first_iteration = (capture_stage.info.iteration == 5'd1);
    assign rotate_valid = token_valid[3];
    assign subtract_valid = token_valid[4];
    assign subtract_position = subtract_stage.position;
    assign record_valid = token_valid[2] && capture_stage.record;
    assign record_slot = capture_stage.position;

    // Delay line loads
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            delay_valid <= 7'd0;
        end else if (hold) begin
            delay_valid <= 7'd0;
        end else begin
            delay_valid <= {delay_valid[5:0], subtract_valid};
        end
    end

    assign delay_load = {delay_valid, subtract_valid};

    // Update sequence: starts when a row group's result is complete
    assign result_load = subtract_valid && subtract_position == 3'd7;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_position <= 3'd0;
            update_select <= 8'd0;
        end else if (hold) begin
            out_valid <= 1'b0;
            out_position <= 3'd0;
        end else if (result_load) begin
            out_valid <= 1'b1;
            out_position <= 3'd0;
            update_select <= 8'd1;
        end else if (out_valid) begin
            out_position <= out_position + 3'd1;
            update_select <= {update_select[6:0], 1'b0};
            out_valid <= (out_position != 3'd7);
        end
    end

    clock_gate u_gate_result (
        .clk         (clk),
        .enable      (result_load),
        .test_enable (scan_en),
        .gated_clk   (clk_result)
    );

    always_ff @(posedge clk_result) begin
        result_info <= subtract_stage.info;
    end

    assign update_load = out_valid;
    assign update_position = out_position;

    ldpc_schedule_rom u_write_rom (
        .layer       (result_info.layer),
        .position    (out_position),
        .column      (write_column),
        .word_offset (write_offset),
        .lane_shift  (write_shift)
    );

    assign write_sum = {1'b0, result_info.group} + {1'b0, write_offset};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            update_valid <= 1'b0;
        end else if (hold) begin
            update_valid <= 1'b0;
        end else begin
            update_valid <= out_valid;
        end
    end

    clock_gate u_gate_update (
        .clk         (clk),
        .enable      (out_valid),
        .test_enable (scan_en),
        .gated_clk   (clk_update)
    );

    always_ff @(posedge clk_update) begin
        update_address <= {result_info.buffer, write_column, write_sum[2:0]};
        write_rotation <= (write_sum[3] && write_shift == 4'd11) ? 4'd0 : write_shift + {3'd0, write_sum[3]};
        update_first <= result_info.layer == 4'd0 && result_info.group == 3'd0 && out_position == 3'd0;
        update_last <= result_info.layer == LAST_LAYER && result_info.group == 3'd7 && out_position == 3'd7;
        update_parity_fail <= parity_fail;
        update_info <= result_info;
    end

    // Records of the row group, written while it updates. The last
    // iteration's records are never read, so they are not written.
    assign rec_next_wr_en = out_valid && !result_info.last_by_count && !hold;
    assign rec_next_wr_addr = {result_info.layer, result_info.group, out_position};

    // Write port: write-back first, load in the free cycles
    assign load_allowed = !loaded[load_buffer] && !decoding[load_buffer]
                          && (load_count >= DRAIN_WORDS || !draining[load_buffer]
                              || (drain_buffer == load_buffer && drain_count > load_count));
    assign load_write = load_full && load_allowed && !update_valid && !hold;
    assign post_next_wr_en = update_valid || load_write;
    assign post_next_wr_addr = update_valid ? update_address : {load_buffer, load_count};
    assign write_back_select = update_valid;

    // Convergence of an iteration
    assign hard_decision_changed = |(written_signs ^ read_signs);
    assign parity_ok_next = (update_first || iteration_parity_ok) && !update_parity_fail;
    assign unchanged_next = (update_first || iteration_unchanged) && !hard_decision_changed;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            iteration_parity_ok <= 1'b0;
            iteration_unchanged <= 1'b0;
            iteration_done <= 1'b0;
        end else if (hold) begin
            iteration_done <= 1'b0;
        end else begin
            iteration_done <= update_valid && update_last;
            if (update_valid) begin
                iteration_parity_ok <= parity_ok_next;
                iteration_unchanged <= unchanged_next;
            end
        end
    end

    clock_gate u_gate_done (
        .clk         (clk),
        .enable      (update_valid && update_last),
        .test_enable (scan_en),
        .gated_clk   (clk_done)
    );

    always_ff @(posedge clk_done) begin
        iteration_converged <= parity_ok_next && unchanged_next;
        done_info <= update_info;
    end

    assign codeword_finished = iteration_done && (done_info.last_by_count || (done_info.early_stop && iteration_converged));

    // Load port
    assign accept = llr_valid && llr_ready;
    assign load_accept = accept;
    assign load_full_next = (load_full && !load_write) || accept;

    always_comb begin
        load_count_next = load_count;
        load_buffer_next = load_buffer;
        loaded_next = loaded;
        decoding_next = decoding;
        draining_next = draining;
        if (load_write) begin
            if (load_count == LAST_LOAD_WORD) begin
                load_count_next = 8'd0;
                load_buffer_next = ~load_buffer;
                loaded_next[load_buffer] = 1'b1;
            end else begin
                load_count_next = load_count + 8'd1;
            end
        end
        if (decode_start) begin
            loaded_next[decode_buffer] = 1'b0;
            decoding_next[decode_buffer] = 1'b1;
        end
        if (codeword_finished) begin
            decoding_next[done_info.buffer] = 1'b0;
            draining_next[done_info.buffer] = 1'b1;
        end
        if (codeword_done) begin
            draining_next[drain_buffer] = 1'b0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_full <= 1'b0;
            load_count <= 8'd0;
            load_buffer <= 1'b0;
            loaded <= 2'b00;
            decoding <= 2'b00;
            draining <= 2'b00;
            llr_ready <= 1'b0;
            sts_load_free <= 1'b0;
        end else if (hold || bist_request) begin
            load_full <= 1'b0;
            load_count <= 8'd0;
            load_buffer <= 1'b0;
            loaded <= 2'b00;
            decoding <= 2'b00;
            draining <= 2'b00;
            llr_ready <= 1'b0;
            sts_load_free <= 1'b0;
        end else begin
            load_full <= load_full_next;
            load_count <= load_count_next;
            load_buffer <= load_buffer_next;
            loaded <= loaded_next;
            decoding <= decoding_next;
            draining <= draining_next;
            llr_ready <= !load_full_next && !loaded_next[load_buffer_next] && !decoding_next[load_buffer_next];
            sts_load_free <= !load_full_next && load_count_next == 8'd0
                             && !loaded_next[load_buffer_next] && !decoding_next[load_buffer_next];
        end
    end

    // Status of each buffer's codeword
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status_iterations[0] <= 5'd0;
            status_iterations[1] <= 5'd0;
            status_converged <= 2'b00;
        end else if (codeword_finished) begin
            status_iterations[done_info.buffer] <= done_info.iteration;
            status_converged[done_info.buffer] <= iteration_converged;
        end
    end

    // Drain reads
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drain_buffer <= 1'b0;
            drain_count <= 8'd0;
            drain_hold <= 1'b0;
        end else if (hold) begin
            drain_buffer <= 1'b0;
            drain_count <= 8'd0;
            drain_hold <= 1'b0;
        end else if (codeword_done) begin
            drain_buffer <= ~drain_buffer;
            drain_count <= 8'd0;
            drain_hold <= 1'b0;
        end else if (drain_issue) begin
            drain_count <= drain_count + 8'd1;
            drain_hold <= (drain_count[2:0] == 3'd7);
        end else if (column_done) begin
            drain_hold <= 1'b0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drain_issue_valid <= 1'b0;
            drain_issue_word <= 3'd0;
            drain_read_valid <= 1'b0;
            drain_read_word <= 3'd0;
            drain_capture_valid <= 1'b0;
            drain_capture_word <= 3'd0;
        end else if (hold) begin
            drain_issue_valid <= 1'b0;
            drain_read_valid <= 1'b0;
            drain_capture_valid <= 1'b0;
        end else begin
            drain_issue_valid <= drain_issue;
            drain_issue_word <= drain_count[2:0];
            drain_read_valid <= drain_issue_valid;
            drain_read_word <= drain_issue_word;
            drain_capture_valid <= drain_read_valid;
            drain_capture_word <= drain_read_word;
        end
    end

    assign drain_last_column = (drain_count == DRAIN_WORDS);
    assign drain_iterations = status_iterations[drain_buffer];
    assign drain_converged = status_converged[drain_buffer];

    // Busy: anything loaded, decoding or draining
    assign busy = decode_active || (|loaded) || (|decoding) || (|draining) || load_full || load_count != 8'd0
                  || output_pending;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sts_busy <= 1'b0;
        end else begin
            sts_busy <= busy;
        end
    end

    // An idle decoder leaves every SRAM deselected
    idle_memories: assert property (@(posedge clk) disable iff (!rst_n)
        busy || !(post_next_rd_en || post_next_wr_en || rec_next_rd_en || rec_next_wr_en));

    // Read history for the two assertions below. It feeds nothing else, so
    // synthesis drops it together with the assertions.
    logic [13:0][8:0] read_history_address;
    logic [13:0] read_history_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_history_valid <= 14'd0;
        end else begin
            read_history_valid <= {read_history_valid[12:0], decode_issue};
        end
    end

    always_ff @(posedge clk) begin
        read_history_address[0] <= decode_address;
        for (int k = 1; k < 14; k++) begin
            read_history_address[k] <= read_history_address[k-1];
        end
    end

    // Each write-back lands 14 cycles after its read, inside the 16 allowed
    write_back_distance: assert property (@(posedge clk) disable iff (!rst_n || hold)
        !update_valid || (read_history_valid[13] && update_address == read_history_address[13]));

    // No word is read while its write-back is pending
    for (genvar k = 0; k < 14; k++) begin : g_pending
        read_while_pending: assert property (@(posedge clk) disable iff (!rst_n || hold)
            !(decode_issue && read_history_valid[k]) || decode_address != read_history_address[k]);
    end

endmodule
