// Row batch table

module amo_batch_table (
    input  logic clock,
    input  logic reset_n,
    input  logic odd,

    // Intake lookup, odd cycles
    input  logic [19:0] lookup_key,
    input  logic [19:0] lookup_following_key,
    input  logic        lookup_head_load,
    output logic        lookup_hit,
    output logic [5:0]  lookup_index,
    output logic [5:0]  free_index,
    output logic        space,

    // Intake insert, even cycles
    input  logic        insert_valid,
    input  logic        insert_hit,
    input  logic [5:0]  insert_index,
    input  logic [5:0]  insert_free,
    input  logic [19:0] insert_key,
    input  logic [7:0]  insert_entry,
    input  logic [4:0]  insert_column,
    input  logic        insert_row_open,
    output logic        link_write,
    output logic [7:0]  link_address,
    output logic [12:0] link_data,

    // Column pick
    input  logic        pick_launch,
    input  logic        pick_hold,
    input  logic [31:0] bank_hit_ready,
    input  logic [1:0]  channel_allowed,
    input  logic [1:0]  pick_channel,
    output logic        pick_fire,
    output logic [7:0]  pick_entry,
    output logic [24:0] pick_sector,
    output logic        link_read,
    output logic [7:0]  link_read_address,
    input  logic [12:0] link_read_data,
    output logic [1:0]  pick_demand,
    output logic [1:0]  pick_backlog,
    output logic [1:0]  pick_pending_channel,
    output logic [31:0] pick_pending_bank,

    // Row arbiter request per pseudo-channel
    input  logic [31:0]      bank_row_ready,
    output logic [1:0]       row_request,
    output logic [1:0][3:0]  row_bank,
    output logic [1:0][14:0] row_row,
    output logic [1:0][5:0]  row_batch,

    // Row commands
    input  logic [1:0]      activate,
    input  logic [1:0][5:0] activate_batch,
    input  logic [1:0][3:0] activate_bank,
    input  logic [1:0]      precharge,
    input  logic [1:0][3:0] precharge_bank,
    input  logic [1:0]      precharge_all,

    // Bank summaries
    output logic [31:0] bank_waiting,
    output logic [31:0] bank_has_hit
);

    localparam int BATCHES = 64;

    logic [BATCHES-1:0]       valid;
    logic [BATCHES-1:0]       open;
    logic [BATCHES-1:0]       next_valid;
    logic [BATCHES-1:0][19:0] key;
    logic [BATCHES-1:0][7:0]  head;
    logic [BATCHES-1:0][4:0]  head_column;
    logic [BATCHES-1:0][7:0]  next;
    logic [BATCHES-1:0][4:0]  next_column;
    logic [BATCHES-1:0][7:0]  tail;
    logic [BATCHES-1:0]       pick_onehot;

    // Age order, older_upper[i][j] for i < j is set when batch i is older
    logic [BATCHES-2:0][BATCHES-1:0] older_upper;
    logic [BATCHES-1:0][BATCHES-1:0] older;

    for (genvar i = 0; i < BATCHES; i++) begin : age_row
        for (genvar j = 0; j < BATCHES; j++) begin : age_column
            if (i == j) begin : self
                assign older[i][j] = 1'b1;
            end else if (i < j) begin : upper
                assign older[i][j] = older_upper[i][j];
            end else begin : lower
                assign older[i][j] = !older_upper[j][i];
            end
        end
    end

    // Bank of each batch and the bank state that concerns it
    logic [BATCHES-1:0][4:0] batch_bank;
    logic [BATCHES-1:0]      batch_channel;
    logic [BATCHES-1:0]      batch_hit_ready;
    logic [BATCHES-1:0]      batch_row_ready;
    logic [BATCHES-1:0]      batch_closing;

    for (genvar i = 0; i < BATCHES; i++) begin : per_batch
        assign batch_bank[i] = key[i][19:15];
        assign batch_channel[i] = key[i][19];
        assign batch_hit_ready[i] = bank_hit_ready[batch_bank[i]];
        assign batch_row_ready[i] = bank_row_ready[batch_bank[i]];
        assign batch_closing[i] = batch_channel[i] ? precharge_all[1] || (precharge[1] && precharge_bank[1] == batch_bank[i][3:0]) : precharge_all[0] || (precharge[0] && precharge_bank[0] == batch_bank[i][3:0]);
    end

    // Insert decode
    logic               insert_append;
    logic               insert_open;
    logic               insert_direct;
    logic [BATCHES-1:0] insert_free_onehot;
    logic [BATCHES-1:0] insert_index_onehot;

    // Compare the keys a cycle ahead of the lookup, with the word that the
    // request FIFO's output register takes at the next edge. Each batch keeps
    // its result while the head stays, and a batch opened in this cycle is
    // compared through the key that it takes.
    logic [BATCHES-1:0] head_equal;
    logic               insert_head_equal;
    logic               insert_following_equal;

    assign insert_head_equal = insert_key == lookup_key;
    assign insert_following_equal = insert_key == lookup_following_key;

    always_ff @(posedge clock) begin
        for (int i = 0; i < BATCHES; i++) begin
            if (insert_free_onehot[i]) begin
                head_equal[i] <= lookup_head_load ? insert_following_equal : insert_head_equal;
            end else if (lookup_head_load) begin
                head_equal[i] <= key[i] == lookup_following_key;
            end
        end
    end

    // Intake lookup
    logic [BATCHES-1:0] key_match;
    logic [5:0]         match_index;
    logic               match_any;
    logic [5:0]         lowest_free;

    always_comb begin
        match_index = '0;
        lowest_free = '0;
        for (int i = 0; i < BATCHES; i++) begin
            key_match[i] = valid[i] && head_equal[i];
        end
        for (int i = 0; i < BATCHES; i++) begin
            match_index = match_index | (key_match[i] ? i[5:0] : 6'd0);
        end
        for (int i = BATCHES - 1; i >= 0; i--) begin
            if (!valid[i]) begin
                lowest_free = i[5:0];
            end
        end
    end

    assign match_any = |key_match;

    // A hit on a batch that the pick empties in the same cycle counts as a
    // miss, so intake pops it only when a free batch is left
    logic match_emptied;

    assign match_emptied = pick_fire && |(key_match & pick_onehot & ~next_valid);

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            lookup_hit <= 1'b0;
            lookup_index <= '0;
            free_index <= '0;
            space <= 1'b0;
        end else if (odd) begin
            lookup_hit <= match_any && !match_emptied;
            lookup_index <= match_index;
            free_index <= lowest_free;
            space <= !(&valid);
        end
    end

    // Append when the matched batch survived the issue in between
    always_comb begin
        for (int i = 0; i < BATCHES; i++) begin
            insert_index_onehot[i] = insert_index == i[5:0];
        end
    end

    assign insert_append = insert_valid && insert_hit && |(valid & insert_index_onehot);
    assign insert_open = insert_valid && !insert_append;
    assign insert_direct = insert_append && !(|(next_valid & insert_index_onehot));

    always_comb begin
        for (int i = 0; i < BATCHES; i++) begin
            insert_free_onehot[i] = insert_open && insert_free == i[5:0];
        end
    end

    always_comb begin
        link_address = '0;
        for (int i = 0; i < BATCHES; i++) begin
            link_address = link_address | (insert_index_onehot[i] ? tail[i] : 8'd0);
        end
    end

    assign link_write = insert_append && !insert_direct;
    assign link_data = {insert_column, insert_entry};

    // Age arbiter, shared: column pick in even cycles, row arbiters in odd
    // ones. A batch competes only within its own pseudo-channel.
    // channel_allowed arrives late from the rate controller, so it masks the
    // winner after the age order rather than the offers. The age order never
    // crosses a pseudo-channel, so the winner is the same.
    logic [BATCHES-1:0] hit_candidate;
    logic [BATCHES-1:0] hit_offer;
    logic [BATCHES-1:0] row_candidate;
    logic [BATCHES-1:0] contender;
    logic [BATCHES-1:0] winner;
    logic [BATCHES-1:0] winner_allowed;
    logic               pick_pending;
    logic [1:0]         offer_any;
    logic [1:0]         demand_any;
    logic [1:0][4:0]    winner_bank;
    logic [4:0]         pick_bank;

    always_comb begin
        for (int i = 0; i < BATCHES; i++) begin
            hit_candidate[i] = valid[i] && open[i] && batch_hit_ready[i];
            hit_offer[i] = hit_candidate[i] && pick_channel[batch_channel[i]];
            row_candidate[i] = valid[i] && !open[i] && batch_row_ready[i];
        end
        contender = odd ? row_candidate : hit_offer;
        for (int i = 0; i < BATCHES; i++) begin
            winner[i] = contender[i] && &(~contender | older[i] | (batch_channel ^ {BATCHES{batch_channel[i]}}));
            winner_allowed[i] = winner[i] && channel_allowed[batch_channel[i]];
        end
    end

    // Mask offers and demand per pseudo-channel
    always_comb begin
        offer_any[0] = |(hit_offer & ~batch_channel);
        offer_any[1] = |(hit_offer & batch_channel);
        demand_any[0] = |(hit_candidate & ~batch_channel);
        demand_any[1] = |(hit_candidate & batch_channel);
    end

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            pick_pending <= 1'b0;
            pick_onehot <= '0;
            pick_demand <= '0;
        end else begin
            if (!odd && !pick_pending && pick_launch) begin
                pick_pending <= |(offer_any & channel_allowed);
                pick_onehot <= winner_allowed;
            end else if (pick_fire) begin
                pick_pending <= 1'b0;
            end
            pick_demand <= demand_any & channel_allowed;
        end
    end

    // Select the winner's bank per pseudo-channel
    always_comb begin
        winner_bank = '0;
        for (int i = 0; i < BATCHES; i++) begin
            winner_bank[0] = winner_bank[0] | ((winner[i] && !batch_channel[i]) ? batch_bank[i] : 5'd0);
            winner_bank[1] = winner_bank[1] | ((winner[i] && batch_channel[i]) ? batch_bank[i] : 5'd0);
        end
    end

    always_ff @(posedge clock) begin
        if (!odd && !pick_pending && pick_launch) begin
            pick_bank <= (channel_allowed[0] ? winner_bank[0] : 5'd0) | (channel_allowed[1] ? winner_bank[1] : 5'd0);
        end
    end

    always_comb begin
        pick_pending_bank = '0;
        pick_pending_bank[pick_bank] = pick_pending;
        pick_pending_channel[0] = pick_pending && !pick_bank[4];
        pick_pending_channel[1] = pick_pending && pick_bank[4];
    end

    // Column pick, stage B in odd cycles
    logic [19:0] picked_key;
    logic [4:0]  picked_column;
    logic [7:0]  picked_next;
    logic [7:0]  picked_tail;
    logic        picked_next_valid;

    always_comb begin
        pick_entry = '0;
        picked_key = '0;
        picked_column = '0;
        picked_next = '0;
        picked_tail = '0;
        for (int i = 0; i < BATCHES; i++) begin
            pick_entry = pick_entry | (pick_onehot[i] ? head[i] : 8'd0);
            picked_key = picked_key | (pick_onehot[i] ? key[i] : 20'd0);
            picked_column = picked_column | (pick_onehot[i] ? head_column[i] : 5'd0);
            picked_next = picked_next | (pick_onehot[i] ? next[i] : 8'd0);
            picked_tail = picked_tail | (pick_onehot[i] ? tail[i] : 8'd0);
        end
        picked_next_valid = |(pick_onehot & next_valid);
    end

    assign pick_fire = odd && pick_pending && !pick_hold;
    assign pick_sector = {picked_key[14:0], picked_key[18:15], picked_key[19], picked_column};
    assign link_read = pick_fire && picked_next_valid && picked_next != picked_tail;
    assign link_read_address = picked_next;

    // Count waiting atomics per pseudo-channel
    localparam logic [8:0] BACKLOG_MARGIN = 9'd16;

    logic [1:0][8:0] waiting;
    logic [1:0]      inserted;
    logic [1:0]      picked;

    // Count a cycle behind the insert and the pick, off their critical paths
    always_ff @(posedge clock) begin
        if (!reset_n) begin
            inserted <= '0;
            picked <= '0;
            waiting <= '0;
            pick_backlog <= '0;
        end else begin
            for (int p = 0; p < 2; p++) begin
                inserted[p] <= insert_valid && insert_key[19] == p[0];
                picked[p] <= pick_fire && picked_key[19] == p[0];
                waiting[p] <= waiting[p] + 9'(inserted[p]) - 9'(picked[p]);
            end
            pick_backlog[0] <= waiting[0] > waiting[1] + BACKLOG_MARGIN;
            pick_backlog[1] <= waiting[1] > waiting[0] + BACKLOG_MARGIN;
        end
    end

    // Link data returns one cycle after the read
    logic [BATCHES-1:0] link_target;

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            link_target <= '0;
        end else begin
            link_target <= link_read ? pick_onehot : '0;
        end
    end

    // Row arbiter result, used by the row commands of the next even cycle
    logic [BATCHES-1:0] row_winner;

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            row_winner <= '0;
        end else if (odd) begin
            row_winner <= winner;
        end
    end

    always_comb begin
        for (int p = 0; p < 2; p++) begin
            logic [19:0] selected_key;
            selected_key = '0;
            row_batch[p] = '0;
            for (int i = 0; i < BATCHES; i++) begin
                selected_key = selected_key | ((row_winner[i] && batch_channel[i] == p[0]) ? key[i] : 20'd0);
                row_batch[p] = row_batch[p] | ((row_winner[i] && batch_channel[i] == p[0]) ? i[5:0] : 6'd0);
            end
            row_request[p] = !odd && |(row_winner & (p == 0 ? ~batch_channel : batch_channel));
            row_bank[p] = selected_key[18:15];
            row_row[p] = selected_key[14:0];
        end
    end

    // Banks closed by PRE or PREA this cycle
    logic [31:0] bank_closing;

    always_comb begin
        for (int b = 0; b < 32; b++) begin
            bank_closing[b] = precharge_all[b / 16] || (precharge[b / 16] && precharge_bank[b / 16] == b[3:0]);
        end
    end

    // Open batch with hits and count of waiting batches, per bank
    logic [31:0]      bank_open_batch;
    logic [31:0][6:0] waiting_count;
    logic [4:0]       insert_bank;

    assign insert_bank = insert_key[19:15];

    // A batch opened on a row that closes in the same cycle waits
    logic insert_opens_row;

    assign insert_opens_row = insert_row_open && !bank_closing[insert_bank];

    // Intake, row commands and the pick all meet in even cycles, so the
    // count adds up every change of the cycle
    logic [31:0] batch_emptied;

    always_comb begin
        for (int b = 0; b < 32; b++) begin
            batch_emptied[b] = pick_fire && pick_bank == b[4:0] && !picked_next_valid;
        end
    end

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            bank_open_batch <= '0;
            for (int b = 0; b < 32; b++) begin
                waiting_count[b] <= '0;
            end
        end else begin
            for (int b = 0; b < 32; b++) begin
                logic opened_waiting;
                logic activated;
                logic closed_with_hits;

                opened_waiting = insert_open && insert_bank == b[4:0] && !insert_opens_row;
                activated = activate[b / 16] && activate_bank[b / 16] == b[3:0];
                closed_with_hits = bank_closing[b] && bank_open_batch[b] && !batch_emptied[b];
                waiting_count[b] <= waiting_count[b] + {6'd0, opened_waiting} + {6'd0, closed_with_hits} - {6'd0, activated};

                if (bank_closing[b] || batch_emptied[b]) begin
                    bank_open_batch[b] <= 1'b0;
                end else if (activated || (insert_open && insert_bank == b[4:0] && insert_opens_row)) begin
                    bank_open_batch[b] <= 1'b1;
                end
            end
        end
    end

    assign bank_has_hit = bank_open_batch;

    always_comb begin
        for (int b = 0; b < 32; b++) begin
            bank_waiting[b] = waiting_count[b] != '0;
        end
    end

    logic [BATCHES-1:0] batch_opening;

    always_comb begin
        for (int i = 0; i < BATCHES; i++) begin
            batch_opening[i] = (activate[0] && activate_batch[0] == i[5:0]) || (activate[1] && activate_batch[1] == i[5:0]);
        end
    end

    // Batch state
    always_ff @(posedge clock) begin
        if (!reset_n) begin
            valid <= '0;
            open <= '0;
            next_valid <= '0;
        end else begin
            for (int i = 0; i < BATCHES; i++) begin
                // Open a batch, or append to one
                if (insert_free_onehot[i]) begin
                    valid[i] <= 1'b1;
                    open[i] <= insert_opens_row;
                    next_valid[i] <= 1'b0;
                end else if (insert_direct && insert_index_onehot[i]) begin
                    next_valid[i] <= 1'b1;
                end

                // Take the head at stage B
                if (pick_fire && pick_onehot[i]) begin
                    valid[i] <= next_valid[i];
                    next_valid[i] <= next_valid[i] && next[i] != tail[i];
                end

                // Row commands
                if (batch_opening[i]) begin
                    open[i] <= 1'b1;
                end
                if (batch_closing[i] && !insert_free_onehot[i]) begin
                    open[i] <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clock) begin
        for (int i = 0; i < BATCHES; i++) begin
            if (insert_free_onehot[i]) begin
                key[i] <= insert_key;
                head[i] <= insert_entry;
                head_column[i] <= insert_column;
                tail[i] <= insert_entry;
            end else if (insert_append && insert_index_onehot[i]) begin
                tail[i] <= insert_entry;
                if (insert_direct) begin
                    next[i] <= insert_entry;
                    next_column[i] <= insert_column;
                end
            end

            if (pick_fire && pick_onehot[i]) begin
                head[i] <= next[i];
                head_column[i] <= next_column[i];
            end

            if (link_target[i]) begin
                next[i] <= link_read_data[7:0];
                next_column[i] <= link_read_data[12:8];
            end
        end
    end

    // Age order, a new batch is the youngest
    // A batch whose row closes with hits left, on the age limit, queues
    // again behind every other batch, so that the waiting row opens next
    logic [BATCHES-1:0] youngest;

    always_comb begin
        for (int i = 0; i < BATCHES; i++) begin
            youngest[i] = insert_free_onehot[i] || (valid[i] && open[i] && !precharge_all[batch_channel[i]] && batch_closing[i]);
        end
    end

    // Only bits above the diagonal are used
    always_ff @(posedge clock) begin
        for (int i = 0; i < BATCHES - 1; i++) begin
            older_upper[i] <= (older_upper[i] & ~{BATCHES{youngest[i]}}) | youngest;
        end
    end

endmodule
