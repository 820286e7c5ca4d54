// Record queue

module sbt_records #(
    parameter int CHANNELS = 3
) (
    input  logic                          clk,
    input  logic                          rst_n,
    input  logic [CHANNELS-1:0]           record_valid,
    input  logic [CHANNELS-1:0][63:0]     record_data,
    input  logic                          rec_ready,
    output logic                          rec_valid,
    output logic [63:0]                   rec_data,
    output logic [CHANNELS-1:0][15:0]     drop_count
);

    localparam int DEPTH = 2 * CHANNELS;

    // Merge the channel records
    // Each channel's record arrives in a dump cycle of its own, so an OR merges them.
    logic        push;
    logic [63:0] push_data;

    always_comb begin
        push_data = '0;
        for (int c = 0; c < CHANNELS; c++) begin
            push_data = push_data | ({64{record_valid[c]}} & record_data[c]);
        end
    end

    assign push = |record_valid;

    // Take the leaving record first
    logic [DEPTH-1:0] occupied;
    logic [DEPTH-1:0] remaining;
    logic             pop;

    assign pop       = occupied[0] & rec_ready;
    assign remaining = pop ? occupied >> 1 : occupied;

    // Write the arriving record behind the others
    logic [DEPTH-1:0] place;

    assign place = push ? (remaining + 1'b1) & ~remaining : '0;

    // Shift the queue towards the output
    logic [DEPTH-1:0][63:0] slot;

    for (genvar i = 0; i < DEPTH; i++) begin : g_slot
        if (i < DEPTH - 1) begin : g_inner
            always_ff @(posedge clk) begin
                if (place[i]) begin
                    slot[i] <= push_data;
                end else if (pop && occupied[i+1]) begin
                    slot[i] <= slot[i+1];
                end
            end
        end else begin : g_last
            always_ff @(posedge clk) begin
                if (place[i]) begin
                    slot[i] <= push_data;
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            occupied <= '0;
        end else begin
            occupied <= remaining | place;
        end
    end

    assign rec_valid = occupied[0];
    assign rec_data  = slot[0];

    // Count records that find the queue full
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drop_count <= '0;
        end else begin
            for (int c = 0; c < CHANNELS; c++) begin
                if (record_valid[c] && remaining[DEPTH-1] && drop_count[c] != 16'hffff) begin
                    drop_count[c] <= drop_count[c] + 16'd1;
                end
            end
        end
    end

endmodule
