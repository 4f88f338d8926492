// Reset synchronizer: asserts at once, releases two clock edges after the raw reset.
// In test mode the raw reset port is passed through, so that shifting a chain
// through these flops never resets the domain.
module reset_sync (
    input  logic clk,
    input  logic rst_n_raw,
    input  logic test_mode,
    output logic rst_n_sync
);

    logic stage1;
    logic stage2;

    always_ff @(posedge clk or negedge rst_n_raw) begin
        if (!rst_n_raw) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    assign rst_n_sync = test_mode ? rst_n_raw : stage2;

endmodule
