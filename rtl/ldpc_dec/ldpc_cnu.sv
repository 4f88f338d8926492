// Check-node unit for one lane: subtracts the old message, runs the offset
// min-sum search over the eight words of a row group, holds Q for the
// write-back and adds the new message. Records are {signs, index, min2, min1}.
module ldpc_cnu (
    input  logic        clk_rotate,
    input  logic        clk_subtract,
    input  logic        clk_node,
    input  logic        clk_result,
    input  logic [7:0]  clk_delay,
    input  logic        clk_update,

    input  logic [7:0]  rotated_in,

    input  logic [7:0]  subtract_select,
    input  logic [20:0] old_record,

    input  logic [2:0]  node_position,

    input  logic [7:0]  update_select,

    output logic [20:0] result_record,
    output logic        result_parity,
    output logic [7:0]  updated,
    output logic        updated_read_sign
);

    localparam logic [4:0] MESSAGE_MAX = 5'd31;
    localparam logic [6:0] OFFSET = 7'd2;

    function automatic logic [7:0] saturate(input logic signed [8:0] value);
        if (value > 9'sd127) begin
            saturate = 8'sd127;
        end else if (value < -9'sd127) begin
            saturate = -8'sd127;
        end else begin
            saturate = value[7:0];
        end
    endfunction

    // Message of one position (one-hot select) from a record, as a signed 9-bit value
    function automatic logic signed [8:0] message(input logic [20:0] record, input logic [7:0] select);
        logic [4:0] magnitude;
        logic       negative;
        magnitude = select[record[12:10]] ? record[9:5] : record[4:0];
        negative = (^record[20:13]) ^ (|(record[20:13] & select));
        message = negative ? -$signed({4'b0, magnitude}) : $signed({4'b0, magnitude});
    endfunction

    logic [7:0]  rotated;
    logic [7:0]  q;
    logic        read_sign;
    logic [4:0]  min1;
    logic [4:0]  min2;
    logic [2:0]  index;
    logic [7:0]  signs;
    logic        parity;
    logic [7:0]  q_delay [8];
    logic        sign_delay [8];
    logic [6:0]  q_abs;
    logic [4:0]  q_magnitude;
    logic        first;
    logic [4:0]  start_min1;
    logic [4:0]  start_min2;
    logic [2:0]  start_index;
    logic        start_parity;
    logic        below_min1;
    logic        below_min2;
    logic [20:0] next_record;
    logic        next_parity;

    // Rotate stage register
    always_ff @(posedge clk_rotate) begin
        rotated <= rotated_in;
    end

    // Subtract the old message
    always_ff @(posedge clk_subtract) begin
        q <= saturate($signed({rotated[7], rotated}) - message(old_record, subtract_select));
        read_sign <= rotated[7];
    end

    // Offset magnitude
    assign q_abs = q[7] ? 7'(-q) : q[6:0];

    always_comb begin
        if (q_abs <= OFFSET) begin
            q_magnitude = 5'd0;
        end else if (q_abs - OFFSET > 7'(MESSAGE_MAX)) begin
            q_magnitude = MESSAGE_MAX;
        end else begin
            q_magnitude = 5'(q_abs - OFFSET);
        end
    end

    // Running minimum search
    assign first = (node_position == 3'd0);
    assign start_min1 = first ? MESSAGE_MAX : min1;
    assign start_min2 = first ? MESSAGE_MAX : min2;
    assign start_index = first ? 3'd0 : index;
    assign start_parity = first ? 1'b0 : parity;
    assign below_min1 = q_magnitude < start_min1;
    assign below_min2 = q_magnitude < start_min2;

    always_comb begin
        next_record[4:0] = below_min1 ? q_magnitude : start_min1;
        next_record[9:5] = below_min1 ? start_min1 : (below_min2 ? q_magnitude : start_min2);
        next_record[12:10] = below_min1 ? node_position : start_index;
        next_record[20:13] = {q[7], signs[7:1]};
    end

    assign next_parity = start_parity ^ read_sign;

    always_ff @(posedge clk_node) begin
        min1 <= next_record[4:0];
        min2 <= next_record[9:5];
        index <= next_record[12:10];
        signs <= next_record[20:13];
        parity <= next_parity;
    end

    always_ff @(posedge clk_result) begin
        result_record <= next_record;
        result_parity <= next_parity;
    end

    // Q held until the row group's result is complete
    for (genvar s = 0; s < 8; s++) begin : g_delay
        logic [7:0] stage_q;
        logic       stage_sign;

        if (s == 0) begin : g_first
            always_ff @(posedge clk_delay[s]) begin
                stage_q <= q;
                stage_sign <= read_sign;
            end
        end else begin : g_next
            always_ff @(posedge clk_delay[s]) begin
                stage_q <= q_delay[s-1];
                stage_sign <= sign_delay[s-1];
            end
        end

        assign q_delay[s] = stage_q;
        assign sign_delay[s] = stage_sign;
    end

    // Add the new message
    always_ff @(posedge clk_update) begin
        updated <= saturate($signed({q_delay[7][7], q_delay[7]}) + message(result_record, update_select));
        updated_read_sign <= sign_delay[7];
    end

endmodule
