// Atomic ALU

module amo_alu #(
    parameter int LANES = 8,
    parameter int SIDE_WIDTH = 16
) (
    input  logic                  clock,
    input  logic                  reset_n,
    input  logic                  in_valid,
    input  logic [3:0]            in_opcode,
    input  logic                  in_half,
    input  logic                  in_forward,
    input  logic [255:0]          in_old,
    input  logic [255:0]          in_operand,
    input  logic [31:0]           in_byte_enable,
    input  logic [SIDE_WIDTH-1:0] in_side,
    output logic                  out_valid,
    output logic [255:0]          out_new,
    output logic [255:0]          out_old,
    output logic [1:0]            out_status,
    output logic [SIDE_WIDTH-1:0] out_side
);

    // Fewer than eight lanes are built as four, which take two passes a sector
    localparam int PASSES = (LANES >= 8) ? 1 : 2;
    localparam int UNITS = 8 / PASSES;
    localparam int SLICE = 32 * UNITS;
    localparam int LATENCY = PASSES + 1;

    localparam logic [3:0] OPCODE_ADD = 4'd0;
    localparam logic [3:0] OPCODE_AND = 4'd1;
    localparam logic [3:0] OPCODE_OR = 4'd2;
    localparam logic [3:0] OPCODE_XOR = 4'd3;
    localparam logic [3:0] OPCODE_SMIN = 4'd4;
    localparam logic [3:0] OPCODE_SMAX = 4'd5;
    localparam logic [3:0] OPCODE_UMIN = 4'd6;
    localparam logic [3:0] OPCODE_UMAX = 4'd7;
    localparam logic [3:0] OPCODE_SWAP = 4'd8;
    localparam logic [3:0] OPCODE_CAS = 4'd9;

    // One-hot operation select, one copy per lane to keep the fanout low.
    // Choose marks the operations that pick either the old value or the operand.
    typedef struct packed {
        logic sum;
        logic bitwise_and;
        logic bitwise_or;
        logic bitwise_xor;
        logic signed_min;
        logic signed_max;
        logic unsigned_min;
        logic unsigned_max;
        logic swap;
        logic cas;
        logic choose;
    } select_t;

    select_t               in_select;
    logic [31:0]           in_plain_write;
    logic [31:0]           in_cas_enable;
    logic                  job_valid;
    logic                  job_unsupported;
    logic [SIDE_WIDTH-1:0] job_side;
    select_t [UNITS-1:0]   job_select;
    logic [SLICE-1:0]      job_old;
    logic [SLICE-1:0]      job_operand;
    logic [127:0]          job_compare;
    logic [127:0]          job_swap;
    logic [SLICE/8-1:0]    job_plain_write;
    logic [SLICE/8-1:0]    job_cas_enable;
    logic [SLICE-1:0]      new_slice;
    logic [UNITS-1:0]      compare_failed;
    logic                  last_pass;

    // Decode the operation and the bytes it may write
    always_comb begin
        in_select = '0;
        case (in_opcode)
            OPCODE_ADD: in_select.sum = 1'b1;
            OPCODE_AND: in_select.bitwise_and = 1'b1;
            OPCODE_OR: in_select.bitwise_or = 1'b1;
            OPCODE_XOR: in_select.bitwise_xor = 1'b1;
            OPCODE_SMIN: begin
                in_select.signed_min = 1'b1;
                in_select.choose = 1'b1;
            end
            OPCODE_SMAX: begin
                in_select.signed_max = 1'b1;
                in_select.choose = 1'b1;
            end
            OPCODE_UMIN: begin
                in_select.unsigned_min = 1'b1;
                in_select.choose = 1'b1;
            end
            OPCODE_UMAX: begin
                in_select.unsigned_max = 1'b1;
                in_select.choose = 1'b1;
            end
            OPCODE_SWAP: begin
                in_select.swap = 1'b1;
                in_select.choose = 1'b1;
            end
            OPCODE_CAS: in_select.cas = 1'b1;
            default: in_select = '0;
        endcase
    end

    assign in_plain_write = (in_opcode < OPCODE_CAS) ? in_byte_enable : 32'h0;
    assign in_cas_enable = (in_opcode != OPCODE_CAS) ? 32'h0
                         : in_half ? {in_byte_enable[31:16], 16'h0}
                         : {16'h0, in_byte_enable[15:0]};

    // Register the job. The old value is forwarded when the job is registered,
    // because the last result is already in the output register by then.
    always_ff @(posedge clock) begin
        if (!reset_n) begin
            job_valid <= 1'b0;
        end else begin
            job_valid <= in_valid;
        end
    end

    always_ff @(posedge clock) begin
        if (in_valid) begin
            job_unsupported <= in_opcode > OPCODE_CAS;
            job_side <= in_side;
            job_select <= {UNITS{in_select}};
        end
    end

    // Step through the passes
    if (PASSES == 1) begin : single_pass
        always_ff @(posedge clock) begin
            if (in_valid) begin
                job_old <= in_forward ? out_new : in_old;
                job_operand <= in_operand;
                job_plain_write <= in_plain_write;
                job_cas_enable <= in_cas_enable;
            end
        end

        assign job_compare = job_operand[127:0];
        assign job_swap = job_operand[255:128];
        assign last_pass = job_valid;
    end else begin : two_passes
        logic             second_pass;
        logic             job_forward;
        logic [SLICE-1:0] pending_old;
        logic [15:0]      pending_plain_write;
        logic [15:0]      pending_cas_enable;

        always_ff @(posedge clock) begin
            if (!reset_n) begin
                second_pass <= 1'b0;
            end else begin
                second_pass <= job_valid;
            end
        end

        // Load the low half when the job arrives and the high half for the
        // second pass. The high half of the last result is written at the end
        // of that job's second pass, so it is forwarded at the reload.
        always_ff @(posedge clock) begin
            if (in_valid) begin
                job_forward <= in_forward;
                job_compare <= in_operand[127:0];
                job_swap <= in_operand[255:128];
                job_old <= in_forward ? out_new[SLICE-1:0] : in_old[SLICE-1:0];
                job_operand <= in_operand[SLICE-1:0];
                job_plain_write <= in_plain_write[15:0];
                job_cas_enable <= in_cas_enable[15:0];
                pending_old <= in_old[255:SLICE];
                pending_plain_write <= in_plain_write[31:16];
                pending_cas_enable <= in_cas_enable[31:16];
            end else if (job_valid) begin
                job_old <= job_forward ? out_new[255:SLICE] : pending_old;
                job_operand <= job_swap;
                job_plain_write <= pending_plain_write;
                job_cas_enable <= pending_cas_enable;
            end
        end

        assign last_pass = second_pass;
    end

    // Compute the lanes
    for (genvar unit = 0; unit < UNITS; unit++) begin : lane
        select_t     select;
        logic [31:0] old_word;
        logic [31:0] operand_word;
        logic [31:0] compare_word;
        logic [31:0] swap_word;
        logic [31:0] sum;
        logic        unsigned_less;
        logic        signed_less;
        logic        equal;
        logic        take_operand;
        logic [31:0] value;

        assign select = job_select[unit];
        assign old_word = job_old[32*unit +: 32];
        assign operand_word = job_operand[32*unit +: 32];
        assign compare_word = job_compare[32*(unit%4) +: 32];
        assign swap_word = job_swap[32*(unit%4) +: 32];

        // Use one adder and one comparator a lane. The signed order differs
        // from the unsigned one only when the signs differ.
        assign sum = old_word + operand_word;
        assign unsigned_less = old_word < operand_word;
        assign signed_less = (old_word[31] != operand_word[31]) ? old_word[31] : unsigned_less;
        assign equal = old_word == compare_word;

        // Select the lane value
        assign take_operand = select.swap
                           || (select.signed_min && !signed_less)
                           || (select.signed_max && signed_less)
                           || (select.unsigned_min && !unsigned_less)
                           || (select.unsigned_max && unsigned_less);
        assign value = ({32{select.sum}} & sum)
                     | ({32{select.bitwise_and}} & (old_word & operand_word))
                     | ({32{select.bitwise_or}} & (old_word | operand_word))
                     | ({32{select.bitwise_xor}} & (old_word ^ operand_word))
                     | ({32{select.cas}} & swap_word)
                     | ({32{select.choose}} & (take_operand ? operand_word : old_word));

        // Merge under the byte enables
        for (genvar byte_index = 0; byte_index < 4; byte_index++) begin : merge
            logic write;

            assign write = job_plain_write[4*unit+byte_index] || (job_cas_enable[4*unit+byte_index] && equal);
            assign new_slice[32*unit+8*byte_index +: 8] = write ? value[8*byte_index +: 8] : old_word[8*byte_index +: 8];
        end

        assign compare_failed[unit] = (job_cas_enable[4*unit +: 4] != 4'b0000) && !equal;
    end

    // Register the result
    always_ff @(posedge clock) begin
        if (!reset_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= last_pass;
        end
    end

    always_ff @(posedge clock) begin
        if (last_pass) begin
            out_side <= job_side;
        end
    end

    if (PASSES == 1) begin : single_result
        always_ff @(posedge clock) begin
            if (last_pass) begin
                out_new <= new_slice;
                out_old <= job_old;
                out_status <= {|compare_failed, job_unsupported};
            end
        end
    end else begin : two_pass_result
        logic low_failed;

        // Write the low halves at the end of the first pass. The second pass
        // forwards only from the high half, which still holds the last result.
        always_ff @(posedge clock) begin
            if (job_valid) begin
                out_new[SLICE-1:0] <= new_slice;
                out_old[SLICE-1:0] <= job_old;
                low_failed <= |compare_failed;
            end
            if (last_pass) begin
                out_new[255:SLICE] <= new_slice;
                out_old[255:SLICE] <= job_old;
                out_status <= {low_failed || (|compare_failed), job_unsupported};
            end
        end
    end

    // Jobs come at most every second cycle, and each leaves LATENCY cycles
    // later. A reset in any cycle of a job drops it, and a short one can fall
    // inside the job, so reset_n is checked in each of those cycles (LATENCY
    // is 2 or 3, which the three samples cover).
    no_back_to_back_jobs : assert property (@(posedge clock) disable iff (!reset_n) !(in_valid && $past(in_valid)));
    fixed_latency : assert property (@(posedge clock) disable iff (!reset_n)
        out_valid == ($past(in_valid, LATENCY) && $past(reset_n, LATENCY) && $past(reset_n, LATENCY - 1) && $past(reset_n)));

endmodule
