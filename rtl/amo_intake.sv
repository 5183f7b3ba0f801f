// Request intake

module amo_intake (
    input  logic          clock,
    input  logic          reset_n,
    input  logic          test_mode,
    input  logic          odd,
    input  logic          enable,

    // Request FIFO
    input  logic          pop_valid,
    output logic          pop_ready,
    input  logic [351:0]  pop_data,

    // Free list
    input  logic          entry_available,
    input  logic [7:0]    free_entry,
    output logic          allocate,

    // Batch table
    output logic          lookup_valid,
    output logic [19:0]   lookup_key,
    input  logic          lookup_hit,
    input  logic [5:0]    lookup_index,
    input  logic [5:0]    free_batch,
    input  logic          batch_space,
    output logic          insert_valid,
    output logic          insert_hit,
    output logic [5:0]    insert_index,
    output logic [5:0]    insert_free,
    output logic [19:0]   insert_key,
    output logic [7:0]    insert_entry,
    output logic [4:0]    insert_column,
    output logic          insert_row_open,

    // Open row of the bank
    output logic [4:0]    query_bank,
    input  logic          query_open,
    input  logic [14:0]   query_row,

    // Queue writes
    output logic          queue_write,
    output logic [7:0]    queue_address,
    output logic [255:0]  queue_operand,
    output logic [63:0]   queue_header,
    output logic [31:0]   queue_byte_enable
);

    // Pop in even cycles
    logic       valid1;
    logic       valid2;
    logic [7:0] entry;

    assign pop_ready = enable && !odd && entry_available && batch_space;
    assign allocate = pop_ready && pop_valid;

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            valid1 <= 1'b0;
            valid2 <= 1'b0;
        end else begin
            valid1 <= allocate;
            valid2 <= valid1;
        end
    end

    always_ff @(posedge clock) begin
        if (allocate) begin
            entry <= free_entry;
        end
    end

    logic         word_clock;
    logic [351:0] word;

    amo_clock_gate word_gate (
        .clock(clock),
        .enable(allocate),
        .test_enable(test_mode),
        .gated_clock(word_clock)
    );

    always_ff @(posedge word_clock) begin
        word <= pop_data;
    end

    // Map the address
    logic [4:0]  column;
    logic        channel;
    logic [3:0]  bank;
    logic [14:0] row;

    amo_address_map address_map (
        .sector(word[29:5]),
        .column(column),
        .channel(channel),
        .bank(bank),
        .row(row)
    );

    assign lookup_key = {channel, bank, row};
    assign lookup_valid = valid1;

    // Insert and write the queue in the following even cycle
    assign insert_valid = valid2;
    assign insert_hit = lookup_hit;
    assign insert_index = lookup_index;
    assign insert_free = free_batch;
    assign insert_key = lookup_key;
    assign insert_entry = entry;
    assign insert_column = column;
    assign query_bank = {channel, bank};
    assign insert_row_open = query_open && query_row == row;

    assign queue_write = valid2;
    assign queue_address = entry;
    assign queue_header = word[63:0];
    assign queue_operand = word[319:64];
    assign queue_byte_enable = word[351:320];

endmodule
