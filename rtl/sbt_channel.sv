// Tracking channel

module sbt_channel #(
    parameter int INDEX = 0
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,
    input  logic               sample_valid,
    input  logic               sample_last,
    input  logic               dump_event,
    input  logic [11:0]        dump_cycle,
    input  logic [15:0]        dump_count,
    input  logic               chan_active,
    input  logic               chan_start,
    input  logic               chan_done,
    input  logic [4:0]         gain_k1,
    input  logic [4:0]         gain_k2,
    input  logic [4:0]         gain_k3,
    input  logic [3:0]         gain_kl,
    input  logic [15:0]        lock_threshold,
    input  logic               predict_due_u,
    input  logic [48:0]        predict_phase_u,
    input  logic [47:0]        predict_freq_u,
    input  logic [47:0]        predict_rate_u,
    input  logic               predict_due_l,
    input  logic [48:0]        predict_phase_l,
    input  logic [47:0]        predict_freq_l,
    input  logic [47:0]        predict_rate_l,
    input  logic               mix_valid_u,
    input  logic               mix_valid_l,
    input  logic               mix_last,
    input  logic signed [15:0] mix_i,
    input  logic signed [15:0] mix_q,
    input  logic               decision,
    output logic [11:0]        phase_index_u,
    output logic [11:0]        phase_index_l,
    output logic [63:0]        prompt,
    output logic               lock_u,
    output logic               lock_l,
    output logic               record_valid,
    output logic [63:0]        record_data
);

    // Channel clock
    // A start is known only in dump cycle 0, and the state is cleared at the edge that
    // ends that cycle, so the gate takes the flags directly rather than through a register.
    logic gate_enable;
    logic gated_clk;

    assign gate_enable = chan_active || chan_done || chan_start;

    sbt_clock_gate u_gate (
        .clk       (clk),
        .enable    (gate_enable),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    // Oscillators
    logic [47:0] loop_frequency_next_u;
    logic [47:0] loop_frequency_next_l;
    logic [16:0] phase_u;
    logic [16:0] phase_l;

    sbt_nco u_nco (
        .clk                   (gated_clk),
        .sample_valid          (sample_valid),
        .sample_last           (sample_last),
        .chan_active           (chan_active),
        .chan_start            (chan_start),
        .predict_due_u         (predict_due_u),
        .predict_phase_u       (predict_phase_u),
        .predict_freq_u        (predict_freq_u),
        .predict_rate_u        (predict_rate_u),
        .predict_due_l         (predict_due_l),
        .predict_phase_l       (predict_phase_l),
        .predict_freq_l        (predict_freq_l),
        .predict_rate_l        (predict_rate_l),
        .loop_frequency_next_u (loop_frequency_next_u),
        .loop_frequency_next_l (loop_frequency_next_l),
        .phase_u               (phase_u),
        .phase_l               (phase_l)
    );

    assign phase_index_u = phase_u[15:4];
    assign phase_index_l = phase_l[15:4];

    // Integrators
    logic signed [15:0] prompt_i_u;
    logic signed [15:0] prompt_q_u;
    logic signed [15:0] prompt_i_l;
    logic signed [15:0] prompt_q_l;

    sbt_integrator u_integrator_u (
        .clk       (gated_clk),
        .clear     (chan_start),
        .mix_valid (mix_valid_u),
        .mix_last  (mix_last),
        .mix_i     (mix_i),
        .mix_q     (mix_q),
        .prompt_i  (prompt_i_u),
        .prompt_q  (prompt_q_u)
    );

    sbt_integrator u_integrator_l (
        .clk       (gated_clk),
        .clear     (chan_start),
        .mix_valid (mix_valid_l),
        .mix_last  (mix_last),
        .mix_i     (mix_i),
        .mix_q     (mix_q),
        .prompt_i  (prompt_i_l),
        .prompt_q  (prompt_q_l)
    );

    assign prompt = {prompt_i_u, prompt_q_u, prompt_i_l, prompt_q_l};

    // Loops
    sbt_costas u_costas (
        .clk                   (gated_clk),
        .rst_n                 (rst_n),
        .chan_start            (chan_start),
        .chan_done             (chan_done),
        .dump_cycle            (dump_cycle),
        .gain_k1               (gain_k1),
        .gain_k2               (gain_k2),
        .gain_k3               (gain_k3),
        .gain_kl               (gain_kl),
        .lock_threshold        (lock_threshold),
        .prompt_i_u            (prompt_i_u),
        .prompt_q_u            (prompt_q_u),
        .prompt_i_l            (prompt_i_l),
        .prompt_q_l            (prompt_q_l),
        .loop_frequency_next_u (loop_frequency_next_u),
        .loop_frequency_next_l (loop_frequency_next_l),
        .lock_u                (lock_u),
        .lock_l                (lock_l)
    );

    // Records
    sbt_combiner #(
        .INDEX (INDEX)
    ) u_combiner (
        .clk          (gated_clk),
        .dump_event   (dump_event),
        .dump_cycle   (dump_cycle),
        .dump_count   (dump_count[9:0]),
        .chan_done    (chan_done),
        .phase_u      (phase_u),
        .phase_l      (phase_l),
        .prompt_i_u   (prompt_i_u),
        .prompt_i_l   (prompt_i_l),
        .lock_u       (lock_u),
        .lock_l       (lock_l),
        .decision     (decision),
        .record_valid (record_valid),
        .record_data  (record_data)
    );

endmodule
