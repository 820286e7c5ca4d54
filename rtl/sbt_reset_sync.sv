// Reset synchronizer

module sbt_reset_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic scan_mode,
    output logic rst_n_out
);

    // Assert at once, release after two edges
    logic sync_stage1;
    logic sync_stage2;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sync_stage1 <= 1'b0;
            sync_stage2 <= 1'b0;
        end else begin
            sync_stage1 <= 1'b1;
            sync_stage2 <= sync_stage1;
        end
    end

    // Pass the pin straight through in scan mode, because shifting a 0 through these
    // flops would otherwise reset the whole domain.
    assign rst_n_out = scan_mode ? rst_n : sync_stage2;

endmodule
