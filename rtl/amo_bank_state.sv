// Bank timers and row state

module amo_bank_state (
    input  logic       clock,
    input  logic       reset_n,
    input  logic [5:0] trcd,
    input  logic [5:0] trp,
    input  logic [5:0] tras,
    input  logic [5:0] trc,
    input  logic [5:0] twr,
    input  logic [7:0] trfcpb,
    input  logic [4:0] wl,
    input  logic [9:0] age_limit,
    input  logic       issue_enable,

    // Row commands
    input  logic [1:0]       activate,
    input  logic [1:0][3:0]  activate_bank,
    input  logic [1:0][14:0] activate_row,
    input  logic [1:0]       precharge,
    input  logic [1:0][3:0]  precharge_bank,
    input  logic [1:0]       precharge_all,

    // Per-bank refresh
    input  logic [31:0]      refresh_hold,
    input  logic [1:0]       refresh,
    input  logic [1:0][3:0]  refresh_bank,
    input  logic [1:0][3:0]  refresh_next,

    // Column traffic
    input  logic [1:0]      write_depart,
    input  logic [1:0][3:0] write_bank,
    input  logic            pin_take,
    input  logic [4:0]      pin_take_bank,
    input  logic            pin_drop,
    input  logic [4:0]      pin_drop_bank,

    // Batch summaries
    input  logic [31:0] bank_waiting,
    input  logic [31:0] bank_has_hit,

    // Intake query
    input  logic [4:0]  query_bank,
    output logic        query_open,
    output logic [14:0] query_row,

    output logic [31:0] bank_hit_ready,
    output logic [31:0] bank_row_ready,
    output logic [31:0] activate_ready,
    output logic [31:0] close_ready,
    output logic [31:0] bank_open,
    output logic [31:0] bank_idle,
    output logic [31:0] bank_closable,
    output logic [1:0]  channel_quiet
);

    localparam int BANKS = 32;

    // Column pick leads the read command by at least this many cycles
    localparam logic [5:0] COLUMN_LEAD = 6'd4;

    logic [BANKS-1:0]       open;
    logic [BANKS-1:0][14:0] row;
    logic [BANKS-1:0][7:0]  activate_wait;
    logic [BANKS-1:0][5:0]  column_wait;
    logic [BANKS-1:0][6:0]  precharge_wait;
    logic [BANKS-1:0][5:0]  pins;
    logic [BANKS-1:0][9:0]  age;
    logic [BANKS-1:0]       served;
    logic [BANKS-1:0]       expired;

    logic [6:0] write_recovery;

    assign write_recovery = {2'd0, wl} + {1'd0, twr} + 7'd2;

    // Per-bank events
    logic [BANKS-1:0] bank_activate;
    logic [BANKS-1:0] bank_precharge;
    logic [BANKS-1:0] bank_write;
    logic [BANKS-1:0] bank_refresh;

    always_comb begin
        for (int b = 0; b < BANKS; b++) begin
            bank_activate[b] = activate[b / 16] && activate_bank[b / 16] == b[3:0];
            bank_precharge[b] = (precharge[b / 16] && precharge_bank[b / 16] == b[3:0]) || precharge_all[b / 16];
            bank_write[b] = write_depart[b / 16] && write_bank[b / 16] == b[3:0];
            bank_refresh[b] = refresh[b / 16] && refresh_bank[b / 16] == b[3:0];
        end
    end

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            open <= '0;
            served <= '0;
            for (int b = 0; b < BANKS; b++) begin
                activate_wait[b] <= '0;
                column_wait[b] <= '0;
                precharge_wait[b] <= '0;
                pins[b] <= '0;
                age[b] <= '0;
            end
        end else begin
            for (int b = 0; b < BANKS; b++) begin
                // Open and close
                if (bank_activate[b]) begin
                    open[b] <= 1'b1;
                    row[b] <= activate_row[b / 16];
                end else if (bank_precharge[b]) begin
                    open[b] <= 1'b0;
                end

                // Activate spacing, and the refresh time of a refreshed bank
                if (bank_activate[b]) begin
                    activate_wait[b] <= {2'b0, trc} - 8'd1;
                end else if (bank_refresh[b]) begin
                    activate_wait[b] <= trfcpb - 8'd1;
                end else if (bank_precharge[b] && activate_wait[b] < {2'b0, trp}) begin
                    activate_wait[b] <= {2'b0, trp} - 8'd1;
                end else if (activate_wait[b] != '0) begin
                    activate_wait[b] <= activate_wait[b] - 8'd1;
                end

                // Row to column delay
                if (bank_activate[b]) begin
                    column_wait[b] <= trcd - 6'd1;
                end else if (column_wait[b] != '0) begin
                    column_wait[b] <= column_wait[b] - 6'd1;
                end

                // Row active time and write recovery, whichever ends later
                if (bank_activate[b]) begin
                    precharge_wait[b] <= {1'b0, tras} - 7'd1;
                end else if (bank_write[b] && precharge_wait[b] < write_recovery) begin
                    precharge_wait[b] <= write_recovery - 7'd1;
                end else if (precharge_wait[b] != '0) begin
                    precharge_wait[b] <= precharge_wait[b] - 7'd1;
                end

                // Read-modify-writes that hold the row open
                pins[b] <= pins[b] + {5'd0, pin_take && pin_take_bank == b[4:0]} - {5'd0, pin_drop && pin_drop_bank == b[4:0]} - {5'd0, bank_write[b]};

                // First hit of the row
                if (bank_activate[b]) begin
                    served[b] <= 1'b0;
                end else if (pin_take && pin_take_bank == b[4:0]) begin
                    served[b] <= 1'b1;
                end

                // Age of a row serving hits while another row waits. Count
                // from the first hit, because the pick takes one only about
                // tRCD after the ACT and a short limit would otherwise close
                // every row before it serves any.
                if (bank_activate[b]) begin
                    age[b] <= '0;
                end else if (issue_enable && open[b] && served[b] && bank_has_hit[b] && bank_waiting[b] && age[b] != 10'h3ff) begin
                    age[b] <= age[b] + 10'd1;
                end
            end
        end
    end

    // Registered for the arbiters, which check each batch's own open flag
    // and recheck the bank before a row command. A row closes on the age
    // limit only as the column pick sees it expire, so the pick never takes
    // a hit on a row that closes in the same cycle.
    logic [BANKS-1:0] expired_seen;

    // The next bank to be asked for refresh takes a hit only while it has
    // fewer than REFRESH_PINS sectors in flight. That bounds the writes that
    // its refresh may have to wait for, one per tCCD_L in one bank group.
    localparam logic [5:0] REFRESH_PINS = 6'd4;

    logic [BANKS-1:0] refresh_crowded;

    always_comb begin
        for (int b = 0; b < BANKS; b++) begin
            refresh_crowded[b] = refresh_next[b / 16] == b[3:0] && pins[b] >= REFRESH_PINS;
        end
    end

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            bank_hit_ready <= '0;
            bank_row_ready <= '0;
            expired_seen <= '0;
        end else begin
            for (int b = 0; b < BANKS; b++) begin
                bank_hit_ready[b] <= open[b] && column_wait[b] <= COLUMN_LEAD && !expired[b] && !bank_activate[b] && !bank_precharge[b] && !refresh_hold[b] && !refresh_crowded[b];
                bank_row_ready[b] <= activate_ready[b] || close_ready[b];
                expired_seen[b] <= expired[b];
            end
        end
    end

    always_comb begin
        for (int b = 0; b < BANKS; b++) begin
            expired[b] = bank_waiting[b] && served[b] && age[b] >= age_limit;
            bank_idle[b] = !open[b] && activate_wait[b] == '0;
            bank_closable[b] = open[b] && pins[b] == '0 && precharge_wait[b] == '0;
            activate_ready[b] = bank_idle[b] && !refresh_hold[b];
            close_ready[b] = bank_closable[b] && (!bank_has_hit[b] || expired_seen[b]);
        end
    end

    // Quiet pseudo-channel, ready for PREA
    always_comb begin
        channel_quiet = 2'b11;
        for (int b = 0; b < BANKS; b++) begin
            if (pins[b] != '0 || precharge_wait[b] != '0 || activate_wait[b] != '0) begin
                channel_quiet[b / 16] = 1'b0;
            end
        end
    end

    assign bank_open = open;
    assign query_open = open[query_bank];
    assign query_row = row[query_bank];

endmodule
