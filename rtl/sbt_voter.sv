// Ambiguity voter

module sbt_voter #(
    parameter int CHANNELS = 3
) (
    input  logic                               clk,
    input  logic                               rst_n,
    input  logic [11:0]                        dump_cycle,
    input  logic [9:0]                         dump_count,
    input  logic [CHANNELS-1:0]                chan_start,
    input  logic [CHANNELS-1:0]                chan_done,
    input  logic [31:0]                        vote_threshold,
    output logic                               read_valid,
    output logic [$clog2(2*CHANNELS)-1:0]      read_bank,
    output logic [8:0]                         read_row,
    input  logic [63:0]                        read_data,
    output logic [CHANNELS-1:0]                decision,
    output logic [CHANNELS-1:0][10:0]          fill_count
);

    localparam int BANK_BITS = $clog2(2 * CHANNELS);
    localparam int CHANNEL_BITS = $clog2(CHANNELS);
    localparam int WRITE_START = 24;
    localparam int READ_START = 40;
    localparam int DECIDE_START = 308;
    localparam int READ_CYCLES = 256 * CHANNELS;

    // Count the sum stage from the address: data 4, partials 5, term 6, sum 7
    localparam int SUM_START = READ_START + 7;

    // Count entries written since the channel started
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_count <= '0;
        end else begin
            for (int c = 0; c < CHANNELS; c++) begin
                if (chan_start[c]) begin
                    fill_count[c] <= '0;
                end else if (chan_done[c] && dump_cycle == 12'(WRITE_START + c) && fill_count[c] != 11'd1024) begin
                    fill_count[c] <= fill_count[c] + 11'd1;
                end
            end
        end
    end

    // Find the read due at the next edge
    logic [11:0]             read_index;
    logic [CHANNEL_BITS-1:0] read_channel;
    logic [7:0]              read_step;
    logic [9:0]              read_entry;
    logic                    read_due;

    assign read_index   = dump_cycle - 12'(READ_START - 1);
    assign read_channel = read_index[CHANNEL_BITS+7:8];
    assign read_step    = read_index[7:0];
    assign read_entry   = dump_count - 10'd1 - {read_step, 2'b00};
    assign read_due     = read_index < 12'(READ_CYCLES)
                          && chan_done[read_channel]
                          && {1'b0, read_step, 2'b00} < fill_count[read_channel];

    // Load the address register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= read_due;
        end
    end

    // Hold the address between reads to keep the long wires quiet
    always_ff @(posedge clk) begin
        if (read_due) begin
            read_bank <= BANK_BITS'({read_channel, read_entry[9]});
            read_row  <= read_entry[8:0];
        end
    end

    // Track which reads return data
    logic [2:0] read_pending;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= '0;
        end else begin
            read_pending <= {read_pending[1:0], read_valid};
        end
    end

    // Zero the entries left out
    logic [63:0] entry;

    always_ff @(posedge clk) begin
        if (read_pending[2]) begin
            entry <= read_data;
        end else begin
            entry <= '0;
        end
    end

    // Form partial products
    logic signed [15:0] upper_i;
    logic signed [15:0] upper_q;
    logic signed [15:0] lower_i;
    logic signed [15:0] lower_q;

    assign upper_i = entry[63:48];
    assign upper_q = entry[47:32];
    assign lower_i = entry[31:16];
    assign lower_q = entry[15:0];

    logic signed [23:0] partial_i_high;
    logic signed [24:0] partial_i_low;
    logic signed [23:0] partial_q_high;
    logic signed [24:0] partial_q_low;

    always_ff @(posedge clk) begin
        partial_i_high <= upper_i * $signed(lower_i[15:8]);
        partial_i_low  <= upper_i * $signed({1'b0, lower_i[7:0]});
        partial_q_high <= upper_q * $signed(lower_q[15:8]);
        partial_q_low  <= upper_q * $signed({1'b0, lower_q[7:0]});
    end

    // Add the partial products of both pairs
    logic signed [32:0] term;

    always_ff @(posedge clk) begin
        term <= (33'(partial_i_high) <<< 8) + 33'(partial_i_low) + (33'(partial_q_high) <<< 8) + 33'(partial_q_low);
    end

    // Accumulate one channel per 256 reads
    // The sum of the channel before is still whole in the cycle that starts the next.
    logic [7:0]         sum_index;
    logic               sum_first;
    logic signed [41:0] sum;
    logic signed [41:0] correlation;

    assign sum_index = dump_cycle[7:0] - 8'(SUM_START - 1);
    assign sum_first = sum_index == 8'd0;

    always_ff @(posedge clk) begin
        if (sum_first) begin
            sum         <= 42'(term);
            correlation <= sum;
        end else begin
            sum <= sum + 42'(term);
        end
    end

    // Compare with the threshold
    logic signed [41:0] threshold;
    logic               below;
    logic               above;

    assign threshold = 42'({vote_threshold, 8'd0});
    assign below     = correlation < -threshold;
    assign above     = correlation > threshold;

    // Update each decision after its vote
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            decision <= '0;
        end else begin
            for (int c = 0; c < CHANNELS; c++) begin
                if (chan_start[c]) begin
                    decision[c] <= 1'b0;
                end else if (chan_done[c] && dump_cycle == 12'(DECIDE_START - 1 + 256 * c)) begin
                    if (below) begin
                        decision[c] <= 1'b1;
                    end else if (above) begin
                        decision[c] <= 1'b0;
                    end
                end
            end
        end
    end

endmodule
