// Predict and loop NCOs of one channel

module sbt_nco (
    input  logic        clk,
    input  logic        sample_valid,
    input  logic        sample_last,
    input  logic        chan_active,
    input  logic        chan_start,
    input  logic        predict_due_u,
    input  logic [48:0] predict_phase_u,
    input  logic [47:0] predict_freq_u,
    input  logic [47:0] predict_rate_u,
    input  logic        predict_due_l,
    input  logic [48:0] predict_phase_l,
    input  logic [47:0] predict_freq_l,
    input  logic [47:0] predict_rate_l,
    input  logic [47:0] loop_frequency_next_u,
    input  logic [47:0] loop_frequency_next_l,
    output logic [16:0] phase_u,
    output logic [16:0] phase_l
);

    // Arm 0 is the upper arm, arm 1 the lower
    logic [1:0]       predict_due;
    logic [1:0][48:0] predict_phase;
    logic [1:0][47:0] predict_freq;
    logic [1:0][47:0] predict_rate;
    logic [1:0][47:0] loop_frequency_next;

    assign predict_due = {predict_due_l, predict_due_u};
    assign predict_phase = {predict_phase_l, predict_phase_u};
    assign predict_freq = {predict_freq_l, predict_freq_u};
    assign predict_rate = {predict_rate_l, predict_rate_u};
    assign loop_frequency_next = {loop_frequency_next_l, loop_frequency_next_u};

    // Sample steps
    logic advance;
    logic dump_step;

    assign advance = sample_valid && chan_active;
    assign dump_step = advance && sample_last;

    // Oscillator state
    logic [1:0][48:0] phase;
    logic [1:0][47:0] frequency;
    logic [1:0][47:0] rate;
    logic [1:0][48:0] loop_phase;
    logic [1:0][47:0] loop_frequency;

    // Low halves and carries
    logic [1:0][25:0] phase_low_sum;
    logic [1:0][25:0] frequency_low_sum;
    logic [1:0][25:0] loop_low_sum;
    logic [1:0][25:0] theta_low_sum;
    logic [1:0]       phase_carry;
    logic [1:0]       frequency_carry;
    logic [1:0]       loop_carry;
    logic [1:0]       theta_carry;

    // High halves
    logic [1:0][23:0] phase_high_sum;
    logic [1:0][22:0] frequency_high_sum;
    logic [1:0][23:0] loop_high_sum;
    logic [1:0][23:0] theta_high_sum;
    logic [1:0]       phase_high;
    logic [1:0]       frequency_high;
    logic             loop_high;
    logic             loop_switch;

    // Split every addition at bit 25
    for (genvar arm = 0; arm < 2; arm++) begin : g_arm
        assign phase_low_sum[arm] = {1'b0, phase[arm][24:0]} + {1'b0, frequency[arm][24:0]};
        assign frequency_low_sum[arm] = {1'b0, frequency[arm][24:0]} + {1'b0, rate[arm][24:0]};
        assign loop_low_sum[arm] = {1'b0, loop_phase[arm][24:0]} + {1'b0, loop_frequency[arm][24:0]};
        assign theta_low_sum[arm] = {1'b0, phase[arm][24:0]} + {1'b0, loop_phase[arm][24:0]};

        assign phase_high_sum[arm] = phase[arm][48:25] + {frequency[arm][47], frequency[arm][47:25]}
                                   + 24'(phase_carry[arm]);
        assign frequency_high_sum[arm] = frequency[arm][47:25] + rate[arm][47:25]
                                       + 23'(frequency_carry[arm]);
        assign loop_high_sum[arm] = loop_phase[arm][48:25] + {loop_frequency[arm][47], loop_frequency[arm][47:25]}
                                  + 24'(loop_carry[arm]);
        assign theta_high_sum[arm] = phase[arm][48:25] + loop_phase[arm][48:25] + 24'(theta_carry[arm]);
    end

    // Predict phase, frequency and rate
    // A predict replaces the sum of the last sample of a dump, so it also cancels the
    // pending high-half step of the phase and frequency.
    always_ff @(posedge clk) begin
        for (int arm = 0; arm < 2; arm++) begin
            if (predict_due[arm]) begin
                phase[arm] <= predict_phase[arm];
                frequency[arm] <= predict_freq[arm];
                rate[arm] <= predict_rate[arm];
            end else if (chan_start) begin
                phase[arm] <= '0;
                frequency[arm] <= '0;
                rate[arm] <= '0;
            end else begin
                if (advance) begin
                    phase[arm][24:0] <= phase_low_sum[arm][24:0];
                end
                if (phase_high[arm]) begin
                    phase[arm][48:25] <= phase_high_sum[arm];
                end
                if (dump_step) begin
                    frequency[arm][24:0] <= frequency_low_sum[arm][24:0];
                end
                if (frequency_high[arm]) begin
                    frequency[arm][47:25] <= frequency_high_sum[arm];
                end
            end

            if (advance) begin
                phase_carry[arm] <= phase_low_sum[arm][25];
            end
            if (dump_step) begin
                frequency_carry[arm] <= frequency_low_sum[arm][25];
            end
            phase_high[arm] <= advance && !predict_due[arm];
            frequency_high[arm] <= dump_step && !predict_due[arm];
        end
    end

    // Loop phase and frequency
    // The loop frequency switches with the high half of the last sample's step, which
    // still adds the old value.
    always_ff @(posedge clk) begin
        for (int arm = 0; arm < 2; arm++) begin
            if (chan_start) begin
                loop_phase[arm] <= '0;
                loop_frequency[arm] <= '0;
            end else begin
                if (advance) begin
                    loop_phase[arm][24:0] <= loop_low_sum[arm][24:0];
                end
                if (loop_high) begin
                    loop_phase[arm][48:25] <= loop_high_sum[arm];
                end
                if (loop_switch) begin
                    loop_frequency[arm] <= loop_frequency_next[arm];
                end
            end

            if (advance) begin
                loop_carry[arm] <= loop_low_sum[arm][25];
            end
        end
        loop_high <= advance;
        loop_switch <= dump_step;
    end

    // Arm phase theta = P + Lph
    // Both halves follow the state every cycle and settle two cycles after it, well
    // before the next sample, which comes at least four cycles later.
    logic [1:0][16:0] theta;

    always_ff @(posedge clk) begin
        for (int arm = 0; arm < 2; arm++) begin
            theta_carry[arm] <= theta_low_sum[arm][25];
            theta[arm] <= theta_high_sum[arm][23:7];
        end
    end

    assign phase_u = theta[0];
    assign phase_l = theta[1];

endmodule
