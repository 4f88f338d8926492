// Snapshot of one carrier's 64 ring samples, written a ring word at a time
module acq_snapshot (
    input  logic        clk,

    input  logic        write_enable,
    input  logic [3:0]  write_word,
    input  logic [63:0] write_data,

    input  logic        read_enable,
    input  logic [5:0]  read_index,
    output logic [15:0] read_sample
);

    logic [63:0] word [16];
    logic [63:0] selected;

    always_ff @(posedge clk) begin
        for (int w = 0; w < 16; w++) begin
            if (write_enable & (write_word == 4'(w))) begin
                word[w] <= write_data;
            end
        end
    end

    assign selected = word[read_index[5:2]];

    always_ff @(posedge clk) begin
        if (read_enable) begin
            read_sample <= selected[16 * read_index[1:0] +: 16];
        end
    end

endmodule
