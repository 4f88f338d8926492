// APB3 front end and its handshake into the clk domain. The apb_pclk side
// holds an access in flops and raises a request, and the clk side executes it
// once and raises an acknowledge (four phases, both through sync_bit). Each
// side's reset state is held until the other side has seen it, and the
// response flops are cleared at once by a core reset, so that no access
// completes while the core is in reset. An access that was open when the core
// reset came ends with an error once the core is armed again.
module apb_sync (
    input  logic        apb_pclk,
    input  logic        apb_presetn,
    input  logic        apb_core_rst_n,
    input  logic [11:0] apb_paddr,
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,

    input  logic        clk,
    input  logic        rst_n,
    output logic        reg_access,
    output logic        reg_write,
    output logic [11:0] reg_addr,
    output logic [31:0] reg_wdata,
    input  logic [31:0] reg_rdata,
    input  logic        reg_error
);

    localparam logic [1:0] BUS_IDLE = 2'd0;
    localparam logic [1:0] BUS_REQUEST = 2'd1;
    localparam logic [1:0] BUS_ABORT = 2'd2;
    localparam logic [1:0] BUS_DONE = 2'd3;

    // apb_pclk side
    logic [1:0]  bus_state_q;
    logic        request_q;
    logic [11:0] addr_q;
    logic        write_q;
    logic [31:0] wdata_q;
    logic [31:0] prdata_q;
    logic        pready_q;
    logic        pslverr_q;
    logic        acknowledge_sync;
    logic        armed_sync;
    logic        core_down_q;
    logic        core_down_last_q;
    logic        access_cut;
    logic        handshake_idle;
    logic        respond_good;
    logic        respond_error;

    // clk side
    logic        request_sync;
    logic        armed_q;
    logic        acknowledge_q;
    logic [31:0] rdata_hold_q;
    logic        error_hold_q;

    // Synchronizers. The apb_pclk side comes out of reset seeing acknowledge
    // high and armed low, and the clk side seeing the request high, so that
    // neither side starts before the other's true state has arrived.
    sync_bit #(.RESET_VALUE(1'b1)) u_acknowledge_sync (
        .clk   (apb_pclk),
        .rst_n (apb_presetn),
        .d     (acknowledge_q),
        .q     (acknowledge_sync)
    );

    sync_bit #(.RESET_VALUE(1'b0)) u_armed_sync (
        .clk   (apb_pclk),
        .rst_n (apb_presetn),
        .d     (armed_q),
        .q     (armed_sync)
    );

    sync_bit #(.RESET_VALUE(1'b1)) u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (request_q),
        .q     (request_sync)
    );

    // Core reset as seen here. apb_core_rst_n falls with rst_n and rises on
    // apb_pclk, and only core_down_q samples it, so that the state machine
    // sees one clean copy. An access is cut when apb_psel was high at the
    // first edge after rst_n fell, which shows as an access phase at the next.
    always_ff @(posedge apb_pclk or negedge apb_presetn) begin
        if (!apb_presetn) begin
            core_down_q <= 1'b1;
            core_down_last_q <= 1'b1;
        end else begin
            core_down_q <= ~apb_core_rst_n;
            core_down_last_q <= core_down_q;
        end
    end

    assign access_cut = core_down_q & ~core_down_last_q & apb_psel & apb_penable;
    assign handshake_idle = ~request_q & ~acknowledge_sync & armed_sync & ~core_down_q;

    // Access hold registers, without reset so that an APB reset cannot change
    // them while the clk side reads them
    always_ff @(posedge apb_pclk) begin
        if ((bus_state_q == BUS_IDLE) & apb_psel & handshake_idle) begin
            addr_q <= apb_paddr;
            write_q <= apb_pwrite;
            wdata_q <= apb_pwdata;
        end
    end

    // Bus state
    always_ff @(posedge apb_pclk or negedge apb_presetn) begin
        if (!apb_presetn) begin
            bus_state_q <= BUS_IDLE;
            request_q <= 1'b0;
        end else if (access_cut) begin
            request_q <= 1'b0;
            bus_state_q <= BUS_ABORT;
        end else begin
            case (bus_state_q)
                BUS_IDLE: begin
                    if (apb_psel & handshake_idle) begin
                        request_q <= 1'b1;
                        bus_state_q <= BUS_REQUEST;
                    end
                end
                BUS_REQUEST: begin
                    if (acknowledge_sync & apb_penable) begin
                        request_q <= 1'b0;
                        bus_state_q <= BUS_DONE;
                    end else if (~armed_sync) begin
                        request_q <= 1'b0;
                        bus_state_q <= BUS_ABORT;
                    end
                end
                BUS_ABORT: begin
                    if (handshake_idle) begin
                        bus_state_q <= BUS_DONE;
                    end
                end
                default: begin
                    bus_state_q <= BUS_IDLE;
                end
            endcase
        end
    end

    // Response flops, cleared by either reset
    assign respond_good = (bus_state_q == BUS_REQUEST) & acknowledge_sync & apb_penable & ~access_cut;
    assign respond_error = (bus_state_q == BUS_ABORT) & handshake_idle;

    always_ff @(posedge apb_pclk or negedge apb_core_rst_n) begin
        if (!apb_core_rst_n) begin
            prdata_q <= 32'd0;
            pready_q <= 1'b0;
            pslverr_q <= 1'b0;
        end else if (respond_good) begin
            prdata_q <= rdata_hold_q;
            pslverr_q <= error_hold_q;
            pready_q <= 1'b1;
        end else if (respond_error) begin
            prdata_q <= 32'd0;
            pslverr_q <= 1'b1;
            pready_q <= 1'b1;
        end else begin
            pready_q <= 1'b0;
            pslverr_q <= 1'b0;
        end
    end

    assign apb_prdata = prdata_q;
    assign apb_pready = pready_q;
    assign apb_pslverr = pslverr_q;

    // clk side: execute each request once
    assign reg_access = request_sync & armed_q & ~acknowledge_q;
    assign reg_write = write_q;
    assign reg_addr = addr_q;
    assign reg_wdata = wdata_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            armed_q <= 1'b0;
            acknowledge_q <= 1'b0;
        end else if (~request_sync) begin
            armed_q <= 1'b1;
            acknowledge_q <= 1'b0;
        end else if (reg_access) begin
            acknowledge_q <= 1'b1;
        end
    end

    // Response hold registers, without reset so that a core reset cannot
    // change them while the apb_pclk side takes them
    always_ff @(posedge clk) begin
        if (reg_access) begin
            rdata_hold_q <= reg_rdata;
            error_hold_q <= reg_error;
        end
    end

endmodule
