// Snapshot of one carrier's 64 ring samples, kept as coarse I and Q.
// Each ring lane has its own 16-entry circular shift register. A copied word
// shifts into all four; a read takes the head of one lane and rotates it, so
// reading the 64 samples in time order leaves the snapshot as it was. Lanes
// below the oldest sample's lane hold the newest samples in their first word,
// so they are rotated once before the first pass.
module acq_snapshot (
    input  logic        clk,

    input  logic        write_enable,
    input  logic [63:0] write_data,

    input  logic        prepare,
    input  logic [1:0]  oldest_lane,

    input  logic        read_enable,
    input  logic [1:0]  read_lane,
    output logic [9:0]  read_sample
);

    logic [9:0] entry [4][16];
    logic [3:0] shift;
    logic [9:0] incoming [4];

    // Scale by 1/8 with rounding and clip to +-15
    function automatic logic [4:0] coarse(input logic signed [7:0] value);
        logic signed [5:0] scaled;
        scaled = 6'((9'(value) + 9'sd4) >>> 3);
        if (scaled > 6'sd15) begin
            return 5'sd15;
        end
        if (scaled < -6'sd15) begin
            return -5'sd15;
        end
        return 5'(scaled);
    endfunction

    for (genvar l = 0; l < 4; l++) begin : g_lane
        assign incoming[l] = {coarse(write_data[16 * l + 8 +: 8]), coarse(write_data[16 * l +: 8])};
        assign shift[l] = write_enable | (prepare & (2'(l) < oldest_lane)) | (read_enable & (read_lane == 2'(l)));

        always_ff @(posedge clk) begin
            if (shift[l]) begin
                for (int k = 0; k < 15; k++) begin
                    entry[l][k] <= entry[l][k + 1];
                end
                entry[l][15] <= write_enable ? incoming[l] : entry[l][0];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (read_enable) begin
            read_sample <= entry[read_lane][0];
        end
    end

endmodule
