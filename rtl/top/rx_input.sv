// Sample input: AXI4-Stream slave into a two-entry FIFO.
// The ready is registered, so the second entry takes a transfer that arrives
// in the cycle the ring side refuses. flush empties the FIFO and closes the port.
module rx_input (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        flush,

    input  logic [31:0] s_axis_tdata,
    input  logic        s_axis_tvalid,
    output logic        s_axis_tready,

    output logic        sample_valid,
    input  logic        sample_ready,
    output logic [21:0] sample_data
);

    logic [21:0] entry [2];
    logic [1:0]  count;
    logic        open_port;
    logic        read_pointer;
    logic        write_pointer;
    logic        push;
    logic        pop;

    assign s_axis_tready = open_port & ~flush;
    assign push = s_axis_tvalid & s_axis_tready;
    assign pop = sample_valid & sample_ready;

    assign sample_valid = (count != 2'd0);
    assign sample_data = entry[read_pointer];

    // Port side
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            open_port <= 1'b0;
        end else begin
            open_port <= ~flush & (count + {1'b0, push} - {1'b0, pop} < 2'd2);
        end
    end

    // Storage
    always_ff @(posedge clk) begin
        if (push) begin
            entry[write_pointer] <= s_axis_tdata[21:0];
        end
    end

    // Pointers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= 2'd0;
            read_pointer <= 1'b0;
            write_pointer <= 1'b0;
        end else if (flush) begin
            count <= 2'd0;
            read_pointer <= 1'b0;
            write_pointer <= 1'b0;
        end else begin
            count <= count + {1'b0, push} - {1'b0, pop};
            if (push) begin
                write_pointer <= ~write_pointer;
            end
            if (pop) begin
                read_pointer <= ~read_pointer;
            end
        end
    end

endmodule
