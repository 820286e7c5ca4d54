// Clock domain crossings and core configuration

module sbt_cdc #(
    parameter int CHANNELS = 3
) (
    input  logic                          clk,
    input  logic                          pclk,
    input  logic                          rst_n,
    input  logic                          presetn,
    input  logic                          scan_mode,
    output logic                          core_rst_n,
    output logic                          apb_rst_n,

    // Core configuration
    output logic [CHANNELS-1:0]           enable_request,
    output logic [31:0]                   vote_threshold,
    output logic [CHANNELS-1:0][4:0]      gain_k1,
    output logic [CHANNELS-1:0][4:0]      gain_k2,
    output logic [CHANNELS-1:0][4:0]      gain_k3,
    output logic [CHANNELS-1:0][3:0]      gain_kl,
    output logic [CHANNELS-1:0][15:0]     lock_threshold,

    // Predicts
    output logic [2*CHANNELS-1:0]         predict_due,
    output logic [2*CHANNELS-1:0][48:0]   predict_phase,
    output logic [2*CHANNELS-1:0][47:0]   predict_freq,
    output logic [2*CHANNELS-1:0][47:0]   predict_rate,

    // Core status
    input  logic                          dump_event,
    input  logic [15:0]                   dump_count,
    input  logic [15:0]                   overrun_count,
    input  logic [CHANNELS-1:0]           lock_u,
    input  logic [CHANNELS-1:0]           lock_l,
    input  logic [CHANNELS-1:0]           decision,
    input  logic [CHANNELS-1:0][15:0]     drop_count,
    input  logic [CHANNELS-1:0][10:0]     fill_count,

    // Configuration writes from the APB side
    input  logic                          config_start,
    input  logic [4:0]                    config_select,
    input  logic [2:0]                    config_channel,
    input  logic [31:0]                   config_data,
    input  logic [48:0]                   staged_phase,
    input  logic [47:0]                   staged_freq,
    input  logic [47:0]                   staged_rate,
    output logic                          config_idle,
    output logic                          config_done,
    output logic                          core_reset_seen,

    // Status snapshot for the APB side
    output logic                          status_valid,
    output logic [15:0]                   status_dump_count,
    output logic [15:0]                   status_overrun_count,
    output logic [CHANNELS-1:0]           status_lock_u,
    output logic [CHANNELS-1:0]           status_lock_l,
    output logic [CHANNELS-1:0]           status_decision,
    output logic [CHANNELS-1:0]           status_late,
    output logic [2*CHANNELS-1:0]         status_pending,
    output logic [CHANNELS-1:0][15:0]     status_drop_count,
    output logic [CHANNELS-1:0][10:0]     status_fill_count,
    output logic [CHANNELS-1:0]           status_enable,
    output logic [31:0]                   status_vote_threshold,
    output logic [CHANNELS-1:0][4:0]      status_gain_k1,
    output logic [CHANNELS-1:0][4:0]      status_gain_k2,
    output logic [CHANNELS-1:0][4:0]      status_gain_k3,
    output logic [CHANNELS-1:0][3:0]      status_gain_kl,
    output logic [CHANNELS-1:0][15:0]     status_lock_threshold
);

    localparam int ARMS = 2 * CHANNELS;

    // Name the select bits of a configuration word
    localparam int SELECT_CTRL   = 0;
    localparam int SELECT_VOTE   = 1;
    localparam int SELECT_GAIN   = 2;
    localparam int SELECT_LOCK   = 3;
    localparam int SELECT_COMMIT = 4;

    // Synchronize both resets
    logic core_reset_sync_n;

    sbt_reset_sync u_core_reset (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_mode(scan_mode),
        .rst_n_out(core_reset_sync_n)
    );

    sbt_reset_sync u_apb_reset (
        .clk      (pclk),
        .rst_n    (presetn),
        .scan_mode(scan_mode),
        .rst_n_out(apb_rst_n)
    );

    // Stretch the core reset
    // The core stays in reset for 16 cycles after the synchronizer releases. The APB side
    // then always sees the flag and withdraws its requests before the core can take one.
    logic [3:0] stretch_count;
    logic       core_release;

    always_ff @(posedge clk or negedge core_reset_sync_n) begin
        if (!core_reset_sync_n) begin
            stretch_count <= '0;
            core_release  <= 1'b0;
        end else begin
            stretch_count <= stretch_count + {3'b000, ~&stretch_count};
            core_release  <= &stretch_count;
        end
    end

    assign core_rst_n = scan_mode ? rst_n : core_release;

    // Synchronize the core reset flag
    logic core_release_seen;

    sbt_sync u_sync_core_reset (
        .clk(pclk),
        .d  (core_release),
        .q  (core_release_seen)
    );

    assign core_reset_seen = ~core_release_seen;

    // Settle after an APB reset
    // Snapshot requests start only seven cycles after the release, so that an acknowledge
    // for a request cut short by the reset has come and gone before a new request can rise.
    // Configuration writes wait for the reload from the first snapshot, later still.
    logic [2:0] settle_count;
    logic       apb_settled;

    assign apb_settled = &settle_count;

    always_ff @(posedge pclk or negedge apb_rst_n) begin
        if (!apb_rst_n) begin
            settle_count <= '0;
        end else begin
            settle_count <= settle_count + {2'b00, ~apb_settled};
        end
    end

    // Hold the configuration word
    // The held word takes no reset, because an APB reset must never change it under a
    // transfer. It loads a cycle before the request rises, and a reset at that edge then
    // sends nothing.
    logic [4:0]  config_held_select;
    logic [2:0]  config_held_channel;
    logic [31:0] config_held_data;
    logic [48:0] config_held_phase;
    logic [47:0] config_held_freq;
    logic [47:0] config_held_rate;

    always_ff @(posedge pclk) begin
        if (config_start) begin
            config_held_select  <= config_select;
            config_held_channel <= config_channel;
            config_held_data    <= config_data;
            config_held_phase   <= staged_phase;
            config_held_freq    <= staged_freq;
            config_held_rate    <= staged_rate;
        end
    end

    // Send the configuration request
    logic config_loading;
    logic config_request;
    logic config_acknowledge;
    logic config_acknowledge_seen;

    sbt_sync u_sync_config_acknowledge (
        .clk(pclk),
        .d  (config_acknowledge),
        .q  (config_acknowledge_seen)
    );

    always_ff @(posedge pclk or negedge apb_rst_n) begin
        if (!apb_rst_n) begin
            config_loading <= 1'b0;
            config_request <= 1'b0;
        end else begin
            config_loading <= config_start;
            config_request <= ~core_reset_seen & (config_loading | (config_request & ~config_acknowledge_seen));
        end
    end

    assign config_done = config_request & config_acknowledge_seen;
    assign config_idle = ~config_loading & ~config_request & ~config_acknowledge_seen;

    // Receive the configuration request
    // The receiver arms only after it has seen the request low, and a request still high
    // when the core leaves reset is therefore never taken. The acknowledge rises a cycle
    // after the capture to avoid acknowledging a word that a core reset cut short.
    logic config_request_seen;
    logic config_armed;
    logic config_load;
    logic config_loaded;

    sbt_sync u_sync_config_request (
        .clk(clk),
        .d  (config_request),
        .q  (config_request_seen)
    );

    assign config_load = config_request_seen & config_armed;

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            config_armed       <= 1'b0;
            config_loaded      <= 1'b0;
            config_acknowledge <= 1'b0;
        end else begin
            config_armed       <= ~config_request_seen;
            config_loaded      <= config_load;
            config_acknowledge <= config_request_seen & (config_acknowledge | config_loaded);
        end
    end

    // Capture the configuration word
    logic [4:0]  config_word_select;
    logic [2:0]  config_word_channel;
    logic [31:0] config_word_data;
    logic [48:0] config_word_phase;
    logic [47:0] config_word_freq;
    logic [47:0] config_word_rate;

    always_ff @(posedge clk) begin
        if (config_load) begin
            config_word_select  <= config_held_select;
            config_word_channel <= config_held_channel;
            config_word_data    <= config_held_data;
            config_word_phase   <= config_held_phase;
            config_word_freq    <= config_held_freq;
            config_word_rate    <= config_held_rate;
        end
    end

    // Decode the captured word
    logic        apply_ctrl;
    logic        apply_vote;
    logic        apply_gain;
    logic        apply_lock;
    logic        apply_commit;
    logic [3:0]  commit_arm;
    logic [15:0] commit_distance;
    logic        commit_late;

    assign apply_ctrl   = config_loaded & config_word_select[SELECT_CTRL];
    assign apply_vote   = config_loaded & config_word_select[SELECT_VOTE];
    assign apply_gain   = config_loaded & config_word_select[SELECT_GAIN];
    assign apply_lock   = config_loaded & config_word_select[SELECT_LOCK];
    assign apply_commit = config_loaded & config_word_select[SELECT_COMMIT];

    // Check the predict target
    assign commit_arm      = {config_word_channel, config_word_data[20]};
    assign commit_distance = config_word_data[15:0] - dump_count;
    assign commit_late     = commit_distance == 16'd0 || commit_distance[15];

    // Apply the word to the core copies
    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            enable_request <= '0;
            vote_threshold <= '0;
        end else begin
            if (apply_ctrl) begin
                enable_request <= config_word_data[CHANNELS-1:0];
            end
            if (apply_vote) begin
                vote_threshold <= config_word_data;
            end
        end
    end

    // Apply channel settings and the late flag
    logic [CHANNELS-1:0] predict_late;

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            gain_k1        <= {CHANNELS{5'd31}};
            gain_k2        <= {CHANNELS{5'd31}};
            gain_k3        <= {CHANNELS{5'd31}};
            gain_kl        <= {CHANNELS{4'd15}};
            lock_threshold <= '0;
            predict_late   <= '0;
        end else begin
            for (int c = 0; c < CHANNELS; c++) begin
                if (apply_gain && config_word_channel == 3'(c)) begin
                    gain_k1[c] <= config_word_data[4:0];
                    gain_k2[c] <= config_word_data[12:8];
                    gain_k3[c] <= config_word_data[20:16];
                    gain_kl[c] <= config_word_data[27:24];
                end
                if (apply_lock && config_word_channel == 3'(c)) begin
                    lock_threshold[c] <= config_word_data[15:0];
                end
                if (apply_commit && config_word_channel == 3'(c)) begin
                    predict_late[c] <= commit_late;
                end
            end
        end
    end

    // Keep one pending predict per arm
    logic [ARMS-1:0]        predict_pending;
    logic [ARMS-1:0][15:0]  predict_target;
    logic [ARMS-1:0]        predict_take;

    always_comb begin
        for (int a = 0; a < ARMS; a++) begin
            predict_take[a] = apply_commit && !commit_late && commit_arm == 4'(a);
            predict_due[a]  = predict_pending[a] && dump_event && predict_target[a] == dump_count;
        end
    end

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            predict_pending <= '0;
            predict_target  <= '0;
            predict_phase   <= '0;
            predict_freq    <= '0;
            predict_rate    <= '0;
        end else begin
            for (int a = 0; a < ARMS; a++) begin
                if (predict_take[a]) begin
                    predict_pending[a] <= 1'b1;
                    predict_target[a]  <= config_word_data[15:0];
                    predict_phase[a]   <= config_word_phase;
                    predict_freq[a]    <= config_word_freq;
                    predict_rate[a]    <= config_word_rate;
                end else if (predict_due[a]) begin
                    predict_pending[a] <= 1'b0;
                end
            end
        end
    end

    // Request snapshots
    // Ask again as soon as the last acknowledge has fallen, and stop while the core is in
    // reset.
    logic status_request;
    logic status_acknowledge;
    logic status_acknowledge_seen;

    sbt_sync u_sync_status_acknowledge (
        .clk(pclk),
        .d  (status_acknowledge),
        .q  (status_acknowledge_seen)
    );

    always_ff @(posedge pclk or negedge apb_rst_n) begin
        if (!apb_rst_n) begin
            status_request <= 1'b0;
        end else begin
            status_request <= apb_settled & ~core_reset_seen & ~status_acknowledge_seen;
        end
    end

    assign status_valid = status_request & status_acknowledge_seen;

    // Answer snapshot requests
    logic status_request_seen;
    logic status_armed;
    logic status_load;
    logic status_loaded;

    sbt_sync u_sync_status_request (
        .clk(clk),
        .d  (status_request),
        .q  (status_request_seen)
    );

    assign status_load = status_request_seen & status_armed;

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            status_armed       <= 1'b0;
            status_loaded      <= 1'b0;
            status_acknowledge <= 1'b0;
        end else begin
            status_armed       <= ~status_request_seen;
            status_loaded      <= status_load;
            status_acknowledge <= status_request_seen & (status_acknowledge | status_loaded);
        end
    end

    // Hold the snapshot
    // The snapshot takes no reset, because a core reset must not change it while the APB
    // side takes it. It loads a cycle before the acknowledge rises, as the word does above.
    always_ff @(posedge clk) begin
        if (status_load) begin
            status_dump_count     <= dump_count;
            status_overrun_count  <= overrun_count;
            status_lock_u         <= lock_u;
            status_lock_l         <= lock_l;
            status_decision       <= decision;
            status_late           <= predict_late;
            status_pending        <= predict_pending;
            status_drop_count     <= drop_count;
            status_fill_count     <= fill_count;
            status_enable         <= enable_request;
            status_vote_threshold <= vote_threshold;
            status_gain_k1        <= gain_k1;
            status_gain_k2        <= gain_k2;
            status_gain_k3        <= gain_k3;
            status_gain_kl        <= gain_kl;
            status_lock_threshold <= lock_threshold;
        end
    end

endmodule
