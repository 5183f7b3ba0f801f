// In-flight sector table

module amo_inflight_table (
    input  logic clock,
    input  logic reset_n,

    // Sector match, registered
    input  logic        compare_enable,
    input  logic [24:0] compare_sector,
    output logic        match_any,
    output logic [4:0]  match_index,

    // State of the matched entry at issue
    output logic       match_open,
    output logic [6:0] match_result_wait,

    // Allocation and chaining at issue
    output logic [5:0]  free_count,
    output logic [4:0]  free_index,
    input  logic        allocate,
    input  logic [24:0] allocate_sector,
    input  logic        chain,

    // Booked result time
    input  logic       book,
    input  logic [4:0] book_index,
    input  logic [6:0] book_result_wait,

    // Byte enables and results
    input  logic        merge_valid,
    input  logic [4:0]  merge_index,
    input  logic [31:0] merge_byte_enable,
    input  logic        result_valid,
    input  logic [4:0]  result_index,

    // Write scheduling
    input  logic [1:0]        write_schedule,
    input  logic [1:0][4:0]   write_index,
    output logic [1:0][31:0]  write_ready,
    output logic [1:0]        channel_busy,
    output logic [31:0][3:0]  entry_bank,
    output logic [31:0][4:0]  entry_column,
    output logic [31:0]       generation,
    output logic [31:0][31:0] entry_mask,
    output logic [5:0]        used_count
);

    localparam int ENTRIES = 32;

    logic [ENTRIES-1:0]       valid;
    logic [ENTRIES-1:0]       scheduled;
    logic [ENTRIES-1:0][24:0] sector;
    logic [ENTRIES-1:0][5:0]  jobs;
    logic [ENTRIES-1:0][6:0]  result_wait;
    logic [ENTRIES-1:0][31:0] byte_enable;

    // Entries with a scheduled write take no new members
    logic [ENTRIES-1:0] sector_match;
    logic [4:0]         lowest_match;

    always_comb begin
        lowest_match = '0;
        for (int f = 0; f < ENTRIES; f++) begin
            sector_match[f] = valid[f] && !scheduled[f] && sector[f] == compare_sector;
        end
        for (int f = ENTRIES - 1; f >= 0; f--) begin
            if (sector_match[f]) begin
                lowest_match = f[4:0];
            end
        end
    end

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            match_any <= 1'b0;
            match_index <= '0;
        end else if (compare_enable) begin
            match_any <= |sector_match;
            match_index <= lowest_match;
        end
    end

    assign match_open = match_any && valid[match_index] && !scheduled[match_index];
    assign match_result_wait = result_wait[match_index];

    // Free entry for the next allocation
    logic [4:0] lowest_free;
    logic [5:0] free_total;

    always_comb begin
        lowest_free = '0;
        free_total = '0;
        for (int f = ENTRIES - 1; f >= 0; f--) begin
            if (!valid[f]) begin
                lowest_free = f[4:0];
            end
        end
        for (int f = 0; f < ENTRIES; f++) begin
            free_total = free_total + {5'd0, !valid[f]};
        end
    end

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            free_index <= '0;
            free_count <= '0;
        end else begin
            free_index <= lowest_free;
            free_count <= free_total;
        end
    end

    assign used_count = 6'd32 - free_count;

    // Chained atomics join the matched entry
    logic [4:0] target;

    assign target = allocate ? free_index : match_index;

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            valid <= '0;
            scheduled <= '0;
            generation <= '0;
            for (int f = 0; f < ENTRIES; f++) begin
                jobs[f] <= '0;
                result_wait[f] <= '0;
            end
        end else begin
            for (int f = 0; f < ENTRIES; f++) begin
                // Allocate, and free the cycle after the write is scheduled
                if (allocate && free_index == f[4:0]) begin
                    valid[f] <= 1'b1;
                    generation[f] <= !generation[f];
                end else if (scheduled[f]) begin
                    valid[f] <= 1'b0;
                end

                if (allocate && free_index == f[4:0]) begin
                    scheduled[f] <= 1'b0;
                end else if ((write_schedule[0] && write_index[0] == f[4:0]) || (write_schedule[1] && write_index[1] == f[4:0])) begin
                    scheduled[f] <= 1'b1;
                end else if (scheduled[f]) begin
                    scheduled[f] <= 1'b0;
                end

                // Count booked jobs that have not written their result
                jobs[f] <= jobs[f] + {5'd0, (allocate || chain) && target == f[4:0]} - {5'd0, result_valid && result_index == f[4:0]};

                if (book && book_index == f[4:0]) begin
                    result_wait[f] <= book_result_wait;
                end else if (result_wait[f] != '0) begin
                    result_wait[f] <= result_wait[f] - 7'd1;
                end
            end
        end
    end

    always_ff @(posedge clock) begin
        for (int f = 0; f < ENTRIES; f++) begin
            if (allocate && free_index == f[4:0]) begin
                sector[f] <= allocate_sector;
                byte_enable[f] <= '0;
            end else if (merge_valid && merge_index == f[4:0]) begin
                byte_enable[f] <= byte_enable[f] | merge_byte_enable;
            end
        end
    end

    // Entries ready for their write, per pseudo-channel
    logic [ENTRIES-1:0] ready;
    logic [ENTRIES-1:0] channel_of;

    for (genvar f = 0; f < ENTRIES; f++) begin : per_entry
        assign ready[f] = valid[f] && !scheduled[f] && jobs[f] == '0;
        assign channel_of[f] = sector[f][5];
        assign entry_bank[f] = sector[f][9:6];
        assign entry_column[f] = sector[f][4:0];
        assign entry_mask[f] = ~byte_enable[f];
    end

    assign write_ready[0] = ready & ~channel_of;
    assign write_ready[1] = ready & channel_of;

    // Entries per pseudo-channel
    always_ff @(posedge clock) begin
        if (!reset_n) begin
            channel_busy <= '0;
        end else begin
            channel_busy[0] <= |(valid & ~channel_of);
            channel_busy[1] <= |(valid & channel_of);
        end
    end

    // The pick launches only with room for every allocation in flight
    allocate_free : assert property (@(posedge clock) disable iff (!reset_n) !(allocate && valid[free_index]));

endmodule
