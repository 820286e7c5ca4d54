// Two-flop synchronizer

module sbt_sync (
    input  logic clk,
    input  logic d,
    output logic q
);

    // Neither stage takes a reset. After a reset of either side the output then shows the
    // other side's true level within two cycles.
    logic sync_stage1;
    logic sync_stage2;

    always_ff @(posedge clk) begin
        sync_stage1 <= d;
        sync_stage2 <= sync_stage1;
    end

    assign q = sync_stage2;

endmodule
