// DRAM command bus of one pseudo-channel

module amo_dram_command (
    input  logic        clock,
    input  logic        reset_n,
    input  logic        odd,
    input  logic [3:0]  trrd,
    input  logic [5:0]  tfaw,
    input  logic [8:0]  trfc,
    input  logic [3:0]  trrefd,
    input  logic        refresh_enable,
    input  logic        refresh_send,
    input  logic        row_enable,
    input  logic [11:0] refresh_interval,
    input  logic [11:0] refresh_start,
    input  logic [11:0] late_lead,

    // Row arbiter request
    input  logic        row_request,
    input  logic [3:0]  row_bank,
    input  logic [14:0] row_row,
    input  logic [5:0]  row_batch,
    input  logic [15:0] activate_ready,
    input  logic [15:0] close_ready,

    // Bank state for refresh
    input  logic [15:0] bank_open,
    input  logic [15:0] bank_idle,
    input  logic [15:0] bank_closable,

    // Column commands
    input  logic       read_command,
    input  logic [3:0] read_bank,
    input  logic [4:0] read_column,
    input  logic       write_command,
    input  logic [3:0] write_bank,
    input  logic [4:0] write_column,

    // Sequencer commands
    input  logic        precharge_all_request,
    input  logic        self_refresh_request,
    input  logic        refresh_request,
    input  logic        mode_request,
    input  logic [11:0] mode_value,

    output logic        refresh_pending,
    output logic        refresh_late,
    output logic [15:0] refresh_hold,
    output logic        refresh,
    output logic [3:0]  refresh_bank,
    output logic [3:0]  close_bank,
    output logic [3:0]  refresh_next,
    output logic        activate,
    output logic [3:0]  activate_bank,
    output logic [14:0] activate_row,
    output logic [5:0]  activate_batch,
    output logic        precharge,
    output logic [3:0]  precharge_bank,
    output logic        precharge_all,
    output logic        write_depart,
    output logic [3:0]  write_depart_bank,

    output logic [39:0] dfi_row,
    output logic [31:0] dfi_col
);

    localparam logic [2:0] ROW_ACT = 3'd1;
    localparam logic [2:0] ROW_PRE = 3'd2;
    localparam logic [2:0] ROW_PREA = 3'd3;
    localparam logic [2:0] ROW_REFAB = 3'd4;
    localparam logic [2:0] ROW_SRE = 3'd5;
    localparam logic [2:0] ROW_REFPB = 3'd6;
    localparam logic [2:0] COLUMN_RD = 3'd1;
    localparam logic [2:0] COLUMN_WR = 3'd2;
    localparam logic [2:0] COLUMN_MRS = 3'd3;
    localparam logic [3:0] MODE_REGISTER = 4'd2;

    // Activate spacing, tRRD and four-activate window
    logic [3:0]      rrd_wait;
    logic [3:0][5:0] faw_wait;
    logic            faw_ok;
    logic [1:0]      faw_free;
    logic [8:0]      block_wait;

    always_comb begin
        faw_ok = 1'b0;
        faw_free = '0;
        for (int w = 3; w >= 0; w--) begin
            if (faw_wait[w] == '0) begin
                faw_ok = 1'b1;
                faw_free = w[1:0];
            end
        end
    end

    // Per-bank refresh in bank order. The timer asks for a refresh every
    // interval, and each owed bank is held and closed ahead of its REFPB, so
    // that the tRP of queued refreshes overlap.
    typedef enum logic [1:0] {
        REFRESH_IDLE,
        REFRESH_SETTLE,
        REFRESH_PRECHARGE
    } refresh_state_t;

    // Wait after the hold for picks already made to reach the bank counts
    localparam logic [2:0] SETTLE_CYCLES = 3'd4;

    refresh_state_t refresh_state;
    logic [11:0]    refresh_timer;
    logic [2:0]     refresh_owed;
    logic [2:0]     refresh_closed;
    logic [3:0]     request_bank;
    logic [2:0]     settle_wait;
    logic           refresh_precharge;
    logic           refresh_due;
    logic           refresh_taken;
    logic           close_done;
    logic           sequencer_row;
    logic           sequencer_busy;

    assign sequencer_row = precharge_all_request || self_refresh_request || refresh_request;
    assign sequencer_busy = sequencer_row || mode_request;
    assign refresh_due = refresh_enable && refresh_timer == '0;
    assign refresh_taken = refresh_due && (refresh || refresh_owed != 3'h7);
    assign refresh_pending = refresh_owed != '0;
    assign refresh_next = request_bank;
    assign refresh = refresh_send && refresh_closed != '0 && bank_idle[refresh_bank] && rrd_wait == '0 && block_wait == '0 && !sequencer_busy;
    assign refresh_precharge = refresh_state == REFRESH_PRECHARGE && bank_closable[close_bank] && !refresh && !sequencer_busy;
    assign close_done = refresh_state == REFRESH_PRECHARGE && (refresh_precharge || !bank_open[close_bank]);

    always_ff @(posedge clock) begin
        if (!reset_n || !refresh_enable) begin
            refresh_state <= REFRESH_IDLE;
            refresh_timer <= refresh_start;
            refresh_owed <= '0;
            refresh_closed <= '0;
            refresh_bank <= '0;
            request_bank <= '0;
            close_bank <= '0;
            refresh_hold <= '0;
            settle_wait <= '0;
        end else begin
            // Interval timer
            if (refresh_timer == '0) begin
                refresh_timer <= refresh_interval - 12'd1;
            end else begin
                refresh_timer <= refresh_timer - 12'd1;
            end

            // Refreshes owed, and the owed banks already closed
            if (refresh_taken && !refresh) begin
                refresh_owed <= refresh_owed + 3'd1;
            end else if (refresh && !refresh_taken) begin
                refresh_owed <= refresh_owed - 3'd1;
            end

            if (close_done && !refresh) begin
                refresh_closed <= refresh_closed + 3'd1;
            end else if (refresh && !close_done) begin
                refresh_closed <= refresh_closed - 3'd1;
            end

            // Hold each bank from its request to its REFPB
            if (refresh) begin
                refresh_hold[refresh_bank] <= 1'b0;
                refresh_bank <= refresh_bank + 4'd1;
            end

            if (refresh_taken) begin
                refresh_hold[request_bank] <= 1'b1;
                request_bank <= request_bank + 4'd1;
            end

            // Close the owed banks in order
            case (refresh_state)
                REFRESH_IDLE: begin
                    if (refresh_owed != refresh_closed) begin
                        refresh_state <= REFRESH_SETTLE;
                        settle_wait <= SETTLE_CYCLES;
                    end
                end
                REFRESH_SETTLE: begin
                    if (settle_wait == '0) begin
                        refresh_state <= REFRESH_PRECHARGE;
                    end else begin
                        settle_wait <= settle_wait - 3'd1;
                    end
                end
                default: begin
                    if (close_done) begin
                        refresh_state <= REFRESH_IDLE;
                        close_bank <= close_bank + 4'd1;
                    end
                end
            endcase
        end
    end

    // A refresh whose row is still held is late once it has waited
    // late_lead cycles since its request, or once the next one is owed.
    // Issue then stops taking picks in this pseudo-channel and flushes the
    // writes that keep the row open, and the rest of the slack covers the
    // reads already booked, those writes, tWR and tRP. The stop covers the
    // settle of each owed bank whose row is still held, so that no reads are
    // booked between the flushes of queued refreshes, and it ends once the
    // bank being closed can close.
    logic late_due;

    assign late_due = refresh_owed > 3'd1 || {1'b0, refresh_timer} + {1'b0, late_lead} < {1'b0, refresh_interval};

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            refresh_late <= 1'b0;
        end else begin
            refresh_late <= refresh_owed != refresh_closed && bank_open[close_bank] && !bank_closable[close_bank] && late_due;
        end
    end

    // Row arbiter, second stage in even cycles, behind refresh
    logic row_open_now;
    logic row_close_now;
    logic row_free;
    logic [3:0] row_spacing;

    assign row_free = !odd && row_enable && row_request && !sequencer_row && !refresh_precharge && !refresh && block_wait == '0;
    assign row_open_now = row_free && activate_ready[row_bank] && rrd_wait == '0 && faw_ok;
    assign row_close_now = row_free && !activate_ready[row_bank] && close_ready[row_bank];
    assign row_spacing = (trrefd > trrd) ? trrefd : trrd;

    assign activate = row_open_now;
    assign activate_bank = row_bank;
    assign activate_row = row_row;
    assign activate_batch = row_batch;
    assign precharge = row_close_now || refresh_precharge;
    assign precharge_bank = refresh_precharge ? close_bank : row_bank;
    assign precharge_all = precharge_all_request;

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            rrd_wait <= '0;
            block_wait <= '0;
            for (int w = 0; w < 4; w++) begin
                faw_wait[w] <= '0;
            end
        end else begin
            if (refresh) begin
                rrd_wait <= row_spacing - 4'd1;
            end else if (row_open_now) begin
                rrd_wait <= trrd - 4'd1;
            end else if (rrd_wait != '0) begin
                rrd_wait <= rrd_wait - 4'd1;
            end

            for (int w = 0; w < 4; w++) begin
                if (row_open_now && faw_free == w[1:0]) begin
                    faw_wait[w] <= tfaw - 6'd1;
                end else if (faw_wait[w] != '0) begin
                    faw_wait[w] <= faw_wait[w] - 6'd1;
                end
            end

            if (refresh_request) begin
                block_wait <= trfc - 9'd1;
            end else if (block_wait != '0) begin
                block_wait <= block_wait - 9'd1;
            end
        end
    end

    // Command words
    always_ff @(posedge clock) begin
        if (!reset_n) begin
            dfi_row <= '0;
            dfi_col <= '0;
            write_depart <= 1'b0;
            write_depart_bank <= '0;
        end else begin
            if (self_refresh_request) begin
                dfi_row <= {33'd0, 4'd0, ROW_SRE};
            end else if (precharge_all) begin
                dfi_row <= {33'd0, 4'd0, ROW_PREA};
            end else if (refresh_request) begin
                dfi_row <= {33'd0, 4'd0, ROW_REFAB};
            end else if (refresh) begin
                dfi_row <= {33'd0, refresh_bank, ROW_REFPB};
            end else if (refresh_precharge) begin
                dfi_row <= {33'd0, close_bank, ROW_PRE};
            end else if (row_open_now) begin
                dfi_row <= {18'd0, row_row, row_bank, ROW_ACT};
            end else if (row_close_now) begin
                dfi_row <= {33'd0, row_bank, ROW_PRE};
            end else begin
                dfi_row <= '0;
            end

            if (mode_request) begin
                dfi_col <= {13'd0, mode_value, MODE_REGISTER, COLUMN_MRS};
            end else if (write_command) begin
                dfi_col <= {20'd0, write_column, write_bank, COLUMN_WR};
            end else if (read_command) begin
                dfi_col <= {20'd0, read_column, read_bank, COLUMN_RD};
            end else begin
                dfi_col <= '0;
            end

            write_depart <= write_command;
            write_depart_bank <= write_bank;
        end
    end

endmodule
