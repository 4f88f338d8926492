// Lane rotation of a 96-bit posterior word, twelve 8-bit lanes
module ldpc_rotator #(
    parameter bit INVERSE = 1'b0
) (
    input  logic [95:0] data_in,
    input  logic [3:0]  shift,
    output logic [95:0] data_out
);

    localparam int LANES = 12;

    logic [95:0] level [0:4];

    assign level[0] = data_in;

    // Forward: lane k takes lane (k + shift) mod 12. Inverse: the reverse.
    for (genvar s = 0; s < 4; s++) begin : g_level
        localparam int STEP = (1 << s) % LANES;
        for (genvar k = 0; k < LANES; k++) begin : g_lane
            localparam int SOURCE = INVERSE ? (k + LANES - STEP) % LANES : (k + STEP) % LANES;
            assign level[s+1][8*k +: 8] = shift[s] ? level[s][8*SOURCE +: 8] : level[s][8*k +: 8];
        end
    end

    assign data_out = level[4];

endmodule
