// Read return and ALU operands

module amo_read_return (
    input  logic          clock,
    input  logic          test_mode,

    input  logic [255:0]  dfi_pc0_rddata,
    input  logic          dfi_pc0_rddata_valid,
    input  logic [255:0]  dfi_pc1_rddata,
    input  logic          dfi_pc1_rddata_valid,

    // Operand and byte enables from the queue
    input  logic          operand_load,
    input  logic [255:0]  operand_data,
    input  logic [31:0]   byte_enable_data,

    // Old value selection
    input  logic          use_read,
    input  logic          read_channel,
    input  logic [255:0]  chain_data,

    output logic [255:0]  alu_old,
    output logic [255:0]  alu_operand,
    output logic [31:0]   alu_byte_enable
);

    // Port registers, clocked only for a valid burst
    logic [255:0] read_data0;
    logic [255:0] read_data1;
    logic [1:0]   read_clock;

    amo_clock_gate read_gate0 (
        .clock(clock),
        .enable(dfi_pc0_rddata_valid),
        .test_enable(test_mode),
        .gated_clock(read_clock[0])
    );

    amo_clock_gate read_gate1 (
        .clock(clock),
        .enable(dfi_pc1_rddata_valid),
        .test_enable(test_mode),
        .gated_clock(read_clock[1])
    );

    always_ff @(posedge read_clock[0]) begin
        read_data0 <= dfi_pc0_rddata;
    end

    always_ff @(posedge read_clock[1]) begin
        read_data1 <= dfi_pc1_rddata;
    end

    // Operand registers, loaded the cycle after the queue read
    logic operand_clock;

    amo_clock_gate operand_gate (
        .clock(clock),
        .enable(operand_load),
        .test_enable(test_mode),
        .gated_clock(operand_clock)
    );

    always_ff @(posedge operand_clock) begin
        alu_operand <= operand_data;
        alu_byte_enable <= byte_enable_data;
    end

    assign alu_old = !use_read ? chain_data : read_channel ? read_data1 : read_data0;

endmodule
