// Arm mixer

module sbt_mixer #(
    parameter int INDEX = 0,
    parameter int ARMS = 4
) (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                sample_valid,
    input  logic                sample_last,
    input  logic signed [11:0]  sample_i,
    input  logic signed [11:0]  sample_q,
    input  logic [3:0][11:0]    phase_index,
    output logic                mix_valid,
    output logic [1:0]          mix_slot,
    output logic                mix_last,
    output logic signed [15:0]  mix_i,
    output logic signed [15:0]  mix_q
);

    // Sample and slot phases
    logic signed [11:0] held_i;
    logic signed [11:0] held_q;
    logic [ARMS-1:0][11:0] held_phase;
    logic               held_last;
    logic               slot_busy;
    logic [1:0]         slot;

    always_ff @(posedge clk) begin
        if (sample_valid) begin
            held_i <= sample_i;
            held_q <= sample_q;
            held_phase <= phase_index[ARMS-1:0];
            held_last <= sample_last;
        end
    end

    // Step through the four slots
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_busy <= 1'b0;
            slot <= 2'd0;
        end else if (sample_valid) begin
            slot_busy <= 1'b1;
            slot <= 2'd0;
        end else if (slot_busy) begin
            slot_busy <= slot != 2'd3;
            slot <= slot + 2'd1;
        end
    end

    // Fold the phase into one quadrant
    logic [11:0] phase;
    logic [1:0]  quadrant;
    logic [9:0]  sine_index;
    logic [9:0]  cosine_index;
    logic [12:0] sine_value;
    logic [12:0] cosine_value;

    // Give a slot without an arm phase 0
    // Its products run through the pipeline and are never picked up, so it holds no
    // phase register.
    assign phase = 32'(slot) < ARMS ? held_phase[slot[$clog2(ARMS)-1:0]] : 12'd0;
    assign quadrant = phase[11:10];
    assign sine_index = quadrant[0] ? ~phase[9:0] : phase[9:0];
    assign cosine_index = quadrant[0] ? phase[9:0] : ~phase[9:0];

    sbt_quarter_sine u_sine_table (
        .index (sine_index),
        .value (sine_value)
    );

    sbt_quarter_sine u_cosine_table (
        .index (cosine_index),
        .value (cosine_value)
    );

    // Table stage
    logic        table_valid;
    logic [1:0]  table_slot;
    logic        table_last;
    logic [12:0] sine_magnitude;
    logic [12:0] cosine_magnitude;
    logic        sine_negative;
    logic        cosine_negative;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            table_valid <= 1'b0;
        end else begin
            table_valid <= slot_busy;
        end
    end

    always_ff @(posedge clk) begin
        table_slot <= slot;
        table_last <= held_last;
        sine_magnitude <= sine_value;
        cosine_magnitude <= cosine_value;
        sine_negative <= quadrant[1];
        cosine_negative <= quadrant[1] ^ quadrant[0];
    end

    // Sign stage
    logic               oscillator_valid;
    logic [1:0]         oscillator_slot;
    logic               oscillator_last;
    logic signed [13:0] sine;
    logic signed [13:0] cosine;
    logic signed [11:0] multiplier_i;
    logic signed [11:0] multiplier_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            oscillator_valid <= 1'b0;
        end else begin
            oscillator_valid <= table_valid;
        end
    end

    always_ff @(posedge clk) begin
        oscillator_slot <= table_slot;
        oscillator_last <= table_last;
        sine <= sine_negative ? -$signed({1'b0, sine_magnitude}) : $signed({1'b0, sine_magnitude});
        cosine <= cosine_negative ? -$signed({1'b0, cosine_magnitude}) : $signed({1'b0, cosine_magnitude});
    end

    // Take the sample over as slot 0 enters the multiplier
    // A new sample can reach the held registers while slot 3 is still in the sign
    // stage, so the multiplier keeps its own copy for all four slots.
    always_ff @(posedge clk) begin
        if (table_valid && table_slot == 2'd0) begin
            multiplier_i <= held_i;
            multiplier_q <= held_q;
        end
    end

    // Partial product stage
    // Each 12x14 product is split at bit 6 of the sample, so that the two multiply
    // stages each hold half of its array.
    logic               product_valid;
    logic [1:0]         product_slot;
    logic               product_last;
    logic signed [5:0]  multiplier_i_high;
    logic signed [5:0]  multiplier_q_high;
    logic signed [6:0]  multiplier_i_low;
    logic signed [6:0]  multiplier_q_low;
    logic signed [18:0] i_cosine_high;
    logic signed [18:0] q_sine_high;
    logic signed [18:0] q_cosine_high;
    logic signed [18:0] i_sine_high;
    logic signed [19:0] i_cosine_low;
    logic signed [19:0] q_sine_low;
    logic signed [19:0] q_cosine_low;
    logic signed [19:0] i_sine_low;

    assign multiplier_i_high = multiplier_i[11:6];
    assign multiplier_q_high = multiplier_q[11:6];
    assign multiplier_i_low = {1'b0, multiplier_i[5:0]};
    assign multiplier_q_low = {1'b0, multiplier_q[5:0]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
        end else begin
            product_valid <= oscillator_valid;
        end
    end

    always_ff @(posedge clk) begin
        product_slot <= oscillator_slot;
        product_last <= oscillator_last;
        i_cosine_high <= multiplier_i_high * cosine;
        q_sine_high <= multiplier_q_high * sine;
        q_cosine_high <= multiplier_q_high * cosine;
        i_sine_high <= multiplier_i_high * sine;
        i_cosine_low <= multiplier_i_low * cosine;
        q_sine_low <= multiplier_q_low * sine;
        q_cosine_low <= multiplier_q_low * cosine;
        i_sine_low <= multiplier_i_low * sine;
    end

    // Sum and round
    // The rounded sums always fit in 16 bits, so they are cut without saturation.
    logic signed [26:0] sum_i;
    logic signed [26:0] sum_q;
    logic signed [15:0] rounded_i;
    logic signed [15:0] rounded_q;

    assign sum_i = ((27'(i_cosine_high) + 27'(q_sine_high)) <<< 6) + 27'(i_cosine_low) + 27'(q_sine_low);
    assign sum_q = ((27'(q_cosine_high) - 27'(i_sine_high)) <<< 6) + 27'(q_cosine_low) - 27'(i_sine_low);
    assign rounded_i = 16'((sum_i + 27'sd512) >>> 10);
    assign rounded_q = 16'((sum_q + 27'sd512) >>> 10);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mix_valid <= 1'b0;
        end else begin
            mix_valid <= product_valid;
        end
    end

    always_ff @(posedge clk) begin
        mix_slot <= product_slot;
        mix_last <= product_last;
        mix_i <= rounded_i;
        mix_q <= rounded_q;
    end

endmodule
