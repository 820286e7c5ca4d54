// Integrate and dump of one arm

module sbt_integrator (
    input  logic               clk,
    input  logic               clear,
    input  logic               mix_valid,
    input  logic               mix_last,
    input  logic signed [15:0] mix_i,
    input  logic signed [15:0] mix_q,
    output logic signed [15:0] prompt_i,
    output logic signed [15:0] prompt_q
);

    // Accumulate one dump
    // Every dump restarts from the mix after the last one of the previous dump. A clear
    // also restarts it, because the mixes the channel saw before its start were not its own.
    logic               restart;
    logic signed [24:0] accumulator_i;
    logic signed [24:0] accumulator_q;
    logic signed [24:0] sum_i;
    logic signed [24:0] sum_q;

    assign sum_i = (restart ? 25'sd0 : accumulator_i) + 25'(mix_i);
    assign sum_q = (restart ? 25'sd0 : accumulator_q) + 25'(mix_q);

    always_ff @(posedge clk) begin
        if (mix_valid) begin
            accumulator_i <= sum_i;
            accumulator_q <= sum_q;
        end
        if (clear) begin
            restart <= 1'b1;
        end else if (mix_valid) begin
            restart <= mix_last;
        end
    end

    // Dump the prompts
    always_ff @(posedge clk) begin
        if (mix_valid && mix_last) begin
            prompt_i <= sum_i[24:9];
            prompt_q <= sum_q[24:9];
        end
    end

endmodule
