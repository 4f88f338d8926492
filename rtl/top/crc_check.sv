// CRC-16 (0x1021, initial 0xFFFF) over one burst's info bits, 32 bits a word
module crc_check (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        clear,
    input  logic        update,
    input  logic [31:0] data,
    output logic        crc_ok
);

    // Bit 0 of a word is the earliest info bit. Running the CRC on through
    // info bits 1136 to 1151 leaves zero when they hold the CRC of the rest.
    function automatic logic [15:0] crc_next(input logic [15:0] crc_in, input logic [31:0] bits);
        logic [15:0] crc;
        logic        feedback;
        crc = crc_in;
        for (int i = 0; i < 32; i++) begin
            feedback = crc[15] ^ bits[i];
            crc = {crc[14:0], 1'b0};
            if (feedback) begin
                crc = crc ^ 16'h1021;
            end
        end
        return crc;
    endfunction

    logic [15:0] crc_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            crc_q <= 16'hFFFF;
        end else if (clear) begin
            crc_q <= 16'hFFFF;
        end else if (update) begin
            crc_q <= crc_next(crc_q, data);
        end
    end

    assign crc_ok = (crc_q == 16'h0000);

endmodule
