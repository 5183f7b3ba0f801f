// Configuration and status registers

module amo_registers (
    input  logic clock,
    input  logic reset_n,
    input  logic power_on_reset_n,

    // Register bridge, core side
    input  logic        register_valid,
    input  logic        register_write,
    input  logic [11:0] register_address,
    input  logic [31:0] register_write_data,
    output logic        register_done,
    output logic [31:0] register_read_data,
    output logic        register_error,

    // Status
    input  logic       current_rate,
    input  logic       busy,
    input  logic       idle,
    input  logic       ready,
    input  logic       self_refresh,
    input  logic [8:0] queued,
    input  logic [5:0] inflight,
    input  logic       completed,
    input  logic [1:0] activated,

    // Settings
    output logic        requested_rate,
    output logic        hold,
    output logic [9:0]  age_limit,
    output logic [4:0]  write_group,
    output logic [7:0]  switch_stable,
    output logic [31:0] timing0,
    output logic [30:0] timing1,
    output logic [24:0] timing2,
    output logic [21:0] timing3
);

    localparam logic [31:0] ID_VALUE = 32'h414d_4f01;

    // Reset values of the two timing sets
    localparam logic [31:0] TIMING0_HIGH_RESET = {4'd2, 4'd2, 6'd39, 6'd27, 6'd12, 6'd12};
    localparam logic [31:0] TIMING1_HIGH_RESET = {1'b0, 5'd4, 6'd10, 6'd13, 4'd8, 4'd3, 6'd13};
    localparam logic [31:0] TIMING2_HIGH_RESET = {7'd0, 9'd280, 16'd3120};
    localparam logic [31:0] TIMING3_HIGH_RESET = {10'd0, 6'd8, 6'd8, 10'd288};
    localparam logic [31:0] TIMING0_LOW_RESET = {4'd2, 4'd2, 6'd29, 6'd20, 6'd9, 6'd9};
    localparam logic [31:0] TIMING1_LOW_RESET = {1'b0, 5'd3, 6'd8, 6'd10, 4'd7, 4'd3, 6'd10};
    localparam logic [31:0] TIMING2_LOW_RESET = {7'd0, 9'd210, 16'd2340};
    localparam logic [31:0] TIMING3_LOW_RESET = {10'd0, 6'd6, 6'd6, 10'd216};

    // Writable fields of each timing register
    function automatic logic [31:0] timing_mask(input logic [1:0] index);
        case (index)
            2'd0: timing_mask = 32'hffff_ffff;
            2'd1: timing_mask = 32'h7fff_ffff;
            2'd2: timing_mask = 32'h01ff_ffff;
            default: timing_mask = 32'h003f_ffff;
        endcase
    endfunction

    // Hold TIMING1 writes to latencies that the scheduler serves. WL must fit
    // its eight-stage burst line (3 to 10). tRTW is raised to RL - WL + 1 so
    // that no write burst meets a read burst, which bounds RL - WL by the
    // largest tRTW. Both limits come from RL - WL to keep the logic shallow.
    localparam logic [4:0] WL_MIN = 5'd3;
    localparam logic [4:0] WL_MAX = 5'd10;
    localparam logic [6:0] SPACING_MAX = 7'd14;

    function automatic logic [31:0] served_timing1(input logic [31:0] value);
        logic [4:0] wl;
        logic [6:0] spacing;
        logic       wide;
        logic       raise;
        served_timing1 = value;

        // Clamp WL
        wl = value[30:26];
        if (wl < WL_MIN) begin
            wl = WL_MIN;
        end else if (wl > WL_MAX) begin
            wl = WL_MAX;
        end
        served_timing1[30:26] = wl;

        // Lower RL to WL + 14 and raise tRTW to RL - WL + 1
        spacing = {1'b0, value[25:20]} - {2'd0, wl};
        wide = $signed(spacing) > $signed(SPACING_MAX);
        raise = $signed({3'd0, value[13:10]}) <= $signed(spacing) && value[13:10] != 4'd15;
        if (wide) begin
            served_timing1[25:20] = {1'b0, wl} + SPACING_MAX[5:0];
        end
        if (raise) begin
            served_timing1[13:10] = wide ? 4'd15 : spacing[3:0] + 4'd1;
        end
    endfunction

    // Hold TCCD_L to 4 or less, so that the wait of a late refresh fits the
    // eighth of tREFI that the schedule leaves over
    localparam logic [3:0] TCCD_L_MAX = 4'd4;

    function automatic logic [31:0] served_timing0(input logic [31:0] value);
        served_timing0 = value;
        if (value[31:28] > TCCD_L_MAX) begin
            served_timing0[31:28] = TCCD_L_MAX;
        end
    endfunction

    // Raise TREFI to at least 1,024 cycles. With every other field at its
    // largest, the late wait then leaves an interval of 47 cycles and the
    // slack stays within six intervals, below the limit of the owed count.
    localparam logic [15:0] TREFI_MIN = 16'd1024;

    function automatic logic [31:0] served_timing2(input logic [31:0] value);
        served_timing2 = value & timing_mask(2'd2);
        if (value[15:0] < TREFI_MIN) begin
            served_timing2[15:0] = TREFI_MIN;
        end
    endfunction

    logic [3:0][31:0] timing_high;
    logic [3:0][31:0] timing_low;
    logic [31:0]      completed_count;
    logic [31:0]      activate_count;

    // Decode
    logic [9:0] word;
    logic       mapped;
    logic       is_timing;
    logic       timing_set;
    logic [1:0] timing_index;

    assign word = register_address[11:2];
    assign is_timing = word[9:4] == 6'd1 && word[2] == 1'b0;
    assign timing_set = word[3];
    assign timing_index = word[1:0];
    assign mapped = register_address[1:0] == 2'd0 && (word <= 10'd8 || is_timing);

    // Value that a timing write stores
    logic [31:0] timing_value;

    always_comb begin
        case (timing_index)
            2'd0: timing_value = served_timing0(register_write_data);
            2'd1: timing_value = served_timing1(register_write_data & timing_mask(2'd1));
            2'd2: timing_value = served_timing2(register_write_data);
            default: timing_value = register_write_data & timing_mask(timing_index);
        endcase
    end

    // One access per request, then wait for the request to drop
    logic served;
    logic access;
    logic write_access;

    assign access = register_valid && !served && !register_done;
    assign write_access = access && register_write && mapped;

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            served <= 1'b0;
            register_done <= 1'b0;
            register_error <= 1'b0;
        end else begin
            register_done <= access;
            register_error <= access && !mapped;
            if (register_done) begin
                served <= 1'b1;
            end else if (!register_valid) begin
                served <= 1'b0;
            end
        end
    end

    // Read data
    logic [31:0] timing_read;
    logic [31:0] read_value;

    assign timing_read = timing_set ? timing_low[timing_index] : timing_high[timing_index];

    always_comb begin
        case (word)
            10'd0: read_value = ID_VALUE;
            10'd1: read_value = {30'd0, hold, requested_rate};
            10'd2: read_value = {26'd0, self_refresh, self_refresh, ready, idle, busy, current_rate};
            10'd3: read_value = {10'd0, inflight, 7'd0, queued};
            10'd4: read_value = {22'd0, age_limit};
            10'd5: read_value = {27'd0, write_group};
            10'd6: read_value = completed_count;
            10'd7: read_value = activate_count;
            10'd8: read_value = {24'd0, switch_stable};
            default: read_value = is_timing ? timing_read : 32'd0;
        endcase
    end

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            register_read_data <= '0;
        end else if (access) begin
            register_read_data <= register_write ? 32'd0 : read_value;
        end
    end

    // The requested rate survives a core reset alone
    always_ff @(posedge clock) begin
        if (!power_on_reset_n) begin
            requested_rate <= 1'b0;
        end else if (reset_n && write_access && word == 10'd1) begin
            requested_rate <= register_write_data[0];
        end
    end

    // Settings
    always_ff @(posedge clock) begin
        if (!reset_n) begin
            hold <= 1'b0;
            age_limit <= 10'd128;
            write_group <= 5'd12;
            switch_stable <= 8'd16;
            timing_high[0] <= TIMING0_HIGH_RESET;
            timing_high[1] <= TIMING1_HIGH_RESET;
            timing_high[2] <= TIMING2_HIGH_RESET;
            timing_high[3] <= TIMING3_HIGH_RESET;
            timing_low[0] <= TIMING0_LOW_RESET;
            timing_low[1] <= TIMING1_LOW_RESET;
            timing_low[2] <= TIMING2_LOW_RESET;
            timing_low[3] <= TIMING3_LOW_RESET;
        end else if (write_access) begin
            case (word)
                10'd1: hold <= register_write_data[1];
                10'd4: age_limit <= register_write_data[9:0];
                10'd5: write_group <= register_write_data[4:0];
                10'd8: switch_stable <= register_write_data[7:0];
                default: begin
                    if (is_timing) begin
                        for (int t = 0; t < 4; t++) begin
                            if (timing_index == t[1:0] && !timing_set) begin
                                timing_high[t] <= timing_value;
                            end
                            if (timing_index == t[1:0] && timing_set) begin
                                timing_low[t] <= timing_value;
                            end
                        end
                    end
                end
            endcase
        end
    end

    // Counters
    always_ff @(posedge clock) begin
        if (!reset_n) begin
            completed_count <= '0;
            activate_count <= '0;
        end else begin
            completed_count <= completed_count + {31'd0, completed};
            activate_count <= activate_count + {31'd0, activated[0]} + {31'd0, activated[1]};
        end
    end

    // Timing set of the current rate
    always_ff @(posedge clock) begin
        if (!reset_n) begin
            timing0 <= TIMING0_HIGH_RESET;
            timing1 <= TIMING1_HIGH_RESET[30:0];
            timing2 <= TIMING2_HIGH_RESET[24:0];
            timing3 <= TIMING3_HIGH_RESET[21:0];
        end else begin
            timing0 <= current_rate ? timing_low[0] : timing_high[0];
            timing1 <= current_rate ? timing_low[1][30:0] : timing_high[1][30:0];
            timing2 <= current_rate ? timing_low[2][24:0] : timing_high[2][24:0];
            timing3 <= current_rate ? timing_low[3][21:0] : timing_high[3][21:0];
        end
    end

endmodule
