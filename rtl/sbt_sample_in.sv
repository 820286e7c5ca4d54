// Sample input and dump sequencer

module sbt_sample_in #(
    parameter int CHANNELS = 3
) (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                smp_valid,
    input  logic [11:0]         smp_i,
    input  logic [11:0]         smp_q,
    input  logic [CHANNELS-1:0] enable_request,
    output logic                sample_valid,
    output logic                sample_last,
    output logic [11:0]         sample_i,
    output logic [11:0]         sample_q,
    output logic                dump_event,
    output logic [11:0]         dump_cycle,
    output logic [15:0]         dump_count,
    output logic [15:0]         overrun_count,
    output logic [CHANNELS-1:0] chan_active,
    output logic [CHANNELS-1:0] chan_start,
    output logic [CHANNELS-1:0] chan_done
);

    // Register the port
    logic        port_valid;
    logic [11:0] port_i;
    logic [11:0] port_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_valid <= 1'b0;
        end else begin
            port_valid <= smp_valid;
        end
    end

    always_ff @(posedge clk) begin
        port_i <= smp_i;
        port_q <= smp_q;
    end

    // Accept only after three edges without a sample
    logic [1:0] accepted_before;
    logic       accept;
    logic [8:0] sample_count;
    logic       last;

    assign accept = port_valid && !sample_valid && accepted_before == 2'b00;
    assign last   = sample_count == 9'd511;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_valid    <= 1'b0;
            sample_last     <= 1'b0;
            accepted_before <= '0;
            sample_count    <= '0;
        end else begin
            sample_valid    <= accept;
            sample_last     <= accept && last;
            accepted_before <= {accepted_before[0], sample_valid};
            if (accept) begin
                sample_count <= sample_count + 9'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (accept) begin
            sample_i <= port_i;
            sample_q <= port_q;
        end
    end

    // Count refused samples
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            overrun_count <= '0;
        end else if (port_valid && !accept && overrun_count != 16'hffff) begin
            overrun_count <= overrun_count + 16'd1;
        end
    end

    // Number the dumps and their cycles
    assign dump_event = sample_last;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dump_count <= '0;
            dump_cycle <= 12'hfff;
        end else if (accept && last) begin
            dump_count <= dump_count + 16'd1;
            dump_cycle <= '0;
        end else if (dump_cycle != 12'hfff) begin
            dump_cycle <= dump_cycle + 12'd1;
        end
    end

    // Switch the channels at the end of dump cycle 0
    assign chan_start = {CHANNELS{dump_event}} & enable_request & ~chan_active;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            chan_active <= '0;
            chan_done   <= '0;
        end else if (dump_event) begin
            chan_active <= enable_request;
            chan_done   <= chan_active;
        end
    end

endmodule
