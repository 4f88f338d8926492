// Control and status registers in the clk domain, reached from APB3 through
// apb_sync
module apb_regs (
    input  logic        clk,
    input  logic        rst_n,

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
    output logic        irq,

    output logic [63:0] cfg_search_mask,
    output logic [7:0]  cfg_threshold,
    output logic [4:0]  cfg_max_iter,
    output logic        cfg_early_stop,

    input  logic        evt_burst_detected,
    input  logic        evt_job_dropped,
    input  logic        evt_burst_lost,
    input  logic        evt_delivered_good,
    input  logic        evt_delivered_failed,
    input  logic        evt_crc_error,
    input  logic        evt_bist_done,
    input  logic [20:0] bist_status
);

    localparam logic [31:0] ID_VALUE = 32'h4852_0100;

    // Word addresses
    localparam logic [9:0] ADDR_ID = 10'h000;
    localparam logic [9:0] ADDR_MASK_LOW = 10'h004;
    localparam logic [9:0] ADDR_MASK_HIGH = 10'h005;
    localparam logic [9:0] ADDR_THRESHOLD = 10'h006;
    localparam logic [9:0] ADDR_DECODER = 10'h007;
    localparam logic [9:0] ADDR_IRQ_STATUS = 10'h008;
    localparam logic [9:0] ADDR_IRQ_ENABLE = 10'h009;
    localparam logic [9:0] ADDR_DETECTIONS = 10'h00C;
    localparam logic [9:0] ADDR_JOBS_DROPPED = 10'h00D;
    localparam logic [9:0] ADDR_BURSTS_LOST = 10'h00E;
    localparam logic [9:0] ADDR_DELIVERED = 10'h00F;
    localparam logic [9:0] ADDR_CRC_ERRORS = 10'h010;
    localparam logic [9:0] ADDR_BIST_STATUS = 10'h011;

    logic        reg_access;
    logic        reg_write;
    logic [11:0] reg_addr;
    logic [9:0]  word_addr;
    logic [31:0] reg_wdata;
    logic [31:0] reg_rdata;
    logic        reg_error;

    logic [63:0] mask_q;
    logic [7:0]  threshold_q;
    logic [4:0]  max_iter_q;
    logic        early_stop_q;
    logic [4:0]  irq_status_q;
    logic [4:0]  irq_enable_q;
    logic        irq_q;
    logic [15:0] count_q [5];

    logic        write_access;
    logic [4:0]  irq_events;
    logic [4:0]  count_events;
    logic [4:0]  count_clear;

    apb_sync u_sync (
        .apb_pclk       (apb_pclk),
        .apb_presetn    (apb_presetn),
        .apb_core_rst_n (apb_core_rst_n),
        .apb_paddr      (apb_paddr),
        .apb_psel       (apb_psel),
        .apb_penable    (apb_penable),
        .apb_pwrite     (apb_pwrite),
        .apb_pwdata     (apb_pwdata),
        .apb_prdata     (apb_prdata),
        .apb_pready     (apb_pready),
        .apb_pslverr    (apb_pslverr),
        .clk            (clk),
        .rst_n          (rst_n),
        .reg_access     (reg_access),
        .reg_write      (reg_write),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_rdata      (reg_rdata),
        .reg_error      (reg_error)
    );

    assign write_access = reg_access & reg_write & (reg_addr[1:0] == 2'd0);
    assign word_addr = reg_addr[11:2];

    // Read decode
    always_comb begin
        reg_rdata = 32'd0;
        reg_error = 1'b0;
        case (word_addr)
            ADDR_ID:           reg_rdata = ID_VALUE;
            ADDR_MASK_LOW:     reg_rdata = mask_q[31:0];
            ADDR_MASK_HIGH:    reg_rdata = mask_q[63:32];
            ADDR_THRESHOLD:    reg_rdata = {24'd0, threshold_q};
            ADDR_DECODER:      reg_rdata = {23'd0, early_stop_q, 3'd0, max_iter_q};
            ADDR_IRQ_STATUS:   reg_rdata = {27'd0, irq_status_q};
            ADDR_IRQ_ENABLE:   reg_rdata = {27'd0, irq_enable_q};
            ADDR_DETECTIONS:   reg_rdata = {16'd0, count_q[0]};
            ADDR_JOBS_DROPPED: reg_rdata = {16'd0, count_q[1]};
            ADDR_BURSTS_LOST:  reg_rdata = {16'd0, count_q[2]};
            ADDR_DELIVERED:    reg_rdata = {16'd0, count_q[3]};
            ADDR_CRC_ERRORS:   reg_rdata = {16'd0, count_q[4]};
            ADDR_BIST_STATUS:  reg_rdata = {11'd0, bist_status};
            default:           reg_error = 1'b1;
        endcase
        if (reg_addr[1:0] != 2'd0) begin
            reg_rdata = 32'd0;
            reg_error = 1'b1;
        end
    end

    // Configuration
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mask_q <= 64'd0;
            threshold_q <= 8'hA0;
            max_iter_q <= 5'd10;
            early_stop_q <= 1'b1;
            irq_enable_q <= 5'd0;
        end else if (write_access) begin
            if (word_addr == ADDR_MASK_LOW) begin
                mask_q[31:0] <= reg_wdata;
            end
            if (word_addr == ADDR_MASK_HIGH) begin
                mask_q[63:32] <= reg_wdata;
            end
            if (word_addr == ADDR_THRESHOLD) begin
                threshold_q <= reg_wdata[7:0];
            end
            if (word_addr == ADDR_DECODER) begin
                max_iter_q <= (reg_wdata[4:0] == 5'd0) ? 5'd1 : reg_wdata[4:0];
                early_stop_q <= reg_wdata[8];
            end
            if (word_addr == ADDR_IRQ_ENABLE) begin
                irq_enable_q <= reg_wdata[4:0];
            end
        end
    end

    assign cfg_search_mask = mask_q;
    assign cfg_threshold = threshold_q;
    assign cfg_max_iter = max_iter_q;
    assign cfg_early_stop = early_stop_q;

    // Interrupts: an event in the cycle of a clearing write keeps its bit
    assign irq_events = {evt_bist_done, evt_burst_lost, evt_job_dropped, evt_delivered_failed, evt_delivered_good};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            irq_status_q <= 5'd0;
            irq_q <= 1'b0;
        end else begin
            if (write_access & (word_addr == ADDR_IRQ_STATUS)) begin
                irq_status_q <= (irq_status_q & ~reg_wdata[4:0]) | irq_events;
            end else begin
                irq_status_q <= irq_status_q | irq_events;
            end
            irq_q <= ((irq_status_q & irq_enable_q) != 5'd0);
        end
    end

    assign irq = irq_q;

    // Counters: a write clears, and an event in the same cycle still counts
    assign count_events = {evt_crc_error, evt_delivered_good | evt_delivered_failed, evt_burst_lost, evt_job_dropped, evt_burst_detected};

    always_comb begin
        for (int n = 0; n < 5; n++) begin
            count_clear[n] = write_access & (word_addr == ADDR_DETECTIONS + 10'(n));
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int n = 0; n < 5; n++) begin
                count_q[n] <= 16'd0;
            end
        end else begin
            for (int n = 0; n < 5; n++) begin
                if (count_clear[n]) begin
                    count_q[n] <= {15'd0, count_events[n]};
                end else if (count_events[n]) begin
                    count_q[n] <= count_q[n] + 16'd1;
                end
            end
        end
    end

endmodule
