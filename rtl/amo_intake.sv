// Request intake

module amo_intake (
    input  logic          clock,
    input  logic          reset_n,
    input  logic          odd,
    input  logic          enable,

    // Request FIFO
    input  logic          pop_valid,
    output logic          pop_ready,
    input  logic [351:0]  pop_data,
    input  logic [351:0]  pop_following,
    input  logic          pop_advance,

    // Free list
    input  logic          entry_available,
    input  logic [7:0]    free_entry,
    output logic          allocate,

    // Batch table
    output logic [19:0]   lookup_key,
    output logic [19:0]   lookup_following_key,
    output logic          lookup_head_load,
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

    // Map the address of the FIFO head
    logic [4:0]  column;
    logic        channel;
    logic [3:0]  bank;
    logic [14:0] row;

    amo_address_map address_map (
        .sector(pop_data[29:5]),
        .column(column),
        .channel(channel),
        .bank(bank),
        .row(row)
    );

    assign lookup_key = {channel, bank, row};

    // Map the word that replaces the head at the next edge
    logic        following_channel;
    logic [3:0]  following_bank;
    logic [14:0] following_row;

    amo_address_map following_map (
        .sector(pop_following[29:5]),
        .column(),
        .channel(following_channel),
        .bank(following_bank),
        .row(following_row)
    );

    assign lookup_following_key = {following_channel, following_bank, following_row};
    assign lookup_head_load = pop_advance;

    // Look the head up in odd cycles. The head changes only when it is
    // popped, so the result still belongs to it in the next even cycle.
    logic looked;

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            looked <= 1'b0;
        end else begin
            looked <= odd && pop_valid;
        end
    end

    // Pop in even cycles, when the atomic joins a live batch or a batch is free
    assign pop_ready = enable && !odd && looked && entry_available && (lookup_hit || batch_space);
    assign allocate = pop_ready && pop_valid;

    // Insert and write the queue in the cycle of the pop
    assign insert_valid = allocate;
    assign insert_hit = lookup_hit;
    assign insert_index = lookup_index;
    assign insert_free = free_batch;
    assign insert_key = lookup_key;
    assign insert_entry = free_entry;
    assign insert_column = column;
    assign query_bank = {channel, bank};
    assign insert_row_open = query_open && query_row == row;

    assign queue_write = allocate;
    assign queue_address = free_entry;
    assign queue_header = pop_data[63:0];
    assign queue_operand = pop_data[319:64];
    assign queue_byte_enable = pop_data[351:320];

endmodule
