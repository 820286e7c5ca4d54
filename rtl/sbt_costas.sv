// Costas loops and lock detectors of one channel

module sbt_costas (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               chan_start,
    input  logic               chan_done,
    input  logic [11:0]        dump_cycle,
    input  logic [4:0]         gain_k1,
    input  logic [4:0]         gain_k2,
    input  logic [4:0]         gain_k3,
    input  logic [3:0]         gain_kl,
    input  logic signed [15:0] lock_threshold,
    input  logic signed [15:0] prompt_i_u,
    input  logic signed [15:0] prompt_q_u,
    input  logic signed [15:0] prompt_i_l,
    input  logic signed [15:0] prompt_q_l,
    output logic [47:0]        loop_frequency_next_u,
    output logic [47:0]        loop_frequency_next_l,
    output logic               lock_u,
    output logic               lock_l
);

    localparam logic [11:0] GAIN_CYCLE = 12'd16;

    // Arm 0 is the upper arm, arm 1 the lower
    logic signed [15:0] prompt_i [2];
    logic signed [15:0] prompt_q [2];

    assign prompt_i = '{prompt_i_u, prompt_i_l};
    assign prompt_q = '{prompt_q_u, prompt_q_l};

    // Hold the gains and the detector outputs for the update
    logic               hold;
    logic [4:0]         held_k1;
    logic [4:0]         held_k2;
    logic [4:0]         held_k3;
    logic [3:0]         held_kl;
    logic signed [15:0] held_threshold;
    logic signed [16:0] error [2];

    assign hold = dump_cycle == GAIN_CYCLE;

    always_ff @(posedge clk) begin
        if (hold) begin
            held_k1 <= gain_k1;
            held_k2 <= gain_k2;
            held_k3 <= gain_k3;
            held_kl <= gain_kl;
            held_threshold <= lock_threshold;
            for (int arm = 0; arm < 2; arm++) begin
                error[arm] <= prompt_i[arm] < 0 ? -17'(prompt_q[arm]) : 17'(prompt_q[arm]);
            end
        end
    end

    // Update schedule
    // The eight cycles after the hold run four filter additions, each as a low half
    // and then a high half, and the lock filter takes the first three. The schedule is
    // registered a cycle ahead to keep the dump cycle decode away from the adders.
    logic       in_update;
    logic [2:0] step;
    logic [1:0] pass;
    logic       low_half;
    logic       high_half;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_update <= 1'b0;
        end else begin
            in_update <= chan_done && dump_cycle >= GAIN_CYCLE && dump_cycle < GAIN_CYCLE + 12'd8;
        end
    end

    always_ff @(posedge clk) begin
        step <= 3'(dump_cycle - GAIN_CYCLE);
    end

    assign pass = step[2:1];
    assign low_half = in_update && !step[0];
    assign high_half = in_update && step[0];

    // Select the filter operands
    // Pass 0 adds E >>> k3 to i2, pass 1 adds E >>> k2 to i1, pass 2 adds i2 to i1
    // and pass 3 forms Lf_next = i1 + (E >>> k1).
    logic [4:0]         shift;
    logic signed [47:0] scaled_error [2];
    logic [1:0][47:0]   shifted_error;
    logic [1:0][47:0]   second_integrator;
    logic [1:0][47:0]   first_integrator;
    logic [1:0][47:0]   loop_frequency_next;
    logic [1:0][47:0]   augend;
    logic [1:0][47:0]   addend;
    logic [1:0][25:0]   low_sum;
    logic [1:0][22:0]   high_sum;
    logic [1:0]         carry;

    always_comb begin
        case (pass)
            2'd0: shift = held_k3;
            2'd1: shift = held_k2;
            default: shift = held_k1;
        endcase
    end

    for (genvar arm = 0; arm < 2; arm++) begin : g_arm
        assign scaled_error[arm] = 48'(error[arm]) <<< 24;
        assign shifted_error[arm] = scaled_error[arm] >>> shift;
        assign augend[arm] = pass == 2'd0 ? second_integrator[arm] : first_integrator[arm];
        assign addend[arm] = pass == 2'd2 ? second_integrator[arm] : shifted_error[arm];
        assign low_sum[arm] = {1'b0, augend[arm][24:0]} + {1'b0, addend[arm][24:0]};
        assign high_sum[arm] = augend[arm][47:25] + addend[arm][47:25] + 23'(carry[arm]);
    end

    // Loop filter
    always_ff @(posedge clk) begin
        for (int arm = 0; arm < 2; arm++) begin
            if (chan_start) begin
                second_integrator[arm] <= '0;
                first_integrator[arm] <= '0;
                loop_frequency_next[arm] <= '0;
            end else if (low_half) begin
                case (pass)
                    2'd0: second_integrator[arm][24:0] <= low_sum[arm][24:0];
                    2'd3: loop_frequency_next[arm][24:0] <= low_sum[arm][24:0];
                    default: first_integrator[arm][24:0] <= low_sum[arm][24:0];
                endcase
            end else if (high_half) begin
                case (pass)
                    2'd0: second_integrator[arm][47:25] <= high_sum[arm];
                    2'd3: loop_frequency_next[arm][47:25] <= high_sum[arm];
                    default: first_integrator[arm][47:25] <= high_sum[arm];
                endcase
            end

            if (low_half) begin
                carry[arm] <= low_sum[arm][25];
            end
        end
    end

    assign loop_frequency_next_u = loop_frequency_next[0];
    assign loop_frequency_next_l = loop_frequency_next[1];

    // Lock filter
    logic signed [17:0] level [2];
    logic signed [17:0] lock_difference [2];
    logic signed [17:0] lock_level [2];
    logic [1:0]         lock;

    for (genvar arm = 0; arm < 2; arm++) begin : g_level
        assign level[arm] = (prompt_i[arm] < 0 ? -18'(prompt_i[arm]) : 18'(prompt_i[arm]))
                          - (prompt_q[arm] < 0 ? -18'(prompt_q[arm]) : 18'(prompt_q[arm]));
    end

    always_ff @(posedge clk) begin
        for (int arm = 0; arm < 2; arm++) begin
            if (in_update && step == 3'd0) begin
                lock_difference[arm] <= level[arm] - lock_level[arm];
            end
            if (chan_start) begin
                lock_level[arm] <= '0;
            end else if (in_update && step == 3'd1) begin
                lock_level[arm] <= lock_level[arm] + (lock_difference[arm] >>> held_kl);
            end
        end
    end

    // Lock flags
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lock <= '0;
        end else begin
            for (int arm = 0; arm < 2; arm++) begin
                if (chan_start) begin
                    lock[arm] <= 1'b0;
                end else if (in_update && step == 3'd2) begin
                    lock[arm] <= lock_level[arm] > 18'(held_threshold);
                end
            end
        end
    end

    assign lock_u = lock[0];
    assign lock_l = lock[1];

endmodule
