// Asynchronous FIFO

module amo_async_fifo #(
    parameter int WIDTH = 8,
    parameter int DEPTH = 4,
    parameter bit PUSH_STAGE = 1'b0,
    parameter bit POP_PAIR = 1'b0,
    // The staged push and the paired pop face the block's link ports
    parameter bit PUSH_AT_PORT = PUSH_STAGE,
    parameter bit POP_AT_PORT = POP_PAIR
) (
    input  logic             push_clock,
    input  logic             push_reset_n,
    input  logic             pop_clock,
    input  logic             pop_reset_n,
    input  logic             test_mode,
    input  logic             pop_open,
    input  logic             push_valid,
    output logic             push_ready,
    input  logic [WIDTH-1:0] push_data,
    output logic             pop_valid,
    input  logic             pop_ready,
    output logic [WIDTH-1:0] pop_data,
    output logic [WIDTH-1:0] pop_following,
    output logic             pop_advance
);

    localparam int ADDRESS_WIDTH = $clog2(DEPTH);
    localparam int POINTER_WIDTH = ADDRESS_WIDTH + 1;

    // A reset on either side empties the FIFO by a handshake, so that no
    // pointer moves or clears while the other side can act on it. Busy crosses
    // as a level through a synchronizer, and the other side then closes its
    // port, clears its own pointer and acknowledges. The side in reset clears
    // its pointer only on an acknowledge that it has seen rise, which the flag
    // makes it wait for.
    typedef enum logic [2:0] {
        REQUEST_RUN      = 3'b000,
        REQUEST_ANNOUNCE = 3'b110,
        REQUEST_HOLD     = 3'b100,
        REQUEST_CLEAR    = 3'b101,
        REQUEST_RELEASE  = 3'b001
    } request_state_t;

    typedef enum logic [1:0] {
        RESPOND_IDLE        = 2'b00,
        RESPOND_BLOCK       = 2'b10,
        RESPOND_ACKNOWLEDGE = 2'b11
    } respond_state_t;

    // Storage, written on the push side and read on the pop side
    logic [WIDTH-1:0] store [DEPTH];

    // Push side
    logic                     push_local_reset_n;
    logic                     push_busy_n;
    logic                     pop_busy_at_push_n;
    logic                     pop_flag_at_push;
    logic                     pop_acknowledge_at_push;
    logic                     pop_open_at_push;
    request_state_t           push_request;
    request_state_t           push_request_next;
    respond_state_t           push_respond;
    respond_state_t           push_respond_next;
    logic                     push_run_next;
    logic                     push_clear;
    logic                     push_copy_reset_n;
    logic                     push_ready_register;
    logic                     push_ready_inside;
    logic                     push_fire;
    logic                     store_write;
    logic [WIDTH-1:0]         store_data;
    logic [POINTER_WIDTH-1:0] write_pointer;
    logic [POINTER_WIDTH-1:0] write_pointer_next;
    logic [POINTER_WIDTH-1:0] write_gray;
    logic [POINTER_WIDTH-1:0] read_gray_at_push;
    logic [POINTER_WIDTH-1:0] read_pointer_at_push;
    logic [POINTER_WIDTH-1:0] push_used_next;

    // Pop side
    logic                     pop_local_reset_n;
    logic                     pop_busy_n;
    logic                     push_busy_at_pop_n;
    logic                     push_flag_at_pop;
    logic                     push_acknowledge_at_pop;
    request_state_t           pop_request;
    request_state_t           pop_request_next;
    respond_state_t           pop_respond;
    respond_state_t           pop_respond_next;
    logic                     pop_run;
    logic                     pop_run_next;
    logic                     pop_clear;
    logic                     pop_copy_reset_n;
    logic                     pop_valid_register;
    logic                     pop_valid_inside;
    logic                     store_read;
    logic [POINTER_WIDTH-1:0] read_pointer;
    logic [POINTER_WIDTH-1:0] read_pointer_next;
    logic [POINTER_WIDTH-1:0] read_gray;
    logic [POINTER_WIDTH-1:0] write_gray_at_pop;
    logic [POINTER_WIDTH-1:0] write_pointer_at_pop;

    // Synchronize each reset in its own side
    amo_reset_sync push_reset_sync (
        .clock       (push_clock),
        .reset_in_n  (push_reset_n),
        .test_mode   (test_mode),
        .reset_out_n (push_local_reset_n)
    );

    amo_reset_sync pop_reset_sync (
        .clock       (pop_clock),
        .reset_in_n  (pop_reset_n),
        .test_mode   (test_mode),
        .reset_out_n (pop_local_reset_n)
    );

    // Carry busy across as a level. The local reset covers the cycle before
    // the state register enters ANNOUNCE, so busy has no gap after a short
    // reset pulse and cannot glitch. These synchronizers have no reset, so
    // that each side sees the other's true level as soon as its own reset ends.
    assign push_busy_n = push_local_reset_n && !push_request[2];
    assign pop_busy_n = pop_local_reset_n && !pop_request[2];

    amo_sync #(
        .WIDTH (1)
    ) push_busy_sync (
        .clock    (pop_clock),
        .reset_n  (1'b1),
        .data_in  (push_busy_n),
        .data_out (push_busy_at_pop_n)
    );

    amo_sync #(
        .WIDTH (1)
    ) pop_busy_sync (
        .clock    (push_clock),
        .reset_n  (1'b1),
        .data_in  (pop_busy_n),
        .data_out (pop_busy_at_push_n)
    );

    // Carry flag and acknowledge across. These synchronizers have no reset,
    // because a copy cleared by the local reset would show a stale level as
    // fresh when that reset ends.
    amo_sync #(
        .WIDTH (2)
    ) pop_handshake_sync (
        .clock    (push_clock),
        .reset_n  (1'b1),
        .data_in  ({pop_request[1], pop_respond[0]}),
        .data_out ({pop_flag_at_push, pop_acknowledge_at_push})
    );

    amo_sync #(
        .WIDTH (2)
    ) push_handshake_sync (
        .clock    (pop_clock),
        .reset_n  (1'b1),
        .data_in  ({push_request[1], push_respond[0]}),
        .data_out ({push_flag_at_pop, push_acknowledge_at_pop})
    );

    // Take words only while the pop side is open. The level leaves the pop side from a register of
    // its own, since a decode of several pop-side registers can pulse while they change together,
    // and the push side's synchronizer would catch such a pulse.
    logic pop_open_register;

    always_ff @(posedge pop_clock) begin
        if (!pop_local_reset_n) begin
            pop_open_register <= 1'b0;
        end else begin
            pop_open_register <= pop_open;
        end
    end

    amo_sync #(
        .WIDTH (1)
    ) pop_open_sync (
        .clock    (push_clock),
        .reset_n  (push_local_reset_n),
        .data_in  (pop_open_register),
        .data_out (pop_open_at_push)
    );

    // Push side: own reset
    always_comb begin
        push_request_next = push_request;
        case (push_request)
            REQUEST_ANNOUNCE: begin
                if (!pop_acknowledge_at_push) begin
                    push_request_next = REQUEST_HOLD;
                end
            end
            REQUEST_HOLD: begin
                if (pop_acknowledge_at_push) begin
                    push_request_next = REQUEST_CLEAR;
                end
            end
            REQUEST_CLEAR: begin
                push_request_next = REQUEST_RELEASE;
            end
            REQUEST_RELEASE: begin
                if (!pop_acknowledge_at_push) begin
                    push_request_next = REQUEST_RUN;
                end
            end
            default: begin
                push_request_next = REQUEST_RUN;
            end
        endcase
    end

    // Push side: reset of the pop side
    always_comb begin
        push_respond_next = push_respond;
        if (pop_busy_at_push_n) begin
            push_respond_next = RESPOND_IDLE;
        end else if (push_respond == RESPOND_IDLE) begin
            push_respond_next = RESPOND_BLOCK;
        end else if (pop_flag_at_push) begin
            push_respond_next = RESPOND_BLOCK;
        end else begin
            push_respond_next = RESPOND_ACKNOWLEDGE;
        end
    end

    always_ff @(posedge push_clock) begin
        if (!push_local_reset_n) begin
            push_request <= REQUEST_ANNOUNCE;
            push_respond <= RESPOND_IDLE;
        end else begin
            push_request <= push_request_next;
            push_respond <= push_respond_next;
        end
    end

    // Open the port only when no reset is being handled on either side
    assign push_run_next = (push_request_next == REQUEST_RUN) && (push_respond_next == RESPOND_IDLE) && pop_open_at_push;

    // Clear this side's pointer on a fresh acknowledge, or while answering a
    // reset of the other side, and keep the copy of the other pointer clear
    assign push_clear = (push_request == REQUEST_HOLD && pop_acknowledge_at_push) || (push_request == REQUEST_CLEAR) || push_respond[1];
    assign push_copy_reset_n = push_local_reset_n && !push_request[2] && !push_respond[1];

    // Push side: read pointer copy
    amo_sync #(
        .WIDTH (POINTER_WIDTH)
    ) read_pointer_sync (
        .clock    (push_clock),
        .reset_n  (push_copy_reset_n),
        .data_in  (read_gray),
        .data_out (read_gray_at_push)
    );

    always_comb begin
        read_pointer_at_push[POINTER_WIDTH-1] = read_gray_at_push[POINTER_WIDTH-1];
        for (int bit_index = POINTER_WIDTH - 2; bit_index >= 0; bit_index--) begin
            read_pointer_at_push[bit_index] = read_pointer_at_push[bit_index+1] ^ read_gray_at_push[bit_index];
        end
    end

    // Push side: write pointer and ready
    assign push_ready_inside = push_ready_register && push_local_reset_n;
    assign push_fire = push_valid && push_ready_inside;

    if (PUSH_STAGE) begin : push_stage
        // Stage every word at the port and write it into the store a cycle
        // later, so that the input valid only reaches one flop. The ready
        // counts the staged word and assumes a transfer whenever it is high.
        logic             stage_valid;
        logic [WIDTH-1:0] stage_data;

        always_ff @(posedge push_clock) begin
            if (!push_local_reset_n || push_clear) begin
                stage_valid <= 1'b0;
            end else begin
                stage_valid <= push_fire;
            end
        end

        always_ff @(posedge push_clock) begin
            stage_data <= push_data;
        end

        assign store_write = stage_valid;
        assign store_data = stage_data;
        assign push_used_next = write_pointer_next - read_pointer_at_push + POINTER_WIDTH'(push_ready_register);
    end else begin : push_direct
        assign store_write = push_fire;
        assign store_data = push_data;
        assign push_used_next = write_pointer_next - read_pointer_at_push;
    end

    always_comb begin
        if (push_clear) begin
            write_pointer_next = '0;
        end else begin
            write_pointer_next = write_pointer + POINTER_WIDTH'(store_write);
        end
    end

    always_ff @(posedge push_clock) begin
        write_pointer <= write_pointer_next;
        write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
        if (!push_local_reset_n) begin
            push_ready_register <= 1'b0;
        end else begin
            push_ready_register <= push_run_next && (push_used_next < POINTER_WIDTH'(DEPTH));
        end
    end

    always_ff @(posedge push_clock) begin
        if (store_write) begin
            store[write_pointer[ADDRESS_WIDTH-1:0]] <= store_data;
        end
    end

    // Pop side: own reset
    always_comb begin
        pop_request_next = pop_request;
        case (pop_request)
            REQUEST_ANNOUNCE: begin
                if (!push_acknowledge_at_pop) begin
                    pop_request_next = REQUEST_HOLD;
                end
            end
            REQUEST_HOLD: begin
                if (push_acknowledge_at_pop) begin
                    pop_request_next = REQUEST_CLEAR;
                end
            end
            REQUEST_CLEAR: begin
                pop_request_next = REQUEST_RELEASE;
            end
            REQUEST_RELEASE: begin
                if (!push_acknowledge_at_pop) begin
                    pop_request_next = REQUEST_RUN;
                end
            end
            default: begin
                pop_request_next = REQUEST_RUN;
            end
        endcase
    end

    // Pop side: reset of the push side
    always_comb begin
        pop_respond_next = pop_respond;
        if (push_busy_at_pop_n) begin
            pop_respond_next = RESPOND_IDLE;
        end else if (pop_respond == RESPOND_IDLE) begin
            pop_respond_next = RESPOND_BLOCK;
        end else if (push_flag_at_pop) begin
            pop_respond_next = RESPOND_BLOCK;
        end else begin
            pop_respond_next = RESPOND_ACKNOWLEDGE;
        end
    end

    always_ff @(posedge pop_clock) begin
        if (!pop_local_reset_n) begin
            pop_request <= REQUEST_ANNOUNCE;
            pop_respond <= RESPOND_IDLE;
        end else begin
            pop_request <= pop_request_next;
            pop_respond <= pop_respond_next;
        end
    end

    // Open the port only when no reset is being handled on either side
    assign pop_run = (pop_request == REQUEST_RUN) && (pop_respond == RESPOND_IDLE);
    assign pop_run_next = (pop_request_next == REQUEST_RUN) && (pop_respond_next == RESPOND_IDLE);

    // Clear this side's pointer on a fresh acknowledge, or while answering a
    // reset of the other side, and keep the copy of the other pointer clear
    assign pop_clear = (pop_request == REQUEST_HOLD && push_acknowledge_at_pop) || (pop_request == REQUEST_CLEAR) || pop_respond[1];
    assign pop_copy_reset_n = pop_local_reset_n && !pop_request[2] && !pop_respond[1];

    // Pop side: write pointer copy
    amo_sync #(
        .WIDTH (POINTER_WIDTH)
    ) write_pointer_sync (
        .clock    (pop_clock),
        .reset_n  (pop_copy_reset_n),
        .data_in  (write_gray),
        .data_out (write_gray_at_pop)
    );

    always_comb begin
        write_pointer_at_pop[POINTER_WIDTH-1] = write_gray_at_pop[POINTER_WIDTH-1];
        for (int bit_index = POINTER_WIDTH - 2; bit_index >= 0; bit_index--) begin
            write_pointer_at_pop[bit_index] = write_pointer_at_pop[bit_index+1] ^ write_gray_at_pop[bit_index];
        end
    end

    // Pop side: read pointer and output
    if (!POP_PAIR) begin : pop_register
        logic pop_load;

        assign pop_load = pop_run && (read_pointer != write_pointer_at_pop) && (!pop_valid_register || pop_ready);
        assign store_read = pop_load;

        always_ff @(posedge pop_clock) begin
            if (!pop_local_reset_n) begin
                pop_valid_register <= 1'b0;
            end else begin
                pop_valid_register <= pop_run_next && (pop_load || (pop_valid_register && !pop_ready));
            end
        end

        always_ff @(posedge pop_clock) begin
            if (pop_load) begin
                pop_data <= store[read_pointer[ADDRESS_WIDTH-1:0]];
            end
        end

        // Show the word that the output register takes at the next edge
        assign pop_following = store[read_pointer[ADDRESS_WIDTH-1:0]];
        assign pop_advance = pop_load;
    end else begin : pop_pair
        // Show the word from two output registers in turn and refill each only
        // while it is empty, so that the output ready never reaches the data
        // enables. The read pointer moves when a word is taken, which keeps
        // both copies within the store depth.
        logic [1:0]               slot_full;
        logic [1:0]               slot_full_next;
        logic [1:0][WIDTH-1:0]    slot_data;
        logic                     shown;
        logic                     shown_next;
        logic                     fill;
        logic                     fill_slot;
        logic [POINTER_WIDTH-1:0] fill_pointer;
        logic                     pop_take;

        assign fill_slot = slot_full[shown] ? !shown : shown;
        assign fill = pop_run && (fill_pointer != write_pointer_at_pop) && !(&slot_full);
        assign pop_take = pop_valid_inside && pop_ready;
        assign store_read = pop_take;

        always_comb begin
            slot_full_next = slot_full;
            if (pop_take) begin
                slot_full_next[shown] = 1'b0;
            end
            if (fill) begin
                slot_full_next[fill_slot] = 1'b1;
            end
            shown_next = shown ^ pop_take;
        end

        always_ff @(posedge pop_clock) begin
            if (!pop_local_reset_n || pop_clear) begin
                slot_full <= '0;
                shown <= 1'b0;
                fill_pointer <= '0;
            end else begin
                slot_full <= slot_full_next;
                shown <= shown_next;
                fill_pointer <= fill_pointer + POINTER_WIDTH'(fill);
            end
        end

        always_ff @(posedge pop_clock) begin
            if (!pop_local_reset_n) begin
                pop_valid_register <= 1'b0;
            end else begin
                pop_valid_register <= pop_run_next && slot_full_next[shown_next];
            end
        end

        for (genvar k = 0; k < 2; k++) begin : slot
            always_ff @(posedge pop_clock) begin
                if (fill && fill_slot == k[0]) begin
                    slot_data[k] <= store[fill_pointer[ADDRESS_WIDTH-1:0]];
                end
            end
        end

        assign pop_data = slot_data[shown];

        // Tie off the next word, which only the single output register shows
        assign pop_following = '0;
        assign pop_advance = 1'b0;
    end

    always_comb begin
        if (pop_clear) begin
            read_pointer_next = '0;
        end else begin
            read_pointer_next = read_pointer + POINTER_WIDTH'(store_read);
        end
    end

    always_ff @(posedge pop_clock) begin
        read_pointer <= read_pointer_next;
        read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end

    assign pop_valid_inside = pop_valid_register && pop_local_reset_n;

    // Close a link port at once when either reset is asserted. The other
    // side's busy level reaches the port alone, and this side's flops take it
    // only through its synchronizer. Until then they may still move words that
    // the port no longer shows, and the handshake clears those anyway.
    assign push_ready = push_ready_inside && (!PUSH_AT_PORT || pop_busy_n);
    assign pop_valid = pop_valid_inside && (!POP_AT_PORT || push_busy_n);

endmodule
