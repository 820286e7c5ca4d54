// Sampit-SBT sideband tracker

// Channel count of the level
// Each level's design file sets SBT_CHANNELS: 3 for sbt, 4 for sbt4. The model reads the
// same define, so the bench and the design always agree.
`ifndef SBT_CHANNELS
`define SBT_CHANNELS 3
`endif

module sbt_top #(
    parameter int CHANNELS = `SBT_CHANNELS
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        smp_valid,
    input  logic [11:0] smp_i,
    input  logic [11:0] smp_q,
    output logic        rec_valid,
    output logic [63:0] rec_data,
    input  logic        rec_ready,
    input  logic        pclk,
    input  logic        presetn,
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [11:0] apb_paddr,
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,
    input  logic        scan_en,
    input  logic        scan_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    localparam int ARMS = 2 * CHANNELS;
    localparam int MIXERS = (CHANNELS + 1) / 2;
    localparam int BANK_BITS = $clog2(2 * CHANNELS);

    // Leave the chains to the flow
    assign scan_out = '0;

    // Cross resets, configuration and status
    logic                        core_rst_n;
    logic                        apb_rst_n;
    logic [CHANNELS-1:0]         enable_request;
    logic [31:0]                 vote_threshold;
    logic [CHANNELS-1:0][4:0]    gain_k1;
    logic [CHANNELS-1:0][4:0]    gain_k2;
    logic [CHANNELS-1:0][4:0]    gain_k3;
    logic [CHANNELS-1:0][3:0]    gain_kl;
    logic [CHANNELS-1:0][15:0]   lock_threshold;
    logic [ARMS-1:0]             predict_due;
    logic [ARMS-1:0][48:0]       predict_phase;
    logic [ARMS-1:0][47:0]       predict_freq;
    logic [ARMS-1:0][47:0]       predict_rate;

    logic                        config_start;
    logic [4:0]                  config_select;
    logic [2:0]                  config_channel;
    logic [31:0]                 config_data;
    logic [48:0]                 staged_phase;
    logic [47:0]                 staged_freq;
    logic [47:0]                 staged_rate;
    logic                        config_idle;
    logic                        config_done;
    logic                        core_reset_seen;

    logic                        status_valid;
    logic [15:0]                 status_dump_count;
    logic [15:0]                 status_overrun_count;
    logic [CHANNELS-1:0]         status_lock_u;
    logic [CHANNELS-1:0]         status_lock_l;
    logic [CHANNELS-1:0]         status_decision;
    logic [CHANNELS-1:0]         status_late;
    logic [ARMS-1:0]             status_pending;
    logic [CHANNELS-1:0][15:0]   status_drop_count;
    logic [CHANNELS-1:0][10:0]   status_fill_count;
    logic [CHANNELS-1:0]         status_enable;
    logic [31:0]                 status_vote_threshold;
    logic [CHANNELS-1:0][4:0]    status_gain_k1;
    logic [CHANNELS-1:0][4:0]    status_gain_k2;
    logic [CHANNELS-1:0][4:0]    status_gain_k3;
    logic [CHANNELS-1:0][3:0]    status_gain_kl;
    logic [CHANNELS-1:0][15:0]   status_lock_threshold;

    // Core status
    logic                        sample_valid;
    logic                        sample_last;
    logic [11:0]                 sample_i;
    logic [11:0]                 sample_q;
    logic                        dump_event;
    logic [11:0]                 dump_cycle;
    logic [15:0]                 dump_count;
    logic [15:0]                 overrun_count;
    logic [CHANNELS-1:0]         chan_active;
    logic [CHANNELS-1:0]         chan_start;
    logic [CHANNELS-1:0]         chan_done;
    logic [CHANNELS-1:0]         lock_u;
    logic [CHANNELS-1:0]         lock_l;
    logic [CHANNELS-1:0]         decision;
    logic [CHANNELS-1:0][15:0]   drop_count;
    logic [CHANNELS-1:0][10:0]   fill_count;

    sbt_cdc #(
        .CHANNELS(CHANNELS)
    ) u_cdc (
        .clk                  (clk),
        .pclk                 (pclk),
        .rst_n                (rst_n),
        .presetn              (presetn),
        .scan_mode            (scan_mode),
        .core_rst_n           (core_rst_n),
        .apb_rst_n            (apb_rst_n),
        .enable_request       (enable_request),
        .vote_threshold       (vote_threshold),
        .gain_k1              (gain_k1),
        .gain_k2              (gain_k2),
        .gain_k3              (gain_k3),
        .gain_kl              (gain_kl),
        .lock_threshold       (lock_threshold),
        .predict_due          (predict_due),
        .predict_phase        (predict_phase),
        .predict_freq         (predict_freq),
        .predict_rate         (predict_rate),
        .dump_event           (dump_event),
        .dump_count           (dump_count),
        .overrun_count        (overrun_count),
        .lock_u               (lock_u),
        .lock_l               (lock_l),
        .decision             (decision),
        .drop_count           (drop_count),
        .fill_count           (fill_count),
        .config_start         (config_start),
        .config_select        (config_select),
        .config_channel       (config_channel),
        .config_data          (config_data),
        .staged_phase         (staged_phase),
        .staged_freq          (staged_freq),
        .staged_rate          (staged_rate),
        .config_idle          (config_idle),
        .config_done          (config_done),
        .core_reset_seen      (core_reset_seen),
        .status_valid         (status_valid),
        .status_dump_count    (status_dump_count),
        .status_overrun_count (status_overrun_count),
        .status_lock_u        (status_lock_u),
        .status_lock_l        (status_lock_l),
        .status_decision      (status_decision),
        .status_late          (status_late),
        .status_pending       (status_pending),
        .status_drop_count    (status_drop_count),
        .status_fill_count    (status_fill_count),
        .status_enable        (status_enable),
        .status_vote_threshold(status_vote_threshold),
        .status_gain_k1       (status_gain_k1),
        .status_gain_k2       (status_gain_k2),
        .status_gain_k3       (status_gain_k3),
        .status_gain_kl       (status_gain_kl),
        .status_lock_threshold(status_lock_threshold)
    );

    // Serve the APB
    sbt_apb #(
        .CHANNELS(CHANNELS)
    ) u_apb (
        .pclk                 (pclk),
        .apb_rst_n            (apb_rst_n),
        .apb_psel             (apb_psel),
        .apb_penable          (apb_penable),
        .apb_pwrite           (apb_pwrite),
        .apb_paddr            (apb_paddr),
        .apb_pwdata           (apb_pwdata),
        .apb_prdata           (apb_prdata),
        .apb_pready           (apb_pready),
        .apb_pslverr          (apb_pslverr),
        .config_start         (config_start),
        .config_select        (config_select),
        .config_channel       (config_channel),
        .config_data          (config_data),
        .staged_phase         (staged_phase),
        .staged_freq          (staged_freq),
        .staged_rate          (staged_rate),
        .config_idle          (config_idle),
        .config_done          (config_done),
        .core_reset_seen      (core_reset_seen),
        .status_valid         (status_valid),
        .status_dump_count    (status_dump_count),
        .status_overrun_count (status_overrun_count),
        .status_lock_u        (status_lock_u),
        .status_lock_l        (status_lock_l),
        .status_decision      (status_decision),
        .status_late          (status_late),
        .status_pending       (status_pending),
        .status_drop_count    (status_drop_count),
        .status_fill_count    (status_fill_count),
        .status_enable        (status_enable),
        .status_vote_threshold(status_vote_threshold),
        .status_gain_k1       (status_gain_k1),
        .status_gain_k2       (status_gain_k2),
        .status_gain_k3       (status_gain_k3),
        .status_gain_kl       (status_gain_kl),
        .status_lock_threshold(status_lock_threshold)
    );

    // Take samples and sequence the dumps
    sbt_sample_in #(
        .CHANNELS(CHANNELS)
    ) u_sample_in (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .smp_valid     (smp_valid),
        .smp_i         (smp_i),
        .smp_q         (smp_q),
        .enable_request(enable_request),
        .sample_valid  (sample_valid),
        .sample_last   (sample_last),
        .sample_i      (sample_i),
        .sample_q      (sample_q),
        .dump_event    (dump_event),
        .dump_cycle    (dump_cycle),
        .dump_count    (dump_count),
        .overrun_count (overrun_count),
        .chan_active   (chan_active),
        .chan_start    (chan_start),
        .chan_done     (chan_done)
    );

    // Mix two channels per mixer
    logic [CHANNELS-1:0]         channel_busy;
    logic [CHANNELS-1:0][11:0]   phase_index_u;
    logic [CHANNELS-1:0][11:0]   phase_index_l;
    logic [MIXERS-1:0]           mix_valid;
    logic [MIXERS-1:0][1:0]      mix_slot;
    logic [MIXERS-1:0]           mix_last;
    logic [MIXERS-1:0][15:0]     mix_i;
    logic [MIXERS-1:0][15:0]     mix_q;

    assign channel_busy = chan_active | chan_done | chan_start;

    for (genvar m = 0; m < MIXERS; m++) begin : g_mixer
        logic             mixer_request;
        logic             mixer_enable;
        logic             mixer_clk;
        logic [3:0][11:0] phase_index;

        // Order the slots U, L of each channel
        assign phase_index[0] = phase_index_u[2*m];
        assign phase_index[1] = phase_index_l[2*m];

        if (2 * m + 1 < CHANNELS) begin : g_pair
            assign mixer_request  = channel_busy[2*m] | channel_busy[2*m+1];
            assign phase_index[2] = phase_index_u[2*m+1];
            assign phase_index[3] = phase_index_l[2*m+1];
        end else begin : g_single
            assign mixer_request  = channel_busy[2*m];
            assign phase_index[2] = '0;
            assign phase_index[3] = '0;
        end

        // Run the mixer while either channel is busy
        always_ff @(posedge clk or negedge core_rst_n) begin
            if (!core_rst_n) begin
                mixer_enable <= 1'b0;
            end else begin
                mixer_enable <= mixer_request;
            end
        end

        sbt_clock_gate u_gate (
            .clk      (clk),
            .enable   (mixer_enable),
            .scan_en  (scan_en),
            .gated_clk(mixer_clk)
        );

        sbt_mixer #(
            .INDEX(m),
            .ARMS (2 * m + 1 < CHANNELS ? 4 : 2)
        ) u_mixer (
            .clk         (mixer_clk),
            .rst_n       (core_rst_n),
            .sample_valid(sample_valid),
            .sample_last (sample_last),
            .sample_i    (sample_i),
            .sample_q    (sample_q),
            .phase_index (phase_index),
            .mix_valid   (mix_valid[m]),
            .mix_slot    (mix_slot[m]),
            .mix_last    (mix_last[m]),
            .mix_i       (mix_i[m]),
            .mix_q       (mix_q[m])
        );
    end

    // Track each channel
    logic [CHANNELS-1:0][63:0]   prompt;
    logic [CHANNELS-1:0]         record_valid;
    logic [CHANNELS-1:0][63:0]   record_data;

    for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
        logic mix_valid_u;
        logic mix_valid_l;

        // Pick this channel's slots
        assign mix_valid_u = mix_valid[c/2] && mix_slot[c/2] == 2'(2 * (c % 2));
        assign mix_valid_l = mix_valid[c/2] && mix_slot[c/2] == 2'(2 * (c % 2) + 1);

        sbt_channel #(
            .INDEX(c)
        ) u_channel (
            .clk            (clk),
            .rst_n          (core_rst_n),
            .scan_en        (scan_en),
            .sample_valid   (sample_valid),
            .sample_last    (sample_last),
            .dump_event     (dump_event),
            .dump_cycle     (dump_cycle),
            .dump_count     (dump_count),
            .chan_active    (chan_active[c]),
            .chan_start     (chan_start[c]),
            .chan_done      (chan_done[c]),
            .gain_k1        (gain_k1[c]),
            .gain_k2        (gain_k2[c]),
            .gain_k3        (gain_k3[c]),
            .gain_kl        (gain_kl[c]),
            .lock_threshold (lock_threshold[c]),
            .predict_due_u  (predict_due[2*c]),
            .predict_phase_u(predict_phase[2*c]),
            .predict_freq_u (predict_freq[2*c]),
            .predict_rate_u (predict_rate[2*c]),
            .predict_due_l  (predict_due[2*c+1]),
            .predict_phase_l(predict_phase[2*c+1]),
            .predict_freq_l (predict_freq[2*c+1]),
            .predict_rate_l (predict_rate[2*c+1]),
            .mix_valid_u    (mix_valid_u),
            .mix_valid_l    (mix_valid_l),
            .mix_last       (mix_last[c/2]),
            .mix_i          (mix_i[c/2]),
            .mix_q          (mix_q[c/2]),
            .decision       (decision[c]),
            .phase_index_u  (phase_index_u[c]),
            .phase_index_l  (phase_index_l[c]),
            .prompt         (prompt[c]),
            .lock_u         (lock_u[c]),
            .lock_l         (lock_l[c]),
            .record_valid   (record_valid[c]),
            .record_data    (record_data[c])
        );
    end

    // Store the prompts and vote
    logic                 read_valid;
    logic [BANK_BITS-1:0] read_bank;
    logic [8:0]           read_row;
    logic [63:0]          read_data;

    sbt_history #(
        .CHANNELS(CHANNELS)
    ) u_history (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .dump_cycle(dump_cycle),
        .dump_count(dump_count[9:0]),
        .chan_done (chan_done),
        .prompt    (prompt),
        .read_valid(read_valid),
        .read_bank (read_bank),
        .read_row  (read_row),
        .read_data (read_data)
    );

    sbt_voter #(
        .CHANNELS(CHANNELS)
    ) u_voter (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .dump_cycle    (dump_cycle),
        .dump_count    (dump_count[9:0]),
        .chan_start    (chan_start),
        .chan_done     (chan_done),
        .vote_threshold(vote_threshold),
        .read_valid    (read_valid),
        .read_bank     (read_bank),
        .read_row      (read_row),
        .read_data     (read_data),
        .decision      (decision),
        .fill_count    (fill_count)
    );

    // Queue the records
    sbt_records #(
        .CHANNELS(CHANNELS)
    ) u_records (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .record_valid(record_valid),
        .record_data (record_data),
        .rec_ready   (rec_ready),
        .rec_valid   (rec_valid),
        .rec_data    (rec_data),
        .drop_count  (drop_count)
    );

endmodule
