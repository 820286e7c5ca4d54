// Record assembly of one channel

module sbt_combiner #(
    parameter int INDEX = 0
) (
    input  logic               clk,
    input  logic               dump_event,
    input  logic [11:0]        dump_cycle,
    input  logic [9:0]         dump_count,
    input  logic               chan_done,
    input  logic [16:0]        phase_u,
    input  logic [16:0]        phase_l,
    input  logic signed [15:0] prompt_i_u,
    input  logic signed [15:0] prompt_i_l,
    input  logic               lock_u,
    input  logic               lock_l,
    input  logic               decision,
    output logic               record_valid,
    output logic [63:0]        record_data
);

    localparam logic [11:0] RECORD_CYCLE = 12'(311 + 256 * INDEX);

    // Latch the phases of the last sample
    logic [16:0] record_phase_u;
    logic [16:0] record_phase_l;

    always_ff @(posedge clk) begin
        if (dump_event) begin
            record_phase_u <= phase_u;
            record_phase_l <= phase_l;
        end
    end

    // Turn the lower arm by half a cycle on a set decision
    logic [16:0]        turned_phase_l;
    logic signed [16:0] turned_prompt_l;

    assign turned_phase_l = record_phase_l + {1'b0, decision, 15'd0};
    assign turned_prompt_l = decision ? -17'(prompt_i_l) : 17'(prompt_i_l);

    // Combine the arms
    logic [15:0]        carrier;
    logic [15:0]        subcarrier;
    logic signed [15:0] combined;
    logic [9:0]         dump_number;

    assign carrier = 16'((record_phase_u + turned_phase_l) >> 1);
    assign subcarrier = 16'((record_phase_u - turned_phase_l) >> 1);
    assign combined = 16'((17'(prompt_i_u) + turned_prompt_l) >>> 1);
    assign dump_number = dump_count - 10'd1;

    // Send the record
    assign record_valid = chan_done && dump_cycle == RECORD_CYCLE;
    assign record_data = {3'(INDEX), lock_u, lock_l, decision, dump_number,
                          carrier, subcarrier, combined};

endmodule
