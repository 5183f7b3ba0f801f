// Issue scheduler

module amo_scheduler #(
    parameter int ALU_LATENCY = 2
) (
    input  logic clock,
    input  logic reset_n,
    input  logic power_on_reset_n,
    output logic odd,

    // Timing and policy
    input  logic [5:0] rl,
    input  logic [4:0] wl,
    input  logic [3:0] twtr,
    input  logic [3:0] trtw,
    input  logic [3:0] tccd_l,
    input  logic [4:0] write_group,
    input  logic       issue_enable,
    input  logic       drain_all,
    input  logic       old_value_space,

    // Per-bank refresh waiting too long
    input  logic [1:0]      refresh_late,
    input  logic [1:0][3:0] refresh_bank,

    // Column pick
    output logic        pick_launch,
    output logic        pick_hold,
    output logic [1:0]  channel_allowed,
    output logic [1:0]  pick_channel,
    input  logic        pick_fire,
    input  logic [7:0]  pick_entry,
    input  logic [24:0] pick_sector,
    input  logic [1:0]  pick_demand,
    input  logic [1:0]  pick_backlog,
    input  logic [1:0]  pick_pending_channel,
    output logic        pin_take,
    output logic [4:0]  pin_take_bank,
    output logic        pin_drop,
    output logic [4:0]  pin_drop_bank,

    // Header fields read at the pick
    input  logic [3:0]  header_opcode,
    input  logic        header_half,
    input  logic [15:0] header_tag,

    // In-flight table
    output logic              compare_enable,
    output logic [24:0]       compare_sector,
    input  logic              match_any,
    input  logic [4:0]        match_index,
    input  logic              match_open,
    input  logic [6:0]        match_result_wait,
    input  logic [5:0]        inflight_free,
    input  logic [4:0]        free_index,
    output logic              allocate,
    output logic [24:0]       allocate_sector,
    output logic              chain,
    output logic              book,
    output logic [4:0]        book_index,
    output logic [6:0]        book_result_wait,
    input  logic [1:0][31:0]  write_ready,
    input  logic [1:0]        channel_busy,
    input  logic [31:0][3:0]  entry_bank,
    input  logic [31:0][4:0]  entry_column,
    input  logic [31:0]       generation,
    input  logic [31:0][31:0] entry_mask,
    output logic [1:0]        write_schedule,
    output logic [1:0][4:0]   write_index,

    // Job dispatch
    output logic        operand_read,
    output logic [7:0]  operand_address,
    output logic        operand_load,
    output logic        chain_read,
    output logic        chain_read_channel,
    output logic [5:0]  chain_read_address,
    output logic        chain_load,
    output logic        alu_valid,
    output logic [3:0]  alu_opcode,
    output logic        alu_half,
    output logic        alu_forward,
    output logic        alu_use_read,
    output logic        alu_read_channel,
    output logic [22:0] alu_side,
    input  logic [31:0] alu_byte_enable,
    output logic        merge_valid,
    output logic [4:0]  merge_index,
    output logic [31:0] merge_byte_enable,

    // DRAM column commands
    output logic [1:0]      read_command,
    output logic [1:0][3:0] read_bank,
    output logic [1:0][4:0] read_column,
    output logic [1:0]      write_command,
    output logic [1:0][3:0] write_bank,
    output logic [1:0][4:0] write_column,

    // Write burst data reads
    output logic [1:0]       burst_read,
    output logic [1:0][5:0]  burst_address,
    output logic [1:0][31:0] burst_mask,

    output logic idle
);

    localparam int HORIZON = 64;
    localparam int MERGE_SPAN = HORIZON + 8;
    localparam int BURST_DEPTH = 8;

    // A chained atomic reads its merge slot this many cycles before its
    // slot, in the parity that the ALU result writes leave free
    localparam int CHAIN_LEAD = (ALU_LATENCY % 2 == 0) ? 3 : 2;
    localparam logic [1:0] PHASE_READ = 2'd0;
    localparam logic [1:0] PHASE_DRAIN = 2'd1;
    localparam logic [1:0] PHASE_WRITE = 2'd2;

    // Free-running cycle count, bit 0 is the parity
    logic [5:0] now;

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            now <= '0;
        end else begin
            now <= now + 6'd1;
        end
    end

    assign odd = now[0];

    // Stall while a booking finds no slot
    logic stall;
    logic stall_next;

    // Stage B: take the pick
    logic        s2_valid;
    logic [7:0]  s2_entry;
    logic [24:0] s2_sector;

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            s2_valid <= 1'b0;
        end else if (pick_fire) begin
            s2_valid <= 1'b1;
        end else if (!odd) begin
            s2_valid <= 1'b0;
        end
    end

    always_ff @(posedge clock) begin
        if (pick_fire) begin
            s2_entry <= pick_entry;
            s2_sector <= pick_sector;
        end
    end

    assign pin_take = pick_fire;
    assign pin_take_bank = {pick_sector[5], pick_sector[9:6]};
    assign pick_hold = stall;
    assign compare_enable = s2_valid && !odd;
    assign compare_sector = s2_sector;

    // Stage C2: header arrives, sector compared
    logic        s3_valid;
    logic [7:0]  s3_entry;
    logic [24:0] s3_sector;
    logic [3:0]  s3_opcode;
    logic        s3_half;
    logic [15:0] s3_tag;

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            s3_valid <= 1'b0;
        end else if (compare_enable) begin
            s3_valid <= 1'b1;
        end else if (odd && !stall) begin
            s3_valid <= 1'b0;
        end
    end

    always_ff @(posedge clock) begin
        if (compare_enable) begin
            s3_entry <= s2_entry;
            s3_sector <= s2_sector;
            s3_opcode <= header_opcode;
            s3_half <= header_half;
            s3_tag <= header_tag;
        end
    end

    // Stage C3: chain or allocate
    logic       decide;
    logic       s3_channel;
    logic [1:0] s3_group;

    assign decide = s3_valid && odd && !stall;
    assign s3_channel = s3_sector[5];
    assign s3_group = s3_sector[7:6];
    assign chain = decide && match_open;
    assign allocate = decide && !match_open;
    assign allocate_sector = s3_sector;
    assign pin_drop = chain;
    assign pin_drop_bank = {s3_sector[5], s3_sector[9:6]};

    // Earliest positions, counted from the booking cycle
    logic [1:0][6:0]      read_block;
    logic [1:0][6:0]      write_block;
    logic [7:0][6:0]      group_block;
    logic [6:0]           wait_next;
    logic [6:0]           read_floor;
    logic [6:0]           group_floor;
    logic [6:0]           read_minimum;
    logic [6:0]           merge_minimum;
    logic [6:0]           forward_position;
    logic                 forward_ok;

    assign wait_next = (match_result_wait != '0) ? match_result_wait - 7'd1 : 7'd0;
    assign read_floor = (read_block[s3_channel] > 7'd1) ? read_block[s3_channel] - 7'd1 : 7'd0;
    assign group_floor = (group_block[{s3_channel, s3_group}] > 7'd1) ? group_block[{s3_channel, s3_group}] - 7'd1 : 7'd0;

    always_comb begin
        read_minimum = 7'd2;
        if (read_floor > read_minimum) begin
            read_minimum = read_floor;
        end
        if (group_floor > read_minimum) begin
            read_minimum = group_floor;
        end
        read_minimum = read_minimum + {1'b0, rl} + 7'd1;
    end

    // The forward slot follows the predecessor's slot directly
    assign merge_minimum = wait_next + 7'(CHAIN_LEAD + 1);
    assign forward_ok = wait_next >= 7'(ALU_LATENCY + 1);
    assign forward_position = wait_next + 7'd2 - 7'(ALU_LATENCY);

    logic        s4_valid;
    logic        s4_chain;
    logic [4:0]  s4_flight;
    logic [7:0]  s4_entry;
    logic        s4_channel;
    logic [1:0]  s4_group;
    logic [3:0]  s4_opcode;
    logic        s4_half;
    logic [15:0] s4_tag;
    logic [6:0]  s4_minimum;
    logic [6:0]  s4_forward;
    logic        s4_forward_ok;

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            s4_valid <= 1'b0;
        end else if (decide) begin
            s4_valid <= 1'b1;
        end else if (!odd && !stall_next) begin
            s4_valid <= 1'b0;
        end
    end

    // A retried booking comes two cycles later and gives up the forward,
    // which no longer lines up
    always_ff @(posedge clock) begin
        if (stall_next) begin
            s4_forward_ok <= 1'b0;
            s4_minimum <= (s4_minimum > 7'd2) ? s4_minimum - 7'd2 : 7'd0;
        end
        if (decide) begin
            s4_chain <= match_open;
            s4_flight <= match_open ? match_index : free_index;
            s4_entry <= s3_entry;
            s4_channel <= s3_channel;
            s4_group <= s3_group;
            s4_opcode <= s3_opcode;
            s4_half <= s3_half;
            s4_tag <= s3_tag;
            s4_minimum <= match_open ? merge_minimum : read_minimum;
            s4_forward <= forward_position;
            s4_forward_ok <= match_open && forward_ok;
        end
    end

    // Stage C4: book the first free ALU slot
    logic [HORIZON-1:0]         alu_busy;
    logic [MERGE_SPAN-1:0]      merge_busy0;
    logic [MERGE_SPAN-1:0]      merge_busy1;
    logic [MERGE_SPAN-1:0]      merge_view;
    logic [31:0]                slot_ok;
    logic [31:0]                slot_forward;
    logic [4:0]                 slot_index;
    logic                       slot_found;
    logic                       booking;

    assign merge_view = s4_channel ? merge_busy1 : merge_busy0;

    always_comb begin
        for (int k = 0; k < 32; k++) begin
            slot_forward[k] = s4_forward_ok && s4_forward == 7'(2 * k + 1);
            slot_ok[k] = 2 * k + 1 > CHAIN_LEAD && !alu_busy[2 * k + 1] && !merge_view[2 * k + 1 + ALU_LATENCY];
            if (s4_chain) begin
                slot_ok[k] = slot_ok[k] && (slot_forward[k] || (7'(2 * k + 1) >= s4_minimum && !merge_view[2 * k + 1 - CHAIN_LEAD]));
            end else begin
                slot_ok[k] = slot_ok[k] && 7'(2 * k + 1) >= s4_minimum;
            end
        end
        slot_index = '0;
        slot_found = 1'b0;
        for (int k = 31; k >= 0; k--) begin
            if (slot_ok[k]) begin
                slot_index = k[4:0];
                slot_found = 1'b1;
            end
        end
    end

    assign booking = s4_valid && !odd && slot_found;
    assign stall_next = s4_valid && !odd && !slot_found;

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            stall <= 1'b0;
        end else if (!odd) begin
            stall <= stall_next;
        end
    end

    logic [6:0] slot_offset;
    logic       slot_is_forward;
    logic [4:0] slot_job;

    assign slot_offset = {1'b0, slot_index, 1'b1};
    assign slot_is_forward = slot_forward[slot_index];
    assign slot_job = now[5:1] + slot_index;
    assign book = booking;
    assign book_index = s4_flight;
    assign book_result_wait = slot_offset + 7'(ALU_LATENCY) - 7'd1;

    // Job table, one record per odd cycle of the horizon
    logic [31:0]       job_valid;
    logic [31:0]       job_read;
    logic [31:0]       job_forward;
    logic [31:0]       job_channel;
    logic [31:0][4:0]  job_flight;
    logic [31:0][7:0]  job_entry;
    logic [31:0][3:0]  job_opcode;
    logic [31:0]       job_half;
    logic [31:0][15:0] job_tag;

    // Dispatch two cycles ahead of the ALU slot
    logic [4:0] dispatch_job;
    logic       dispatch;

    assign dispatch_job = now[5:1] + 5'd1;
    assign dispatch = odd && job_valid[dispatch_job];

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            job_valid <= '0;
        end else begin
            for (int k = 0; k < 32; k++) begin
                if (booking && slot_job == k[4:0]) begin
                    job_valid[k] <= 1'b1;
                end else if (dispatch && dispatch_job == k[4:0]) begin
                    job_valid[k] <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clock) begin
        for (int k = 0; k < 32; k++) begin
            if (booking && slot_job == k[4:0]) begin
                job_read[k] <= !s4_chain;
                job_forward[k] <= slot_is_forward;
                job_channel[k] <= s4_channel;
                job_flight[k] <= s4_flight;
                job_entry[k] <= s4_entry;
                job_opcode[k] <= s4_opcode;
                job_half[k] <= s4_half;
                job_tag[k] <= s4_tag;
            end
        end
    end

    // Read command leaves RL + 1 cycles before its ALU slot
    logic [5:0] read_slot;
    logic [4:0] read_job;
    logic       read_due;
    logic [4:0] read_flight;

    assign read_slot = now + rl + 6'd2;
    assign read_job = read_slot[5:1];
    assign read_due = read_slot[0] && job_valid[read_job] && job_read[read_job];
    assign read_flight = job_flight[read_job];

    always_comb begin
        for (int p = 0; p < 2; p++) begin
            read_command[p] = read_due && job_channel[read_job] == p[0];
            read_bank[p] = entry_bank[read_flight];
            read_column[p] = entry_column[read_flight];
        end
    end

    // Dispatch pipeline to the ALU
    logic        d1_valid;
    logic        d1_read;
    logic        d1_forward;
    logic        d1_channel;
    logic [4:0]  d1_flight;
    logic [3:0]  d1_opcode;
    logic        d1_half;
    logic [15:0] d1_tag;
    logic        d2_valid;
    logic        d2_read;
    logic        d2_forward;
    logic        d2_channel;
    logic [4:0]  d2_flight;
    logic [3:0]  d2_opcode;
    logic        d2_half;
    logic [15:0] d2_tag;

    assign operand_read = dispatch;
    assign operand_address = job_entry[dispatch_job];
    // Chained reads of the merge slot, CHAIN_LEAD cycles ahead of the slot
    logic [5:0] chain_slot;
    logic [4:0] chain_job;
    logic       chain_loaded;

    assign chain_slot = now + 6'(CHAIN_LEAD);
    assign chain_job = chain_slot[5:1];
    assign chain_read = chain_slot[0] && job_valid[chain_job] && !job_read[chain_job] && !job_forward[chain_job];
    assign chain_read_channel = job_channel[chain_job];
    assign chain_read_address = {generation[job_flight[chain_job]], job_flight[chain_job]};

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            chain_loaded <= 1'b0;
        end else begin
            chain_loaded <= chain_read;
        end
    end

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            d1_valid <= 1'b0;
            d2_valid <= 1'b0;
        end else begin
            d1_valid <= dispatch;
            d2_valid <= d1_valid;
        end
    end

    always_ff @(posedge clock) begin
        if (dispatch) begin
            d1_read <= job_read[dispatch_job];
            d1_forward <= job_forward[dispatch_job];
            d1_channel <= job_channel[dispatch_job];
            d1_flight <= job_flight[dispatch_job];
            d1_opcode <= job_opcode[dispatch_job];
            d1_half <= job_half[dispatch_job];
            d1_tag <= job_tag[dispatch_job];
        end
        if (d1_valid) begin
            d2_read <= d1_read;
            d2_forward <= d1_forward;
            d2_channel <= d1_channel;
            d2_flight <= d1_flight;
            d2_opcode <= d1_opcode;
            d2_half <= d1_half;
            d2_tag <= d1_tag;
        end
    end

    assign operand_load = d1_valid;
    assign chain_load = chain_loaded;
    assign alu_valid = d2_valid;
    assign alu_opcode = d2_opcode;
    assign alu_half = d2_half;
    assign alu_forward = d2_forward;
    assign alu_use_read = d2_read;
    assign alu_read_channel = d2_channel;
    assign alu_side = {d2_tag, d2_channel, generation[d2_flight], d2_flight};

    // Bytes that the write burst must carry
    logic [31:0] half_mask;

    assign half_mask = d2_half ? 32'hffff_0000 : 32'h0000_ffff;
    assign merge_valid = d2_valid;
    assign merge_index = d2_flight;

    always_comb begin
        if (d2_opcode == 4'd9) begin
            merge_byte_enable = alu_byte_enable & half_mask;
        end else if (d2_opcode > 4'd9) begin
            merge_byte_enable = '0;
        end else begin
            merge_byte_enable = alu_byte_enable;
        end
    end

    // Read and write phases per pseudo-channel
    logic [1:0][1:0] phase;
    logic [1:0][4:0] written;
    logic [4:0]      group_size;
    logic [1:0]      pipeline_channel;
    logic [1:0]      force_write;

    assign group_size = (write_group == '0) ? 5'd1 : write_group;
    assign force_write = {2{drain_all}};

    always_comb begin
        pipeline_channel = pick_pending_channel;
        if (s2_valid) begin
            pipeline_channel[s2_sector[5]] = 1'b1;
        end
        if (s3_valid) begin
            pipeline_channel[s3_channel] = 1'b1;
        end
        if (s4_valid) begin
            pipeline_channel[s4_channel] = 1'b1;
        end
    end

    // Flush a channel's completed writes once they have waited WAIT_LIMIT
    // cycles without a break, or once a late refresh waits on one of them.
    // A flush ends the read phase whatever the other channel does, and its
    // write phase sends every completed write, because issue may have
    // stopped for old-value credits or run on chained hits alone.
    localparam logic [6:0] WAIT_LIMIT = 7'd64;

    logic [1:0][6:0] write_wait;
    logic [1:0]      refresh_write;
    logic [1:0]      refresh_first;
    logic [1:0]      flush;
    logic [1:0]      write_end;

    // Find completed writes to the bank being refreshed
    always_comb begin
        for (int p = 0; p < 2; p++) begin
            refresh_write[p] = 1'b0;
            for (int f = 0; f < 32; f++) begin
                if (write_ready[p][f] && entry_bank[f] == refresh_bank[p]) begin
                    refresh_write[p] = 1'b1;
                end
            end
        end
    end

    // Register the late refresh's priority, a cycle behind its writes
    always_ff @(posedge clock) begin
        if (!reset_n) begin
            refresh_first <= '0;
        end else begin
            for (int p = 0; p < 2; p++) begin
                refresh_first[p] <= refresh_late[p] && refresh_write[p];
            end
        end
    end

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            write_wait <= '0;
            flush <= '0;
        end else begin
            for (int p = 0; p < 2; p++) begin
                // Time completed writes without a break
                if (write_ready[p] == '0) begin
                    write_wait[p] <= '0;
                end else if (write_wait[p] != WAIT_LIMIT) begin
                    write_wait[p] <= write_wait[p] + 7'd1;
                end

                // Hold a flush until its write phase ends
                if (write_end[p]) begin
                    flush[p] <= 1'b0;
                end else if (write_wait[p] == WAIT_LIMIT || refresh_first[p]) begin
                    flush[p] <= 1'b1;
                end
            end
        end
    end

    // A group ends once the entries held at its start are written while the
    // other channel reads. With the other channel unable to read, a channel
    // writes all that is ready instead, to make its next read phase long.
    logic [1:0]      group_done;
    logic [1:0]      solo;
    logic [1:0][5:0] held_start;

    always_comb begin
        for (int p = 0; p < 2; p++) begin
            solo[p] = !force_write[p] && !pick_demand[1 - p];
            group_done[p] = !force_write[p] && !flush[p] && pick_demand[1 - p] && {1'b0, written[p]} >= held_start[p];
        end
    end

    // Write pick, lowest ready entry whose bank group is free, in the group
    // with the most completed writes where it has one. While a late refresh
    // waits on its bank, that bank's writes go first whenever their group is
    // free, and writes of other groups only fill the tCCD_L gaps.
    logic [63:0]      write_candidate;
    logic [1:0][31:0] due_candidate;
    logic [1:0][31:0] group_candidate;
    logic [1:0][31:0] preferred;
    logic [1:0][4:0]  write_pick;
    logic [1:0][31:0] write_onehot;
    logic [1:0][31:0] write_mask;
    logic [1:0]       write_generation;
    logic [1:0]      write_any;
    logic [1:0]      write_go;
    logic [1:0]      burst_free;
    logic [6:0]      burst_delay;

    assign burst_delay = (wl > 5'd3) ? {2'd0, wl} - 7'd3 : 7'd0;
    assign burst_free[0] = !merge_busy0[burst_delay + 7'd1];
    assign burst_free[1] = !merge_busy1[burst_delay + 7'd1];

    logic [63:0]      ready_flat;
    logic [31:0][1:0] entry_group;
    logic [1:0][1:0]  write_group_of;
    logic [1:0][1:0]  large_group;

    assign ready_flat = write_ready;

    for (genvar f = 0; f < 32; f++) begin : per_entry
        assign entry_group[f] = entry_bank[f][1:0];
    end

    // Find the bank group with the most completed writes. Writes of one
    // group need tCCD_L apart, so that group goes first wherever it can,
    // to keep it from being left alone at the end of the phase.
    // The counts are registered before the comparison, so the group lags
    // the completed writes by two cycles.
    logic [1:0][3:0][5:0] group_count;

    always_ff @(posedge clock) begin
        for (int p = 0; p < 2; p++) begin
            for (int g = 0; g < 4; g++) begin
                logic [5:0] count;
                count = '0;
                for (int f = 0; f < 32; f++) begin
                    count = count + {5'd0, write_ready[p][f] && entry_group[f] == g[1:0]};
                end
                group_count[p][g] <= count;
            end
        end
    end

    always_ff @(posedge clock) begin
        for (int p = 0; p < 2; p++) begin
            logic [1:0] largest;
            largest = 2'd0;
            for (int g = 1; g < 4; g++) begin
                if (group_count[p][g] > group_count[p][largest]) begin
                    largest = g[1:0];
                end
            end
            large_group[p] <= largest;
        end
    end

    always_comb begin
        for (int p = 0; p < 2; p++) begin
            for (int f = 0; f < 32; f++) begin
                write_candidate[32 * p + f] = ready_flat[32 * p + f] && group_block[{p[0], entry_group[f]}] <= 7'd1 && !(s3_valid && match_any && match_index == f[4:0]);
                if (refresh_first[p] && entry_bank[f] != refresh_bank[p] && entry_group[f] == refresh_bank[p][1:0]) begin
                    write_candidate[32 * p + f] = 1'b0;
                end
            end

            // Narrow the candidates to the late refresh's bank, else to the fullest group
            for (int f = 0; f < 32; f++) begin
                due_candidate[p][f] = write_candidate[32 * p + f] && refresh_first[p] && entry_bank[f] == refresh_bank[p];
                group_candidate[p][f] = write_candidate[32 * p + f] && entry_group[f] == large_group[p];
            end
            if (due_candidate[p] != '0) begin
                preferred[p] = due_candidate[p];
            end else if (group_candidate[p] != '0) begin
                preferred[p] = group_candidate[p];
            end else begin
                preferred[p] = write_candidate[32 * p +: 32];
            end

            // Take the lowest entry, or entry 0 when there is none. The entry
            // fields are selected by the one-hot pick rather than by its
            // index, which keeps the encoder off the burst mask's path.
            for (int f = 0; f < 32; f++) begin
                write_onehot[p][f] = preferred[p][f] && (preferred[p] & ((32'd1 << f) - 32'd1)) == '0;
            end
            write_onehot[p][0] = write_onehot[p][0] || preferred[p] == '0;

            // Select the picked entry's fields
            write_pick[p] = '0;
            write_bank[p] = '0;
            write_column[p] = '0;
            write_generation[p] = 1'b0;
            write_mask[p] = '0;
            for (int f = 0; f < 32; f++) begin
                write_pick[p] = write_pick[p] | (write_onehot[p][f] ? f[4:0] : 5'd0);
                write_bank[p] = write_bank[p] | (write_onehot[p][f] ? entry_bank[f] : 4'd0);
                write_column[p] = write_column[p] | (write_onehot[p][f] ? entry_column[f] : 5'd0);
                write_generation[p] = write_generation[p] | (write_onehot[p][f] && generation[f]);
                write_mask[p] = write_mask[p] | (write_onehot[p][f] ? entry_mask[f] : 32'd0);
            end
            write_group_of[p] = write_bank[p][1:0];

            write_any[p] = write_candidate[32 * p +: 32] != '0;
            write_go[p] = phase[p] == PHASE_WRITE && write_any[p] && write_block[p] <= 7'd1 && burst_free[p] && !group_done[p];
            write_schedule[p] = write_go[p];
            write_index[p] = write_pick[p];
            write_command[p] = write_go[p];
            write_end[p] = phase[p] == PHASE_WRITE && (group_done[p] || write_ready[p] == '0 && !write_go[p] && (!channel_busy[p] || solo[p]));
        end
    end

    // Reader token, one pseudo-channel reads while the other writes
    logic       reader;
    logic [4:0] read_count;
    logic       hand_over;

    // Hand over once the other channel's write-to-read turnaround has run
    // out, so that its first read fills the slot after the last one here.
    // A channel with the larger backlog reads on past WRITE_GROUP, up to
    // STRETCH_LIMIT reads, so that the queue is pulled back towards balance.
    localparam logic [4:0] STRETCH_LIMIT = 5'd23;

    logic read_done;

    assign read_done = read_count >= group_size && (!pick_backlog[reader] || read_count >= STRETCH_LIMIT);
    assign hand_over = phase[!reader] == PHASE_READ && read_block[!reader] <= 7'd4 && (pick_demand[!reader] || inflight_free < 6'd4) && (read_done || !pick_demand[reader] || inflight_free < 6'd4);

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            reader <= 1'b0;
            read_count <= '0;
        end else if (hand_over) begin
            reader <= !reader;
            read_count <= '0;
        end else if (pick_fire && pick_sector[5] == reader && read_count != 5'h1f) begin
            read_count <= read_count + 5'd1;
        end
    end

    // Count the entries that each channel holds
    logic [1:0][5:0] held;

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            held <= '0;
        end else begin
            for (int p = 0; p < 2; p++) begin
                held[p] <= held[p] + {5'd0, allocate && s3_channel == p[0]} - {5'd0, write_go[p]};
            end
        end
    end

    // Phase changes
    always_ff @(posedge clock) begin
        if (!reset_n) begin
            phase[0] <= PHASE_READ;
            phase[1] <= PHASE_READ;
            written[0] <= '0;
            written[1] <= '0;
            held_start[0] <= '0;
            held_start[1] <= '0;
        end else begin
            for (int p = 0; p < 2; p++) begin
                case (phase[p])
                    PHASE_READ: begin
                        if (channel_busy[p] && (reader != p[0] || !pick_demand[p] || force_write[p] || flush[p])) begin
                            phase[p] <= PHASE_DRAIN;
                        end
                    end
                    PHASE_DRAIN: begin
                        if (!pipeline_channel[p] && write_block[p] <= 7'd1) begin
                            phase[p] <= PHASE_WRITE;
                            written[p] <= '0;
                            held_start[p] <= held[p];
                        end
                    end
                    default: begin
                        if (write_go[p]) begin
                            written[p] <= written[p] + 5'd1;
                        end
                        if (write_end[p]) begin
                            phase[p] <= PHASE_READ;
                        end
                    end
                endcase
            end
        end
    end

    // The reader picks first, the other channel fills its gaps. A late
    // refresh stops new bookings, so that its flush waits only for the reads
    // booked before it.
    assign channel_allowed[0] = issue_enable && phase[0] == PHASE_READ && !refresh_late[0];
    assign channel_allowed[1] = issue_enable && phase[1] == PHASE_READ && !refresh_late[1];
    assign pick_channel = reader ? 2'b10 : 2'b01;
    // Keep bookings close to their slots. A pick that would only queue behind
    // booked jobs is skipped, which costs no slot and keeps read commands and
    // bus turnarounds close to the decision.
    logic [5:0] booked;
    logic [5:0] booked_count;
    logic [5:0] booked_limit;

    always_comb begin
        booked_count = '0;
        for (int k = 0; k < 32; k++) begin
            booked_count = booked_count + {5'd0, alu_busy[2 * k + 1] || alu_busy[2 * k]};
        end
    end

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            booked <= '0;
        end else begin
            booked <= booked_count;
        end
    end

    assign booked_limit = {1'b0, rl[5:1]} + 6'd6;

    // Count in-flight room at launch. The free count lags an allocation by
    // two cycles and a write by three, so the writes of the last two cycles
    // are added back, and the allocation of the last cycle and the pick in
    // stage B are taken off. This matters at a hand-over, where the new
    // reader fills the table while the old reader's writes free it.
    logic [1:0] freed_last;
    logic [1:0] freed_before;
    logic       allocated_last;
    logic       room;

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            freed_last <= '0;
            freed_before <= '0;
            allocated_last <= 1'b0;
        end else begin
            freed_last <= {1'b0, write_go[0]} + {1'b0, write_go[1]};
            freed_before <= freed_last;
            allocated_last <= allocate;
        end
    end

    assign room = {1'b0, inflight_free} + {5'd0, freed_last} + {5'd0, freed_before} > {6'd0, allocated_last} + {6'd0, s2_valid};
    assign pick_launch = !stall && room && old_value_space && booked <= booked_limit;

    // Bus turnaround and bank group spacing
    logic [6:0] read_gap;
    logic [6:0] write_gap;
    logic [6:0] group_gap;
    logic [6:0] write_turn;

    assign read_gap = slot_offset - {1'b0, rl} - 7'd2 + {3'd0, trtw};
    assign group_gap = slot_offset - {1'b0, rl} - 7'd2 + {3'd0, tccd_l};
    assign write_turn = {2'd0, wl} + {3'd0, twtr} + 7'd1;
    assign write_gap = {3'd0, tccd_l};

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            for (int p = 0; p < 2; p++) begin
                read_block[p] <= '0;
                write_block[p] <= '0;
                for (int g = 0; g < 4; g++) begin
                    group_block[4 * p + g] <= '0;
                end
            end
        end else begin
            for (int p = 0; p < 2; p++) begin
                if (write_go[p]) begin
                    read_block[p] <= write_turn;
                end else if (read_block[p] != '0) begin
                    read_block[p] <= read_block[p] - 7'd1;
                end

                if (booking && !s4_chain && s4_channel == p[0] && read_gap > write_block[p]) begin
                    write_block[p] <= read_gap;
                end else if (write_block[p] != '0) begin
                    write_block[p] <= write_block[p] - 7'd1;
                end

                for (int g = 0; g < 4; g++) begin
                    if (booking && !s4_chain && s4_channel == p[0] && s4_group == g[1:0] && group_gap > group_block[4 * p + g]) begin
                        group_block[4 * p + g] <= group_gap;
                    end else if (write_go[p] && write_group_of[p] == g[1:0]) begin
                        group_block[4 * p + g] <= write_gap;
                    end else if (group_block[4 * p + g] != '0) begin
                        group_block[4 * p + g] <= group_block[4 * p + g] - 7'd1;
                    end
                end
            end
        end
    end

    // Slot and merge port reservations
    logic [HORIZON-1:0]    alu_mark;
    logic [MERGE_SPAN-1:0] merge_mark0;
    logic [MERGE_SPAN-1:0] merge_mark1;
    logic [MERGE_SPAN-1:0] booking_mark;

    always_comb begin
        alu_mark = '0;
        booking_mark = '0;
        if (booking) begin
            alu_mark[slot_offset[5:0]] = 1'b1;
            booking_mark[slot_offset + 7'(ALU_LATENCY)] = 1'b1;
            if (s4_chain && !slot_is_forward) begin
                booking_mark[slot_offset - 7'(CHAIN_LEAD)] = 1'b1;
            end
        end
        merge_mark0 = s4_channel ? '0 : booking_mark;
        merge_mark1 = s4_channel ? booking_mark : '0;
        if (write_go[0]) begin
            merge_mark0[burst_delay + 7'd1] = 1'b1;
        end
        if (write_go[1]) begin
            merge_mark1[burst_delay + 7'd1] = 1'b1;
        end
    end

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            alu_busy <= '0;
            merge_busy0 <= '0;
            merge_busy1 <= '0;
        end else begin
            alu_busy <= (alu_busy | alu_mark) >> 1;
            merge_busy0 <= (merge_busy0 | merge_mark0) >> 1;
            merge_busy1 <= (merge_busy1 | merge_mark1) >> 1;
        end
    end

    // Write data reads wait WL - 2 cycles after the decision. A write whose
    // command has left still gets its burst across a core reset.
    logic [2*BURST_DEPTH-1:0]       burst_valid;
    logic [2*BURST_DEPTH-1:0][5:0]  burst_slot;
    logic [2*BURST_DEPTH-1:0][31:0] burst_bytes;

    always_ff @(posedge clock) begin
        if (!power_on_reset_n) begin
            burst_valid <= '0;
        end else begin
            for (int p = 0; p < 2; p++) begin
                for (int q = 0; q < BURST_DEPTH; q++) begin
                    if (write_go[p] && reset_n && burst_delay == 7'(q)) begin
                        burst_valid[BURST_DEPTH * p + q] <= 1'b1;
                    end else if (q == BURST_DEPTH - 1) begin
                        burst_valid[BURST_DEPTH * p + q] <= 1'b0;
                    end else begin
                        burst_valid[BURST_DEPTH * p + q] <= burst_valid[BURST_DEPTH * p + q + 1];
                    end
                end
            end
        end
    end

    always_ff @(posedge clock) begin
        for (int p = 0; p < 2; p++) begin
            for (int q = 0; q < BURST_DEPTH; q++) begin
                if (write_go[p] && reset_n && burst_delay == 7'(q)) begin
                    burst_slot[BURST_DEPTH * p + q] <= {write_generation[p], write_pick[p]};
                    burst_bytes[BURST_DEPTH * p + q] <= write_mask[p];
                end else if (q != BURST_DEPTH - 1) begin
                    burst_slot[BURST_DEPTH * p + q] <= burst_slot[BURST_DEPTH * p + q + 1];
                    burst_bytes[BURST_DEPTH * p + q] <= burst_bytes[BURST_DEPTH * p + q + 1];
                end
            end
        end
    end

    always_comb begin
        for (int p = 0; p < 2; p++) begin
            burst_read[p] = burst_valid[BURST_DEPTH * p];
            burst_address[p] = burst_slot[BURST_DEPTH * p];
            burst_mask[p] = burst_bytes[BURST_DEPTH * p];
        end
    end

    assign idle = !s2_valid && !s3_valid && !s4_valid && job_valid == '0 && !d1_valid && !d2_valid && burst_valid == '0 && pick_pending_channel == '0;

endmodule
