// Old values to the response link

module amo_response #(
    parameter int ALU_LATENCY = 2
) (
    input  logic clock,
    input  logic reset_n,
    input  logic odd,

    // Slot reserved at the pick
    input  logic reserve,
    output logic space,

    // ALU results in completion order
    input  logic         result_valid,
    input  logic [255:0] result_old,
    input  logic [1:0]   result_status,
    input  logic [15:0]  result_tag,

    // Response FIFO
    output logic         push_valid,
    input  logic         push_ready,
    output logic [273:0] push_data
);

    // Results are written in one parity, responses read in the other
    localparam logic READ_PARITY = ALU_LATENCY % 2 == 1;

    logic [5:0]        write_pointer;
    logic [5:0]        read_pointer;
    logic [6:0]        stored;
    logic [6:0]        reserved;
    logic [63:0][15:0] tag;
    logic [63:0][1:0]  status;

    // Read when the holding register will be free
    logic read;
    logic hold_valid;
    logic read_pending;

    assign read = odd == READ_PARITY && stored != '0 && (!hold_valid || push_ready) && !read_pending;

    logic [255:0] old_value;

    amo_sram_64x256 sram_old_value (
        .clock(clock),
        .enable(result_valid || read),
        .write(result_valid),
        .address(result_valid ? write_pointer : read_pointer),
        .write_data(result_old),
        .read_data(old_value)
    );

    always_ff @(posedge clock) begin
        if (result_valid) begin
            tag[write_pointer] <= result_tag;
            status[write_pointer] <= result_status;
        end
    end

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            write_pointer <= '0;
            read_pointer <= '0;
            stored <= '0;
            reserved <= '0;
            read_pending <= 1'b0;
        end else begin
            write_pointer <= write_pointer + {5'd0, result_valid};
            read_pointer <= read_pointer + {5'd0, read};
            stored <= stored + {6'd0, result_valid} - {6'd0, read};
            reserved <= reserved + {6'd0, reserve} - {6'd0, read};
            read_pending <= read;
        end
    end

    assign space = reserved < 7'd63;

    // Holding register in front of the response FIFO
    logic [17:0] hold_side;

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            hold_valid <= 1'b0;
        end else if (read_pending) begin
            hold_valid <= 1'b1;
        end else if (push_ready) begin
            hold_valid <= 1'b0;
        end
    end

    always_ff @(posedge clock) begin
        if (read) begin
            hold_side <= {status[read_pointer], tag[read_pointer]};
        end
    end

    logic [255:0] hold_data;

    always_ff @(posedge clock) begin
        if (read_pending) begin
            hold_data <= old_value;
        end
    end

    assign push_valid = hold_valid;
    assign push_data = {hold_side, hold_data};

endmodule
