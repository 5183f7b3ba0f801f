// Power-on, self-refresh and rate change sequencer

module amo_rate_control (
    input  logic         clock,
    input  logic         reset_n,
    input  logic         power_on_reset_n,
    input  logic         odd,

    // Timing of the current rate
    input  logic [5:0]   trp,
    input  logic [8:0]   trfc,
    input  logic [9:0]   txs,
    input  logic [5:0]   tmrd,
    input  logic [5:0]   tcksre,
    input  logic [5:0]   rl,
    input  logic [4:0]   wl,
    input  logic [7:0]   switch_stable,

    input  logic         requested_rate,
    input  logic         traffic_idle,
    input  logic [1:0]   refresh_pending,
    input  logic [1:0]   channel_quiet,

    // PHY and clock mux
    input  logic         dfi_init_complete,
    output logic         dfi_init_start,
    output logic [4:0]   dfi_frequency,
    output logic         select_low,
    input  logic         high_enabled,
    input  logic         low_enabled,
    output logic [1:0]   dfi_cke,

    // Sequencer commands
    output logic         precharge_all_request,
    output logic         self_refresh_request,
    output logic         refresh_request,
    output logic         mode_request,
    output logic [11:0]  mode_value,

    output logic         current_rate,
    output logic         busy,
    output logic         ready,
    output logic         issue_enable,
    output logic         drain_all,
    output logic         refresh_enable,
    output logic         refresh_send,
    output logic         self_refresh
);

    typedef enum logic [4:0] {
        POWER_WAIT,
        POWER_EXIT,
        POWER_MODE,
        POWER_PRECHARGE,
        RUN,
        DRAIN,
        ENTRY_PRECHARGE,
        ENTRY,
        INIT_START,
        SWITCH,
        STABLE,
        INIT_END,
        EXIT,
        EXIT_MODE,
        RECOVER,
        RECOVER_PRECHARGE,
        RECOVER_REFRESH,
        RECOVER_MODE
    } state_t;

    state_t     state;
    logic [9:0] count;
    logic       issued;
    logic       init_complete;
    logic       new_rate;

    // PHY status and mux enables into the core domain
    logic [1:0] enabled;

    amo_sync #(
        .WIDTH(2)
    ) enable_sync (
        .clock(clock),
        .reset_n(reset_n),
        .data_in({low_enabled, high_enabled}),
        .data_out(enabled)
    );

    always_ff @(posedge clock) begin
        if (!power_on_reset_n) begin
            init_complete <= 1'b0;
        end else begin
            init_complete <= dfi_init_complete;
        end
    end

    // State groups
    logic powering;
    logic recovering;

    assign powering = state == POWER_WAIT || state == POWER_EXIT || state == POWER_MODE || state == POWER_PRECHARGE;
    assign recovering = state == RECOVER || state == RECOVER_PRECHARGE || state == RECOVER_REFRESH || state == RECOVER_MODE;

    // Commands go out in odd cycles, with the row arbiter idle
    logic command_slot;
    logic count_done;

    assign command_slot = odd && !issued;
    assign count_done = issued && count == '0;

    assign precharge_all_request = command_slot && channel_quiet == 2'b11 && (state == POWER_PRECHARGE || state == ENTRY_PRECHARGE || state == RECOVER_PRECHARGE);
    assign self_refresh_request = command_slot && state == ENTRY;
    assign refresh_request = command_slot && state == RECOVER_REFRESH;
    assign mode_request = command_slot && (state == POWER_MODE || state == EXIT_MODE || state == RECOVER_MODE);
    assign mode_value = {1'b0, wl, rl};

    logic issue_now;

    assign issue_now = precharge_all_request || self_refresh_request || refresh_request || mode_request;

    // Retained over a core reset alone, cleared at power-on
    always_ff @(posedge clock) begin
        if (!power_on_reset_n) begin
            state <= POWER_WAIT;
            count <= '0;
            issued <= 1'b0;
            dfi_init_start <= 1'b0;
            dfi_frequency <= '0;
            select_low <= 1'b0;
            current_rate <= 1'b0;
            new_rate <= 1'b0;
            dfi_cke <= '0;
            self_refresh <= 1'b0;
        end else if (!reset_n) begin
            // Restart recovery unless self-refresh entry has begun
            if (state == RUN || state == DRAIN || state == ENTRY_PRECHARGE || recovering) begin
                state <= RECOVER;
                count <= txs;
                issued <= 1'b1;
            end
        end else begin
            if (issue_now) begin
                issued <= 1'b1;
            end else if (count != '0) begin
                count <= count - 10'd1;
            end

            case (state)
                POWER_WAIT: begin
                    if (init_complete) begin
                        state <= POWER_EXIT;
                        dfi_cke <= 2'b11;
                        count <= txs;
                        issued <= 1'b1;
                    end
                end
                POWER_EXIT: begin
                    if (count_done) begin
                        state <= POWER_MODE;
                        issued <= 1'b0;
                    end
                end
                POWER_MODE: begin
                    if (mode_request) begin
                        count <= {4'd0, tmrd};
                    end else if (count_done) begin
                        state <= POWER_PRECHARGE;
                        issued <= 1'b0;
                    end
                end
                POWER_PRECHARGE: begin
                    if (precharge_all_request) begin
                        count <= {4'd0, trp};
                    end else if (count_done) begin
                        state <= RUN;
                    end
                end
                RUN: begin
                    if (requested_rate != current_rate) begin
                        state <= DRAIN;
                        new_rate <= requested_rate;
                    end
                end
                DRAIN: begin
                    if (traffic_idle && refresh_pending == '0) begin
                        state <= ENTRY_PRECHARGE;
                        issued <= 1'b0;
                    end
                end
                ENTRY_PRECHARGE: begin
                    if (precharge_all_request) begin
                        count <= {4'd0, trp};
                    end else if (count_done) begin
                        state <= ENTRY;
                        issued <= 1'b0;
                    end
                end
                ENTRY: begin
                    if (self_refresh_request) begin
                        count <= {4'd0, tcksre};
                        dfi_cke <= 2'b00;
                        self_refresh <= 1'b1;
                    end else if (count_done) begin
                        state <= INIT_START;
                        dfi_init_start <= 1'b1;
                        dfi_frequency <= {4'd0, new_rate};
                    end
                end
                INIT_START: begin
                    if (!init_complete) begin
                        state <= SWITCH;
                        select_low <= new_rate;
                    end
                end
                SWITCH: begin
                    if (enabled[new_rate] && !enabled[!new_rate]) begin
                        state <= STABLE;
                        current_rate <= new_rate;
                        count <= {2'd0, switch_stable};
                    end
                end
                STABLE: begin
                    if (count == '0) begin
                        state <= INIT_END;
                        dfi_init_start <= 1'b0;
                    end
                end
                INIT_END: begin
                    if (init_complete) begin
                        state <= EXIT;
                        dfi_cke <= 2'b11;
                        self_refresh <= 1'b0;
                        count <= txs;
                    end
                end
                EXIT: begin
                    if (count == '0) begin
                        state <= EXIT_MODE;
                        issued <= 1'b0;
                    end
                end
                EXIT_MODE: begin
                    if (mode_request) begin
                        count <= {4'd0, tmrd};
                    end else if (count_done) begin
                        state <= RUN;
                    end
                end
                RECOVER: begin
                    if (count == '0) begin
                        state <= RECOVER_PRECHARGE;
                        issued <= 1'b0;
                    end
                end
                RECOVER_PRECHARGE: begin
                    if (precharge_all_request) begin
                        count <= {4'd0, trp};
                    end else if (count_done) begin
                        state <= RECOVER_REFRESH;
                        issued <= 1'b0;
                    end
                end
                RECOVER_REFRESH: begin
                    if (refresh_request) begin
                        count <= {1'b0, trfc};
                    end else if (count_done) begin
                        state <= RECOVER_MODE;
                        issued <= 1'b0;
                    end
                end
                RECOVER_MODE: begin
                    if (mode_request) begin
                        count <= {4'd0, tmrd};
                    end else if (count_done) begin
                        state <= RUN;
                    end
                end
                default: begin
                    state <= RECOVER;
                end
            endcase
        end
    end

    assign busy = ready && state != RUN;
    assign ready = !powering && !recovering;
    assign issue_enable = state == RUN;
    assign drain_all = state == DRAIN;
    // Start the refresh timers at the end of tXS, so that the first round
    // after a self-refresh exit keeps its whole tREFI, and hold the REFPBs
    // until tMRD after the MRS has passed.
    assign refresh_enable = state == RUN || state == DRAIN || state == EXIT_MODE;
    assign refresh_send = state == RUN || state == DRAIN;

endmodule
