// Register bridge to the core domain

module amo_register_bridge (
    input  logic        fabric_clock,
    input  logic        fabric_reset_n,
    input  logic        core_clock,
    input  logic        core_reset_n,
    input  logic        test_mode,
    input  logic        request_valid,
    input  logic        request_write,
    input  logic [11:0] request_address,
    input  logic [31:0] request_write_data,
    output logic        request_done,
    output logic        request_error,
    output logic [31:0] request_read_data,
    output logic        core_in_reset,
    output logic        register_valid,
    output logic        register_write,
    output logic [11:0] register_address,
    output logic [31:0] register_write_data,
    input  logic        register_done,
    input  logic [31:0] register_read_data,
    input  logic        register_error
);

    // After a fabric reset the fabric half aborts and waits until the core half
    // is idle and has seen the abort, so that the acknowledge of an access
    // started before the reset never completes a new one. A core reset ends any
    // transfer with an error. The fabric half can still raise a request in the
    // cycles before it sees that reset, so after it the core half sets its tag
    // to differ from the echo that it sees, and takes no request until the
    // fabric half has echoed the new tag. The fabric half echoes only with its
    // request down, after it has seen the core unsettled.
    typedef enum logic [2:0] {
        FABRIC_ABORT   = 3'd0,
        FABRIC_DRAIN   = 3'd1,
        FABRIC_IDLE    = 3'd2,
        FABRIC_REQUEST = 3'd3,
        FABRIC_RELEASE = 3'd4
    } fabric_state_t;

    typedef enum logic [2:0] {
        CORE_RESET       = 3'd0,
        CORE_IDLE        = 3'd1,
        CORE_ACCESS      = 3'd2,
        CORE_ACKNOWLEDGE = 3'd3,
        CORE_TAG         = 3'd4
    } core_state_t;

    logic          fabric_local_reset_n;
    logic          core_local_reset_n;
    fabric_state_t fabric_state;
    core_state_t   core_state;
    logic          fabric_settled_n;
    logic          core_settled_n;
    logic          abort_at_core_n;
    logic          core_settled_at_fabric_n;
    logic          core_reset_caught_n;
    logic          core_reset_at_fabric_n;
    logic          reset_tag;
    logic          reset_tag_at_fabric;
    logic          reset_tag_echo;
    logic          reset_tag_echo_at_core;
    logic          request_at_core;
    logic          acknowledge_at_fabric;
    logic          fabric_recovered;
    logic          fabric_request;
    logic          core_recovered;
    logic          core_acknowledge;
    logic          abort_seen;
    logic          abort_seen_at_fabric;
    logic          held_write;
    logic [11:0]   held_address;
    logic [31:0]   held_write_data;
    logic [31:0]   result_data;
    logic          result_error;

    // Synchronize each reset in its own half
    amo_reset_sync fabric_reset_sync (
        .clock       (fabric_clock),
        .reset_in_n  (fabric_reset_n),
        .test_mode   (test_mode),
        .reset_out_n (fabric_local_reset_n)
    );

    amo_reset_sync core_reset_sync (
        .clock       (core_clock),
        .reset_in_n  (core_reset_n),
        .test_mode   (test_mode),
        .reset_out_n (core_local_reset_n)
    );

    // Carry each reset across as a level, set by the local reset and cleared
    // once its half has recovered. Each level is a single flop ANDed with the
    // local reset, so it cannot glitch. Like the handshake synchronizers below,
    // these have no reset.
    assign fabric_settled_n = fabric_local_reset_n && fabric_recovered;
    assign core_settled_n = core_local_reset_n && core_recovered;

    amo_sync #(
        .WIDTH (1)
    ) abort_sync (
        .clock    (core_clock),
        .reset_n  (1'b1),
        .data_in  (fabric_settled_n),
        .data_out (abort_at_core_n)
    );

    amo_sync #(
        .WIDTH (1)
    ) core_settled_sync (
        .clock    (fabric_clock),
        .reset_n  (1'b1),
        .data_in  (core_settled_n),
        .data_out (core_settled_at_fabric_n)
    );

    // Catch every core reset in a one-flop reset synchronizer of the fabric
    // clock. Its output stays low up to the first fabric edge after the pin
    // rises, where the level synchronizer behind it takes the low, so even a
    // pulse that holds no fabric edge is seen. Only that synchronizer's first
    // stage sees the asynchronous assertion. The catch stays in the path in
    // test mode, so that the two form one chain in every mode.
    amo_reset_sync #(
        .STAGES (1)
    ) core_reset_catch (
        .clock       (fabric_clock),
        .reset_in_n  (core_reset_n),
        .test_mode   (1'b0),
        .reset_out_n (core_reset_caught_n)
    );

    amo_sync #(
        .WIDTH (1)
    ) core_in_reset_sync (
        .clock    (fabric_clock),
        .reset_n  (1'b1),
        .data_in  (core_reset_caught_n),
        .data_out (core_reset_at_fabric_n)
    );

    assign core_in_reset = !core_reset_at_fabric_n;

    // Carry the handshake levels across. These synchronizers have no reset,
    // so that each half sees the other's true level as soon as its own reset
    // ends.
    amo_sync #(
        .WIDTH (2)
    ) request_sync (
        .clock    (core_clock),
        .reset_n  (1'b1),
        .data_in  ({fabric_request, reset_tag_echo}),
        .data_out ({request_at_core, reset_tag_echo_at_core})
    );

    amo_sync #(
        .WIDTH (3)
    ) acknowledge_sync (
        .clock    (fabric_clock),
        .reset_n  (1'b1),
        .data_in  ({core_acknowledge, abort_seen, reset_tag}),
        .data_out ({acknowledge_at_fabric, abort_seen_at_fabric, reset_tag_at_fabric})
    );

    // Fabric half
    always_ff @(posedge fabric_clock) begin
        if (!fabric_local_reset_n) begin
            fabric_state <= FABRIC_ABORT;
            fabric_recovered <= 1'b0;
            fabric_request <= 1'b0;
            request_done <= 1'b0;
        end else begin
            request_done <= 1'b0;
            case (fabric_state)
                FABRIC_ABORT: begin
                    if (abort_seen_at_fabric) begin
                        fabric_state <= FABRIC_DRAIN;
                        fabric_recovered <= 1'b1;
                    end
                end
                FABRIC_DRAIN: begin
                    if (!abort_seen_at_fabric) begin
                        fabric_state <= FABRIC_IDLE;
                    end
                end
                FABRIC_IDLE: begin
                    if (request_valid && core_in_reset) begin
                        fabric_state <= FABRIC_RELEASE;
                    end else if (request_valid && core_settled_at_fabric_n && !acknowledge_at_fabric) begin
                        fabric_state <= FABRIC_REQUEST;
                        fabric_request <= 1'b1;
                    end
                end
                FABRIC_REQUEST: begin
                    if (core_in_reset || !core_settled_at_fabric_n || acknowledge_at_fabric) begin
                        fabric_state <= FABRIC_RELEASE;
                        fabric_request <= 1'b0;
                        request_done <= 1'b1;
                    end
                end
                default: begin
                    if (!acknowledge_at_fabric) begin
                        fabric_state <= FABRIC_IDLE;
                    end
                end
            endcase

            // End a waiting transfer at a core reset in every state. A short
            // reset shows on core_in_reset for one cycle only, which can fall
            // in RELEASE or in the recovery from a fabric reset, and IDLE
            // would then find it gone and serve the transfer.
            if (request_valid && core_in_reset) begin
                request_done <= 1'b1;
            end
        end
    end

    // Echo the core half's tag once the request is down and the core is seen
    // unsettled. The echo has no reset of its own, so that it changes only an
    // edge after the request has fallen, in a fabric reset as well.
    always_ff @(posedge fabric_clock) begin
        if (!fabric_request && !core_settled_at_fabric_n) begin
            reset_tag_echo <= reset_tag_at_fabric;
        end
    end

    // Hold the transfer while it crosses, and take the result once acknowledged
    always_ff @(posedge fabric_clock) begin
        if (fabric_state == FABRIC_IDLE && request_valid && !core_in_reset && core_settled_at_fabric_n && !acknowledge_at_fabric) begin
            held_write <= request_write;
            held_address <= request_address;
            held_write_data <= request_write_data;
        end
        if ((request_valid && core_in_reset) || (fabric_state == FABRIC_REQUEST && !core_settled_at_fabric_n)) begin
            request_error <= 1'b1;
        end else if (fabric_state == FABRIC_REQUEST && acknowledge_at_fabric) begin
            request_error <= result_error;
            request_read_data <= result_data;
        end
    end

    // Core half
    always_ff @(posedge core_clock) begin
        if (!core_local_reset_n) begin
            core_state <= CORE_RESET;
            core_recovered <= 1'b0;
            core_acknowledge <= 1'b0;
            register_valid <= 1'b0;
            abort_seen <= 1'b0;
            reset_tag <= 1'b0;
        end else begin
            abort_seen <= !abort_at_core_n && (core_state == CORE_IDLE);
            case (core_state)
                CORE_RESET: begin
                    core_state <= CORE_TAG;
                    reset_tag <= !reset_tag_echo_at_core;
                end
                CORE_TAG: begin
                    if (reset_tag_echo_at_core == reset_tag) begin
                        core_state <= CORE_IDLE;
                        core_recovered <= 1'b1;
                    end
                end
                CORE_IDLE: begin
                    if (request_at_core && abort_at_core_n) begin
                        core_state <= CORE_ACCESS;
                        register_valid <= 1'b1;
                    end
                end
                CORE_ACCESS: begin
                    if (register_done && request_at_core && abort_at_core_n) begin
                        core_state <= CORE_ACKNOWLEDGE;
                        core_acknowledge <= 1'b1;
                        register_valid <= 1'b0;
                    end else if (register_done) begin
                        core_state <= CORE_IDLE;
                        register_valid <= 1'b0;
                    end
                end
                default: begin
                    if (!request_at_core || !abort_at_core_n) begin
                        core_state <= CORE_IDLE;
                        core_acknowledge <= 1'b0;
                    end
                end
            endcase
        end
    end

    // Copy the held transfer when the access starts, and keep its result
    always_ff @(posedge core_clock) begin
        if (core_state == CORE_IDLE && request_at_core && abort_at_core_n) begin
            register_write <= held_write;
            register_address <= held_address;
            register_write_data <= held_write_data;
        end
        if (core_state == CORE_ACCESS && register_done) begin
            result_data <= register_read_data;
            result_error <= register_error;
        end
    end

endmodule
