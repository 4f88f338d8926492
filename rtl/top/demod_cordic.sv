// Iterative CORDIC for the demodulator, one micro-rotation per cycle.
// Vectoring mode returns the angle of the input sample, rotation mode turns
// the sample by the given angle. Angles are in 1/4096 of a turn, and x and y
// carry two fraction bits and the CORDIC gain of about 1.647.
module demod_cordic (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,
    input  logic               start,
    input  logic               vectoring,
    input  logic signed [7:0]  in_i,
    input  logic signed [7:0]  in_q,
    input  logic        [11:0] angle,
    output logic               done,
    output logic signed [11:0] out_x,
    output logic signed [11:0] out_y,
    output logic        [11:0] out_angle
);

    localparam logic [3:0] LAST_STEP = 4'd8;

    logic               running;
    logic        [3:0]  step;
    logic               mode_vectoring;
    logic signed [11:0] x;
    logic signed [11:0] y;
    logic        [11:0] z;

    // Start values, turned by half a turn where needed
    logic signed [11:0] start_x;
    logic signed [11:0] start_y;
    logic        [11:0] start_z;
    logic               flip_vectoring;
    logic               flip_rotation;
    logic               flip;

    assign flip_vectoring = in_i[7];
    assign flip_rotation = angle[11] ^ angle[10];
    assign flip = vectoring ? flip_vectoring : flip_rotation;
    assign start_x = flip ? -({{2{in_i[7]}}, in_i, 2'b00}) : {{2{in_i[7]}}, in_i, 2'b00};
    assign start_y = flip ? -({{2{in_q[7]}}, in_q, 2'b00}) : {{2{in_q[7]}}, in_q, 2'b00};
    assign start_z = vectoring ? {flip_vectoring, 11'd0} : {angle[11] ^ flip_rotation, angle[10:0]};

    // Arctangent table
    logic [9:0] arctangent;

    always_comb begin
        case (step)
            4'd0: arctangent = 10'd512;
            4'd1: arctangent = 10'd302;
            4'd2: arctangent = 10'd160;
            4'd3: arctangent = 10'd81;
            4'd4: arctangent = 10'd41;
            4'd5: arctangent = 10'd20;
            4'd6: arctangent = 10'd10;
            4'd7: arctangent = 10'd5;
            default: arctangent = 10'd3;
        endcase
    end

    // Micro-rotation, counter-clockwise when turn_up is set
    logic               turn_up;
    logic signed [11:0] x_shifted;
    logic signed [11:0] y_shifted;
    logic signed [11:0] next_x;
    logic signed [11:0] next_y;
    logic        [11:0] next_z;

    assign turn_up = mode_vectoring ? y[11] : ~z[11];
    assign x_shifted = x >>> step;
    assign y_shifted = y >>> step;
    assign next_x = turn_up ? x - y_shifted : x + y_shifted;
    assign next_y = turn_up ? y + x_shifted : y - x_shifted;
    assign next_z = turn_up ? z - {2'b00, arctangent} : z + {2'b00, arctangent};

    // Control
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            step <= 4'd0;
            done <= 1'b0;
        end else begin
            done <= running && step == LAST_STEP;
            if (start) begin
                running <= 1'b1;
                step <= 4'd0;
            end else if (running) begin
                running <= step != LAST_STEP;
                step <= step + 4'd1;
            end
        end
    end

    // Datapath registers
    logic datapath_clk;

    clock_gate u_datapath_gate (
        .clk         (clk),
        .enable      (start | running),
        .test_enable (scan_en),
        .gated_clk   (datapath_clk)
    );

    always_ff @(posedge datapath_clk or negedge rst_n) begin
        if (!rst_n) begin
            mode_vectoring <= 1'b0;
            x <= '0;
            y <= '0;
            z <= '0;
        end else if (start) begin
            mode_vectoring <= vectoring;
            x <= start_x;
            y <= start_y;
            z <= start_z;
        end else begin
            x <= next_x;
            y <= next_y;
            z <= next_z;
        end
    end

    assign out_x = x;
    assign out_y = y;
    assign out_angle = z;

endmodule
