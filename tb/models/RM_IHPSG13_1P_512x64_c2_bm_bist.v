// 1P 512x64 SRAM model with write faults: +sram_fault=PATH[,PATH] [+sram_fault_addr=N] +sram_fault_set=HEX +sram_fault_clear=HEX, PATH being whole dot-separated names of the instance path (u_sample_ring.u_bank0)
`timescale 1ns/1ps
module RM_IHPSG13_1P_512x64_c2_bm_bist (
    input         A_CLK,
    input         A_MEN,
    input         A_WEN,
    input         A_REN,
    input  [8:0]  A_ADDR,
    input  [63:0] A_DIN,
    input         A_DLY,
    output [63:0] A_DOUT,
    input  [63:0] A_BM,
    input         A_BIST_CLK,
    input         A_BIST_EN,
    input         A_BIST_MEN,
    input         A_BIST_WEN,
    input         A_BIST_REN,
    input  [8:0]  A_BIST_ADDR,
    input  [63:0] A_BIST_DIN,
    input  [63:0] A_BIST_BM
);

    localparam WIDTH = 64;
    localparam DEPTH = 512;
    localparam ABITS = 9;

    reg [WIDTH-1:0] memory [0:DEPTH-1];
    reg [WIDTH-1:0] a_read;

    assign A_DOUT = a_read;

    // Fault masks from plusargs
    reg             fault_on;
    reg             fault_everywhere;
    reg [31:0]      fault_addr;
    reg [WIDTH-1:0] fault_set;
    reg [WIDTH-1:0] fault_clear;
    string          fault_path;

    function automatic bit names_instance(string path, string pattern);
        int last;
        last = path.len() - pattern.len();
        for (int i = 0; i <= last; i++) begin
            if (path.substr(i, i + pattern.len() - 1) == pattern
                && (i == 0 || path[i-1] == ".")
                && (i == last || path[i+pattern.len()] == "."))
                return 1'b1;
        end
        return 1'b0;
    endfunction

    function automatic bit named(string path, string patterns);
        int start;
        start = 0;
        for (int i = 0; i <= patterns.len(); i++) begin
            if (i == patterns.len() || patterns[i] == ",") begin
                if (i > start && names_instance(path, patterns.substr(start, i - 1)))
                    return 1'b1;
                start = i + 1;
            end
        end
        return 1'b0;
    endfunction

    initial begin
        fault_on = 1'b0;
        fault_everywhere = 1'b1;
        fault_addr = 0;
        fault_set = {WIDTH{1'b0}};
        fault_clear = {WIDTH{1'b0}};
        if ($value$plusargs("sram_fault=%s", fault_path) && named($sformatf("%m"), fault_path)) begin
            fault_on = 1'b1;
            if ($value$plusargs("sram_fault_addr=%d", fault_addr))
                fault_everywhere = 1'b0;
            if (!$value$plusargs("sram_fault_set=%h", fault_set))
                fault_set = {WIDTH{1'b0}};
            if (!$value$plusargs("sram_fault_clear=%h", fault_clear))
                fault_clear = {WIDTH{1'b0}};
            if (fault_everywhere)
                $display("%m: write fault set %h clear %h at every address", fault_set, fault_clear);
            else
                $display("%m: write fault set %h clear %h at address %0d", fault_set, fault_clear, fault_addr);
        end
    end

    function automatic [WIDTH-1:0] faulty(input [ABITS-1:0] addr, input [WIDTH-1:0] data);
        if (fault_on && (fault_everywhere || fault_addr == addr))
            faulty = (data | fault_set) & ~fault_clear;
        else
            faulty = data;
    endfunction

    // BIST pin select
    wire             a_clk  = A_BIST_EN ? A_BIST_CLK  : A_CLK;
    wire             a_men  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
    wire             a_wen  = A_BIST_EN ? A_BIST_WEN  : A_WEN;
    wire             a_ren  = A_BIST_EN ? A_BIST_REN  : A_REN;
    wire [ABITS-1:0] a_addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
    wire [WIDTH-1:0] a_din  = A_BIST_EN ? A_BIST_DIN  : A_DIN;
    wire [WIDTH-1:0] a_bm   = A_BIST_EN ? A_BIST_BM   : A_BM;

    wire a_access = a_men && (a_wen || a_ren);

    // The datasheet forbids any access on the edges just before and just
    // after a BIST_EN change, so such an access is an error. The write also
    // lands inverted and the read returns inverted data. Neither rule is
    // checked on the first four edges, which may come before reset has
    // acted on a netlist that starts from random values.
    reg [2:0]       a_edges;
    reg             a_last_access;
    reg             a_last_bist_en;
    reg             a_last_write;
    reg [ABITS-1:0] a_last_addr;

    initial begin
        a_edges = 3'd0;
        a_last_access = 1'b0;
        a_last_write = 1'b0;
    end

    always @(posedge a_clk) begin : port_a
        reg             broken;
        reg [WIDTH-1:0] word;
        broken = a_edges == 3'd4 && a_last_bist_en !== A_BIST_EN;
        if (broken && (a_access || a_last_access))
            $error("%m: access on an edge next to a BIST_EN change");
        if (broken && a_last_write)
            memory[a_last_addr] <= ~memory[a_last_addr];
        if (a_men && a_wen) begin
            word = (memory[a_addr] & ~a_bm) | (faulty(a_addr, a_din) & a_bm);
            if (broken)
                word = ~word;
            memory[a_addr] <= word;
            if (a_ren)
                a_read <= word;
        end else if (a_men && a_ren) begin
            if (broken)
                a_read <= ~memory[a_addr];
            else
                a_read <= memory[a_addr];
        end
        if (a_edges != 3'd4)
            a_edges <= a_edges + 3'd1;
        a_last_access <= a_access;
        a_last_bist_en <= A_BIST_EN;
        a_last_write <= a_men && a_wen;
        a_last_addr <= a_addr;
    end

endmodule
