// APB slave and register bank

module sbt_apb #(
    parameter int CHANNELS = 3
) (
    input  logic                          pclk,
    input  logic                          apb_rst_n,
    input  logic                          apb_psel,
    input  logic                          apb_penable,
    input  logic                          apb_pwrite,
    input  logic [11:0]                   apb_paddr,
    input  logic [31:0]                   apb_pwdata,
    output logic [31:0]                   apb_prdata,
    output logic                          apb_pready,
    output logic                          apb_pslverr,

    // Configuration writes to the core
    output logic                          config_start,
    output logic [4:0]                    config_select,
    output logic [2:0]                    config_channel,
    output logic [31:0]                   config_data,
    output logic [48:0]                   staged_phase,
    output logic [47:0]                   staged_freq,
    output logic [47:0]                   staged_rate,
    input  logic                          config_idle,
    input  logic                          config_done,
    input  logic                          core_reset_seen,

    // Status snapshot from the core
    input  logic                          status_valid,
    input  logic [15:0]                   status_dump_count,
    input  logic [15:0]                   status_overrun_count,
    input  logic [CHANNELS-1:0]           status_lock_u,
    input  logic [CHANNELS-1:0]           status_lock_l,
    input  logic [CHANNELS-1:0]           status_decision,
    input  logic [CHANNELS-1:0]           status_late,
    input  logic [2*CHANNELS-1:0]         status_pending,
    input  logic [CHANNELS-1:0][15:0]     status_drop_count,
    input  logic [CHANNELS-1:0][10:0]     status_fill_count,
    input  logic [CHANNELS-1:0]           status_enable,
    input  logic [31:0]                   status_vote_threshold,
    input  logic [CHANNELS-1:0][4:0]      status_gain_k1,
    input  logic [CHANNELS-1:0][4:0]      status_gain_k2,
    input  logic [CHANNELS-1:0][4:0]      status_gain_k3,
    input  logic [CHANNELS-1:0][3:0]      status_gain_kl,
    input  logic [CHANNELS-1:0][15:0]     status_lock_threshold
);

    localparam int ARMS = 2 * CHANNELS;

    // Number the registers by word
    localparam logic [9:0] WORD_ID          = 10'h000;
    localparam logic [9:0] WORD_CTRL        = 10'h001;
    localparam logic [9:0] WORD_VOTE        = 10'h002;
    localparam logic [9:0] WORD_STATUS      = 10'h003;
    localparam logic [9:0] WORD_DUMP        = 10'h004;
    localparam logic [9:0] WORD_OVERRUN     = 10'h005;
    localparam logic [9:0] WORD_LOCK        = 10'h006;
    localparam logic [9:0] WORD_PRED_STATUS = 10'h007;
    localparam logic [9:0] WORD_PHASE_LO    = 10'h010;
    localparam logic [9:0] WORD_PHASE_HI    = 10'h011;
    localparam logic [9:0] WORD_FREQ_LO     = 10'h012;
    localparam logic [9:0] WORD_FREQ_HI     = 10'h013;
    localparam logic [9:0] WORD_RATE_LO     = 10'h014;
    localparam logic [9:0] WORD_RATE_HI     = 10'h015;
    localparam logic [9:0] WORD_COMMIT      = 10'h016;

    // Decode the address
    logic [9:0] word;
    logic [2:0] channel_index;
    logic       channel_hit;
    logic       hit_id;
    logic       hit_ctrl;
    logic       hit_vote;
    logic       hit_status;
    logic       hit_dump;
    logic       hit_overrun;
    logic       hit_lock;
    logic       hit_pred_status;
    logic       hit_staging;
    logic       hit_commit;
    logic       hit_gain;
    logic       hit_lock_threshold;
    logic       hit_drops;
    logic       hit_fill;

    assign word          = apb_paddr[11:2];
    assign channel_index = apb_paddr[7:5];
    assign channel_hit   = apb_paddr[11:8] == 4'h1 && !apb_paddr[4] && channel_index < 3'(CHANNELS);

    assign hit_id             = word == WORD_ID;
    assign hit_ctrl           = word == WORD_CTRL;
    assign hit_vote           = word == WORD_VOTE;
    assign hit_status         = word == WORD_STATUS;
    assign hit_dump           = word == WORD_DUMP;
    assign hit_overrun        = word == WORD_OVERRUN;
    assign hit_lock           = word == WORD_LOCK;
    assign hit_pred_status    = word == WORD_PRED_STATUS;
    assign hit_staging        = word >= WORD_PHASE_LO && word <= WORD_RATE_HI;
    assign hit_commit         = word == WORD_COMMIT;
    assign hit_gain           = channel_hit && apb_paddr[3:2] == 2'd0;
    assign hit_lock_threshold = channel_hit && apb_paddr[3:2] == 2'd1;
    assign hit_drops          = channel_hit && apb_paddr[3:2] == 2'd2;
    assign hit_fill           = channel_hit && apb_paddr[3:2] == 2'd3;

    // Classify the access
    logic local_hit;
    logic config_hit;
    logic core_hit;
    logic commit_channel_bad;
    logic access_error;
    logic config_write;
    logic mirror_valid;
    logic mirror_wait;
    logic access;
    logic respond;
    logic write_done;

    assign local_hit          = hit_id || hit_status || hit_staging;
    assign config_hit         = hit_ctrl || hit_vote || hit_gain || hit_lock_threshold;
    assign core_hit           = config_hit || hit_commit || hit_dump || hit_overrun || hit_lock
                                || hit_pred_status || hit_drops || hit_fill;
    assign commit_channel_bad = hit_commit && apb_pwrite && apb_pwdata[18:16] >= 3'(CHANNELS);
    assign access_error       = !(local_hit || core_hit) || (core_hit && core_reset_seen) || commit_channel_bad;
    assign config_write       = apb_pwrite && (config_hit || hit_commit);
    assign mirror_wait        = core_hit && !mirror_valid;

    // Decide the response
    // Every cycle with a selected and unanswered access decides it afresh. An access
    // phase whose setup phase the slave never saw is therefore answered one cycle late.
    assign access     = apb_psel && !apb_pready;
    assign respond    = access && (access_error || (!mirror_wait && (!config_write || config_done)));
    assign write_done = respond && !access_error && config_write;

    // Start a core write
    assign config_start   = access && !access_error && !mirror_wait && config_write && config_idle;
    assign config_select  = {hit_commit, hit_lock_threshold, hit_gain, hit_vote, hit_ctrl};
    assign config_channel = hit_commit ? apb_pwdata[18:16] : channel_index;
    assign config_data    = apb_pwdata;

    // Write the local registers
    logic local_write;
    logic core_was_reset;

    assign local_write = respond && !access_error && apb_pwrite && local_hit;

    always_ff @(posedge pclk or negedge apb_rst_n) begin
        if (!apb_rst_n) begin
            core_was_reset <= 1'b0;
        end else begin
            core_was_reset <= core_reset_seen || (core_was_reset && !(local_write && hit_status && apb_pwdata[1]));
        end
    end

    always_ff @(posedge pclk or negedge apb_rst_n) begin
        if (!apb_rst_n) begin
            staged_phase <= '0;
            staged_freq  <= '0;
            staged_rate  <= '0;
        end else if (local_write) begin
            case (word)
                WORD_PHASE_LO: staged_phase[31:0]  <= apb_pwdata;
                WORD_PHASE_HI: staged_phase[48:32] <= apb_pwdata[16:0];
                WORD_FREQ_LO:  staged_freq[31:0]   <= apb_pwdata;
                WORD_FREQ_HI:  staged_freq[47:32]  <= apb_pwdata[15:0];
                WORD_RATE_LO:  staged_rate[31:0]   <= apb_pwdata;
                WORD_RATE_HI:  staged_rate[47:32]  <= apb_pwdata[15:0];
                default: ;
            endcase
        end
    end

    // Keep the configuration mirror
    // The mirror follows acknowledged writes, takes the reset values while the core is in
    // reset, and reloads from the first snapshot after an APB reset.
    logic [CHANNELS-1:0]       mirror_enable;
    logic [31:0]               mirror_vote_threshold;
    logic [CHANNELS-1:0][4:0]  mirror_gain_k1;
    logic [CHANNELS-1:0][4:0]  mirror_gain_k2;
    logic [CHANNELS-1:0][4:0]  mirror_gain_k3;
    logic [CHANNELS-1:0][3:0]  mirror_gain_kl;
    logic [CHANNELS-1:0][15:0] mirror_lock_threshold;

    always_ff @(posedge pclk or negedge apb_rst_n) begin
        if (!apb_rst_n) begin
            mirror_valid          <= 1'b0;
            mirror_enable         <= '0;
            mirror_vote_threshold <= '0;
            mirror_gain_k1        <= {CHANNELS{5'd31}};
            mirror_gain_k2        <= {CHANNELS{5'd31}};
            mirror_gain_k3        <= {CHANNELS{5'd31}};
            mirror_gain_kl        <= {CHANNELS{4'd15}};
            mirror_lock_threshold <= '0;
        end else if (core_reset_seen) begin
            mirror_enable         <= '0;
            mirror_vote_threshold <= '0;
            mirror_gain_k1        <= {CHANNELS{5'd31}};
            mirror_gain_k2        <= {CHANNELS{5'd31}};
            mirror_gain_k3        <= {CHANNELS{5'd31}};
            mirror_gain_kl        <= {CHANNELS{4'd15}};
            mirror_lock_threshold <= '0;
        end else if (status_valid && !mirror_valid) begin
            mirror_valid          <= 1'b1;
            mirror_enable         <= status_enable;
            mirror_vote_threshold <= status_vote_threshold;
            mirror_gain_k1        <= status_gain_k1;
            mirror_gain_k2        <= status_gain_k2;
            mirror_gain_k3        <= status_gain_k3;
            mirror_gain_kl        <= status_gain_kl;
            mirror_lock_threshold <= status_lock_threshold;
        end else if (write_done) begin
            if (hit_ctrl) begin
                mirror_enable <= apb_pwdata[CHANNELS-1:0];
            end
            if (hit_vote) begin
                mirror_vote_threshold <= apb_pwdata;
            end
            for (int c = 0; c < CHANNELS; c++) begin
                if (hit_gain && channel_index == 3'(c)) begin
                    mirror_gain_k1[c] <= apb_pwdata[4:0];
                    mirror_gain_k2[c] <= apb_pwdata[12:8];
                    mirror_gain_k3[c] <= apb_pwdata[20:16];
                    mirror_gain_kl[c] <= apb_pwdata[27:24];
                end
                if (hit_lock_threshold && channel_index == 3'(c)) begin
                    mirror_lock_threshold[c] <= apb_pwdata[15:0];
                end
            end
        end
    end

    // Take the status snapshot
    logic [15:0]               snapshot_dump_count;
    logic [15:0]               snapshot_overrun_count;
    logic [CHANNELS-1:0]       snapshot_lock_u;
    logic [CHANNELS-1:0]       snapshot_lock_l;
    logic [CHANNELS-1:0]       snapshot_decision;
    logic [CHANNELS-1:0]       snapshot_late;
    logic [ARMS-1:0]           snapshot_pending;
    logic [CHANNELS-1:0][15:0] snapshot_drop_count;
    logic [CHANNELS-1:0][10:0] snapshot_fill_count;

    always_ff @(posedge pclk or negedge apb_rst_n) begin
        if (!apb_rst_n) begin
            snapshot_dump_count    <= '0;
            snapshot_overrun_count <= '0;
            snapshot_lock_u        <= '0;
            snapshot_lock_l        <= '0;
            snapshot_decision      <= '0;
            snapshot_late          <= '0;
            snapshot_pending       <= '0;
            snapshot_drop_count    <= '0;
            snapshot_fill_count    <= '0;
        end else if (core_reset_seen) begin
            snapshot_dump_count    <= '0;
            snapshot_overrun_count <= '0;
            snapshot_lock_u        <= '0;
            snapshot_lock_l        <= '0;
            snapshot_decision      <= '0;
            snapshot_late          <= '0;
            snapshot_pending       <= '0;
            snapshot_drop_count    <= '0;
            snapshot_fill_count    <= '0;
        end else if (status_valid) begin
            snapshot_dump_count    <= status_dump_count;
            snapshot_overrun_count <= status_overrun_count;
            snapshot_lock_u        <= status_lock_u;
            snapshot_lock_l        <= status_lock_l;
            snapshot_decision      <= status_decision;
            snapshot_late          <= status_late;
            snapshot_pending       <= status_pending;
            snapshot_drop_count    <= status_drop_count;
            snapshot_fill_count    <= status_fill_count;
        end
    end

    // Assemble the packed status words
    logic [31:0] lock_word;
    logic [31:0] pred_status_word;

    always_comb begin
        lock_word        = '0;
        pred_status_word = '0;
        for (int c = 0; c < CHANNELS; c++) begin
            lock_word[2*c]        = snapshot_lock_u[c];
            lock_word[2*c+1]      = snapshot_lock_l[c];
            lock_word[16+c]       = snapshot_decision[c];
            pred_status_word[c]   = snapshot_late[c];
        end
        pred_status_word[8 +: ARMS] = snapshot_pending;
    end

    // Select the channel register
    logic [31:0] channel_word;

    always_comb begin
        channel_word = '0;
        for (int c = 0; c < CHANNELS; c++) begin
            if (channel_index == 3'(c)) begin
                case (apb_paddr[3:2])
                    2'd0: channel_word = {4'd0, mirror_gain_kl[c], 3'd0, mirror_gain_k3[c],
                                          3'd0, mirror_gain_k2[c], 3'd0, mirror_gain_k1[c]};
                    2'd1: channel_word = {16'd0, mirror_lock_threshold[c]};
                    2'd2: channel_word = {16'd0, snapshot_drop_count[c]};
                    2'd3: channel_word = {21'd0, snapshot_fill_count[c]};
                endcase
            end
        end
    end

    // Select the read data
    logic [31:0] read_data;

    always_comb begin
        case (word)
            WORD_ID:          read_data = {16'h5342, 8'd1, 8'(CHANNELS)};
            WORD_CTRL:        read_data = 32'(mirror_enable);
            WORD_VOTE:        read_data = mirror_vote_threshold;
            WORD_STATUS:      read_data = {29'd0, mirror_valid, core_was_reset, core_reset_seen};
            WORD_DUMP:        read_data = {16'd0, snapshot_dump_count};
            WORD_OVERRUN:     read_data = {16'd0, snapshot_overrun_count};
            WORD_LOCK:        read_data = lock_word;
            WORD_PRED_STATUS: read_data = pred_status_word;
            WORD_PHASE_LO:    read_data = staged_phase[31:0];
            WORD_PHASE_HI:    read_data = {15'd0, staged_phase[48:32]};
            WORD_FREQ_LO:     read_data = staged_freq[31:0];
            WORD_FREQ_HI:     read_data = {16'd0, staged_freq[47:32]};
            WORD_RATE_LO:     read_data = staged_rate[31:0];
            WORD_RATE_HI:     read_data = {16'd0, staged_rate[47:32]};
            WORD_COMMIT:      read_data = '0;
            default:          read_data = channel_word;
        endcase
    end

    // Register the response
    always_ff @(posedge pclk or negedge apb_rst_n) begin
        if (!apb_rst_n) begin
            apb_pready  <= 1'b0;
            apb_pslverr <= 1'b0;
            apb_prdata  <= '0;
        end else begin
            apb_pready  <= respond;
            apb_pslverr <= respond && access_error;
            apb_prdata  <= respond && !access_error && !apb_pwrite ? read_data : '0;
        end
    end

endmodule
