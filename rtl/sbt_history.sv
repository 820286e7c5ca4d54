// Prompt history banks

module sbt_history #(
    parameter int CHANNELS = 3
) (
    input  logic                                clk,
    input  logic                                rst_n,
    input  logic                                scan_en,
    input  logic [11:0]                         dump_cycle,
    input  logic [9:0]                          dump_count,
    input  logic [CHANNELS-1:0]                 chan_done,
    input  logic [CHANNELS-1:0][63:0]           prompt,
    input  logic                                read_valid,
    input  logic [$clog2(2*CHANNELS)-1:0]       read_bank,
    input  logic [8:0]                          read_row,
    output logic [63:0]                         read_data
);

    localparam int BANKS = 2 * CHANNELS;
    localparam int BANK_BITS = $clog2(BANKS);
    localparam int BLOCKS = (BANKS + 3) / 4;
    localparam int BLOCK_SLOTS = 2 ** (BANK_BITS - 2);
    localparam int WRITE_START = 24;

    // Address the entry of the dump just ended
    logic [9:0] write_entry;

    assign write_entry = dump_count - 10'd1;

    // Pick the bank each channel writes
    logic [BANKS-1:0] write_next;

    always_comb begin
        for (int c = 0; c < CHANNELS; c++) begin
            write_next[2*c]   = chan_done[c] && dump_cycle == 12'(WRITE_START - 1 + c) && !write_entry[9];
            write_next[2*c+1] = chan_done[c] && dump_cycle == 12'(WRITE_START - 1 + c) && write_entry[9];
        end
    end

    // Register write and read enables
    logic [BANKS-1:0] write_enable;
    logic [BANKS-1:0] bank_read;
    logic [BANKS-1:0] read_sampled;

    always_comb begin
        for (int b = 0; b < BANKS; b++) begin
            bank_read[b] = read_valid && read_bank == BANK_BITS'(b);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_enable <= '0;
            read_sampled <= '0;
        end else begin
            write_enable <= write_next;
            read_sampled <= bank_read;
        end
    end

    // Share one write bus per block
    logic [BLOCKS-1:0][63:0] block_write_data;

    for (genvar k = 0; k < BLOCKS; k++) begin : g_write_bus
        if (2 * k + 1 < CHANNELS) begin : g_pair
            assign block_write_data[k] = (write_enable[4*k+2] | write_enable[4*k+3]) ? prompt[2*k+1] : prompt[2*k];
        end else begin : g_single
            assign block_write_data[k] = prompt[2*k];
        end
    end

    // Drive each bank and hold its read data
    logic [4*BLOCKS-1:0][63:0] held_data;

    for (genvar b = 0; b < BANKS; b++) begin : g_bank
        logic [63:0] macro_data;
        logic        read_clk;
        logic [63:0] read_register;

        sbt_sram_512x64 u_bank (
            .clk       (clk),
            .scan_en   (scan_en),
            .enable    (write_enable[b] | bank_read[b]),
            .write     (write_enable[b]),
            .read      (bank_read[b]),
            .address   (write_enable[b] ? write_entry[8:0] : read_row),
            .write_data(block_write_data[b/4]),
            .read_data (macro_data)
        );

        // Clock the register only for its own read
        sbt_clock_gate u_gate (
            .clk      (clk),
            .enable   (read_sampled[b]),
            .scan_en  (scan_en),
            .gated_clk(read_clk)
        );

        always_ff @(posedge read_clk) begin
            read_register <= macro_data;
        end

        assign held_data[b] = read_register;
    end

    for (genvar b = BANKS; b < 4 * BLOCKS; b++) begin : g_absent
        assign held_data[b] = '0;
    end

    // Follow the read bank down the pipeline
    logic [BANK_BITS-1:0] bank_sampled;
    logic [BANK_BITS-1:0] bank_held;

    always_ff @(posedge clk) begin
        bank_sampled <= read_bank;
        bank_held    <= bank_sampled;
    end

    // Select within each block, then between blocks
    logic [BLOCK_SLOTS-1:0][63:0] block_data;

    for (genvar k = 0; k < BLOCK_SLOTS; k++) begin : g_block
        if (k < BLOCKS) begin : g_used
            assign block_data[k] = held_data[4*k+bank_held[1:0]];
        end else begin : g_unused
            assign block_data[k] = '0;
        end
    end

    always_ff @(posedge clk) begin
        read_data <= block_data[bank_held[BANK_BITS-1:2]];
    end

endmodule
