// LLR scaling and assembly of one 96-bit load word
module demod_llr (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,
    input  logic               push,
    input  logic               use_q,
    input  logic signed [11:0] x,
    input  logic signed [11:0] y,
    output logic        [95:0] word
);

    // 29 v / 512 with rounding; a 12-bit CORDIC output stays within +-116
    logic signed [11:0] value;
    logic signed [16:0] scaled;
    logic signed [16:0] rounded;
    logic        [7:0]  llr;

    assign value = use_q ? y : x;
    assign scaled = (17'(value) <<< 5) - (17'(value) <<< 1) - 17'(value);
    assign rounded = scaled + 17'sd256;
    assign llr = rounded[16:9];

    // Lane 0 ends in the low byte after twelve pushes
    logic word_clk;

    clock_gate u_word_gate (
        .clk         (clk),
        .enable      (push),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
        if (!rst_n) begin
            word <= '0;
        end else begin
            word <= {llr, word[95:8]};
        end
    end

endmodule
