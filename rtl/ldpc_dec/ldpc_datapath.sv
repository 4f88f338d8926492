// Decoder datapath: rotation, twelve check-node units, record registers and
// inverse rotation. Every pipeline register group has its own clock gate,
// opened only in cycles in which that group loads.
module ldpc_datapath (
    input  logic        clk,
    input  logic        scan_en,

    input  logic [95:0] captured,
    input  logic        capture_valid,
    input  logic [3:0]  capture_rotation,
    input  logic [2:0]  capture_position,
    input  logic        capture_first_iteration,

    input  logic        rotate_valid,
    input  logic [7:0]  rotate_select,

    input  logic        subtract_valid,
    input  logic [2:0]  subtract_position,

    input  logic [7:0]  delay_load,

    input  logic        update_load,
    input  logic [2:0]  update_position,
    input  logic [7:0]  update_select,
    input  logic [3:0]  write_rotation,

    input  logic        record_valid,
    input  logic [2:0]  record_slot,
    input  logic [31:0] record_data,

    output logic [95:0] write_back_data,
    output logic [11:0] written_signs,
    output logic [11:0] read_signs,
    output logic        parity_fail,
    output logic [31:0] record_write_data
);

    logic        clk_rotate;
    logic        clk_subtract;
    logic        clk_node;
    logic        clk_result;
    logic [7:0]  clk_delay;
    logic        clk_update;
    logic        clk_active;
    logic [7:0]  clk_prefetch;
    logic [95:0] rotated;
    logic [251:0] active;
    logic [251:0] prefetched;
    logic [255:0] result_packed;
    logic [11:0] result_parity;
    logic [95:0] updated;

    // Clock gates
    clock_gate u_gate_rotate (
        .clk         (clk),
        .enable      (capture_valid),
        .test_enable (scan_en),
        .gated_clk   (clk_rotate)
    );

    clock_gate u_gate_subtract (
        .clk         (clk),
        .enable      (rotate_valid),
        .test_enable (scan_en),
        .gated_clk   (clk_subtract)
    );

    clock_gate u_gate_node (
        .clk         (clk),
        .enable      (subtract_valid),
        .test_enable (scan_en),
        .gated_clk   (clk_node)
    );

    clock_gate u_gate_result (
        .clk         (clk),
        .enable      (subtract_valid & (subtract_position == 3'd7)),
        .test_enable (scan_en),
        .gated_clk   (clk_result)
    );

    for (genvar s = 0; s < 8; s++) begin : g_delay_gate
        clock_gate u_gate_delay (
            .clk         (clk),
            .enable      (delay_load[s]),
            .test_enable (scan_en),
            .gated_clk   (clk_delay[s])
        );
    end

    clock_gate u_gate_update (
        .clk         (clk),
        .enable      (update_load),
        .test_enable (scan_en),
        .gated_clk   (clk_update)
    );

    // Records of the next row group, one 32-bit word per slot
    for (genvar m = 0; m < 8; m++) begin : g_prefetch
        clock_gate u_gate_prefetch (
            .clk         (clk),
            .enable      (record_valid & (record_slot == 3'(m))),
            .test_enable (scan_en),
            .gated_clk   (clk_prefetch[m])
        );

        if (m < 7) begin : g_full
            logic [31:0] slot;

            always_ff @(posedge clk_prefetch[m]) begin
                slot <= record_data;
            end

            assign prefetched[32*m +: 32] = slot;
        end else begin : g_last
            logic [27:0] slot;

            always_ff @(posedge clk_prefetch[m]) begin
                slot <= record_data[27:0];
            end

            assign prefetched[251:224] = slot;
        end
    end

    // Active records move in with the first word of their row group. The
    // first iteration takes zero messages instead of reading the memory.
    clock_gate u_gate_active (
        .clk         (clk),
        .enable      (capture_valid & (capture_position == 3'd0)),
        .test_enable (scan_en),
        .gated_clk   (clk_active)
    );

    always_ff @(posedge clk_active) begin
        active <= capture_first_iteration ? '0 : prefetched;
    end

    // Rotation into the check-node lanes
    ldpc_rotator #(
        .INVERSE (1'b0)
    ) u_rotate (
        .data_in  (captured),
        .shift    (capture_rotation),
        .data_out (rotated)
    );

    for (genvar k = 0; k < 12; k++) begin : g_lane
        ldpc_cnu u_cnu (
            .clk_rotate        (clk_rotate),
            .clk_subtract      (clk_subtract),
            .clk_node          (clk_node),
            .clk_result        (clk_result),
            .clk_delay         (clk_delay),
            .clk_update        (clk_update),
            .rotated_in        (rotated[8*k +: 8]),
            .subtract_select   (rotate_select),
            .old_record        (active[21*k +: 21]),
            .node_position     (subtract_position),
            .update_select     (update_select),
            .result_record     (result_packed[21*k +: 21]),
            .result_parity     (result_parity[k]),
            .updated           (updated[8*k +: 8]),
            .updated_read_sign (read_signs[k])
        );

        assign written_signs[k] = updated[8*k + 7];
    end

    assign result_packed[255:252] = 4'd0;
    assign parity_fail = |result_parity;
    assign record_write_data = result_packed[32*update_position +: 32];

    // Rotation back into the word layout
    ldpc_rotator #(
        .INVERSE (1'b1)
    ) u_rotate_back (
        .data_in  (updated),
        .shift    (write_rotation),
        .data_out (write_back_data)
    );

endmodule
