// Column sequencer of the demodulator.
// It serves one ready slot at a time, lowest index first. Column 0 is seeded
// from the pilot correlation. The first pass reads the column in time order and
// steps the tracker once per symbol, storing a correction at the first symbol
// of every ring word. The second pass reads the symbols in load-word order,
// rotates them by their word's correction and hands each full word out.
module demod_engine (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        flush,

    // Slots
    input  logic [3:0]  ready,
    output logic        take,
    output logic [1:0]  take_slot,
    output logic        advance,
    output logic [1:0]  slot,
    input  logic [3:0]  carrier,
    input  logic [5:0]  last_index,
    input  logic [4:0]  column,

    // Ring read port
    output logic        demod_rd_req,
    output logic [5:0]  demod_rd_carrier,
    output logic [3:0]  demod_rd_word,
    input  logic        demod_rd_gnt,
    input  logic        demod_rd_valid,
    input  logic [63:0] ring_rd_data,

    // CORDIC
    output logic        cordic_start,
    output logic        cordic_vectoring,
    output logic [7:0]  cordic_i,
    output logic [7:0]  cordic_q,
    output logic [11:0] cordic_angle,
    input  logic        cordic_done,

    // Tracker
    input  logic [7:0]  corr_i,
    input  logic [7:0]  corr_q,
    input  logic        slot_narrow,
    input  logic [14:0] error_sum,
    output logic        load,
    output logic        seed_init,
    output logic        seed_finish,
    output logic        capture,
    output logic        update,
    output logic        predict,
    output logic [1:0]  gear,
    output logic        sum_clear,
    output logic        store,
    output logic        narrow,

    // Corrections
    output logic        correction_write,
    output logic [3:0]  correction_word,
    output logic        correction_select,
    output logic [1:0]  lane_offset,
    output logic        correction_compute,
    input  logic [11:0] rotation_angle,

    // LLR words
    output logic        llr_push,
    output logic        llr_use_q,
    output logic        llr_valid,
    input  logic        llr_ready,
    output logic        llr_last
);

    // Error sum above which column 0 is repeated in narrow mode (mean 0.25 rad)
    localparam logic [14:0] PROBE_LIMIT = 15'd7800;

    typedef enum logic [3:0] {
        IDLE,
        LOAD,
        SEED,
        SEED_FINISH,
        FIRST_READ,
        FIRST_WAIT,
        FIRST_ANGLE,
        FIRST_UPDATE,
        FIRST_END,
        STORE,
        SECOND_READ,
        SECOND_WAIT,
        SECOND_ROTATE,
        SEND,
        DONE
    } state_t;

    state_t     state;
    logic [5:0] symbol;
    logic [3:0] member;
    logic [2:0] word;
    logic [4:0] chirp_steps;
    logic       angle_ready;
    logic [5:0] column_start;

    // Lowest ready slot
    logic [1:0] next_slot;

    always_comb begin
        if (ready[0]) begin
            next_slot = 2'd0;
        end else if (ready[1]) begin
            next_slot = 2'd1;
        end else if (ready[2]) begin
            next_slot = 2'd2;
        end else begin
            next_slot = 2'd3;
        end
    end

    // Symbol in the column: time order in the first pass, 4 member + word / 2 in the second
    logic       second_pass;
    logic [5:0] column_symbol;
    logic [5:0] ring_index;
    logic [1:0] first_lane;
    logic [5:0] lane_position;
    logic [1:0] lane;

    assign second_pass = state == SECOND_READ || state == SECOND_WAIT || state == SECOND_ROTATE;
    assign column_symbol = second_pass ? {member, word[2:1]} : symbol;
    assign ring_index = column_start + column_symbol;
    assign first_lane = column_start[1:0];
    assign lane_position = 6'(first_lane) + column_symbol;
    assign lane = ring_index[1:0];

    assign correction_word = lane_position[5:2];
    assign lane_offset = correction_word == 4'd0 ? lane - first_lane : lane;
    assign correction_write = capture && (symbol == 6'd0 || lane == 2'd0);
    assign correction_select = state == SECOND_READ;
    assign correction_compute = state == SECOND_WAIT;

    // Ring reads
    assign demod_rd_req = state == FIRST_READ || state == SECOND_READ;
    assign demod_rd_carrier = {slot, carrier};
    assign demod_rd_word = ring_index[5:2];

    // Distance of the pilot from the search window's centre
    logic [5:0] start_index;
    logic [4:0] alignment;
    logic [4:0] distance;

    assign start_index = last_index + 6'd17;
    assign alignment = start_index[4:0] - {slot[0], carrier};
    assign distance = alignment[4] ? alignment - 5'd16 : 5'd16 - alignment;

    // CORDIC
    logic [15:0] sample;

    always_comb begin
        case (lane)
            2'd0: sample = ring_rd_data[15:0];
            2'd1: sample = ring_rd_data[31:16];
            2'd2: sample = ring_rd_data[47:32];
            default: sample = ring_rd_data[63:48];
        endcase
    end

    assign cordic_start = (state == LOAD && column == 5'd0)
                        || ((state == FIRST_WAIT || state == SECOND_WAIT) && demod_rd_valid);
    assign cordic_vectoring = state != SECOND_WAIT;
    assign cordic_i = state == LOAD ? corr_i : sample[7:0];
    assign cordic_q = state == LOAD ? corr_q : sample[15:8];
    assign cordic_angle = rotation_angle;

    // Tracker
    assign load = state == LOAD && column != 5'd0;
    assign seed_init = state == LOAD && column == 5'd0;
    assign predict = (state == SEED && chirp_steps != 5'd0) || capture;
    assign seed_finish = state == SEED_FINISH;
    assign capture = state == FIRST_ANGLE && cordic_done;
    assign update = state == FIRST_UPDATE;
    assign sum_clear = state == LOAD;
    assign store = state == STORE;

    // LLR words
    assign llr_push = state == SECOND_ROTATE && cordic_done;
    assign llr_use_q = word[0];
    assign llr_valid = state == SEND;
    assign llr_last = column == 5'd23 && word == 3'd7;

    // Slots
    assign take = state == IDLE && |ready;
    assign take_slot = next_slot;
    assign advance = state == DONE;

    // Gear, registered because it is steady for the whole pass and the
    // tracker's adders leave no room for the slot multiplexer in front
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gear <= '0;
        end else begin
            gear <= narrow || column >= 5'd3 ? 2'd3 : column[1:0];
        end
    end

    // Sequence
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            slot <= '0;
            narrow <= 1'b0;
            symbol <= '0;
            member <= '0;
            word <= '0;
            chirp_steps <= '0;
            angle_ready <= 1'b0;
            column_start <= '0;
        end else if (flush) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE: begin
                    if (|ready) begin
                        slot <= next_slot;
                        narrow <= 1'b0;
                        state <= LOAD;
                    end
                end

                LOAD: begin
                    column_start <= start_index;
                    symbol <= '0;
                    if (column == 5'd0) begin
                        chirp_steps <= distance;
                        angle_ready <= 1'b0;
                        state <= SEED;
                    end else begin
                        narrow <= slot_narrow;
                        state <= FIRST_READ;
                    end
                end

                SEED: begin
                    if (chirp_steps != 5'd0) begin
                        chirp_steps <= chirp_steps - 5'd1;
                    end
                    if (cordic_done) begin
                        angle_ready <= 1'b1;
                    end
                    if (chirp_steps == 5'd0 && (angle_ready || cordic_done)) begin
                        state <= SEED_FINISH;
                    end
                end

                SEED_FINISH: begin
                    state <= FIRST_READ;
                end

                FIRST_READ: begin
                    if (demod_rd_gnt) begin
                        state <= FIRST_WAIT;
                    end
                end

                FIRST_WAIT: begin
                    if (demod_rd_valid) begin
                        state <= FIRST_ANGLE;
                    end
                end

                FIRST_ANGLE: begin
                    if (cordic_done) begin
                        state <= FIRST_UPDATE;
                    end
                end

                FIRST_UPDATE: begin
                    symbol <= symbol + 6'd1;
                    state <= symbol == 6'd47 ? FIRST_END : FIRST_READ;
                end

                FIRST_END: begin
                    if (column == 5'd0 && !narrow && error_sum > PROBE_LIMIT) begin
                        narrow <= 1'b1;
                        state <= LOAD;
                    end else begin
                        state <= STORE;
                    end
                end

                STORE: begin
                    word <= '0;
                    member <= '0;
                    state <= SECOND_READ;
                end

                SECOND_READ: begin
                    if (demod_rd_gnt) begin
                        state <= SECOND_WAIT;
                    end
                end

                SECOND_WAIT: begin
                    if (demod_rd_valid) begin
                        state <= SECOND_ROTATE;
                    end
                end

                SECOND_ROTATE: begin
                    if (cordic_done) begin
                        member <= member + 4'd1;
                        state <= member == 4'd11 ? SEND : SECOND_READ;
                    end
                end

                SEND: begin
                    if (llr_ready) begin
                        member <= '0;
                        word <= word + 3'd1;
                        state <= word == 3'd7 ? DONE : SECOND_READ;
                    end
                end

                DONE: begin
                    state <= IDLE;
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

endmodule
