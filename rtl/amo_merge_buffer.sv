// Merge buffers and write data path

module amo_merge_buffer (
    input  logic clock,
    input  logic power_on_reset_n,
    input  logic test_mode,

    // ALU results
    input  logic         result_valid,
    input  logic         result_channel,
    input  logic [5:0]   result_address,
    input  logic [255:0] result_data,

    // Current value for a chained atomic
    input  logic         chain_read,
    input  logic         chain_read_channel,
    input  logic [5:0]   chain_read_address,
    input  logic         chain_load,
    output logic [255:0] chain_data,

    // Write burst reads
    input  logic [1:0]       burst_read,
    input  logic [1:0][5:0]  burst_address,
    input  logic [1:0][31:0] burst_mask,

    output logic [255:0] dfi_pc0_wrdata,
    output logic         dfi_pc0_wrdata_en,
    output logic [31:0]  dfi_pc0_wrdata_mask,
    output logic [255:0] dfi_pc1_wrdata,
    output logic         dfi_pc1_wrdata_en,
    output logic [31:0]  dfi_pc1_wrdata_mask
);

    // Port access per buffer, the ALU write first
    logic [1:0]        access;
    logic [1:0]        write;
    logic [1:0][5:0]   address;
    logic [1:0][255:0] read_data;

    always_comb begin
        for (int p = 0; p < 2; p++) begin
            write[p] = result_valid && result_channel == p[0];
            access[p] = write[p] || (chain_read && chain_read_channel == p[0]) || burst_read[p];
            if (write[p]) begin
                address[p] = result_address;
            end else if (chain_read && chain_read_channel == p[0]) begin
                address[p] = chain_read_address;
            end else begin
                address[p] = burst_address[p];
            end
        end
    end

    amo_sram_64x256 sram_merge0 (
        .clock(clock),
        .enable(access[0]),
        .write(write[0]),
        .address(address[0]),
        .write_data(result_data),
        .read_data(read_data[0])
    );

    amo_sram_64x256 sram_merge1 (
        .clock(clock),
        .enable(access[1]),
        .write(write[1]),
        .address(address[1]),
        .write_data(result_data),
        .read_data(read_data[1])
    );

    // Chained read data for the ALU
    logic chain_channel;
    logic chain_clock;

    always_ff @(posedge clock) begin
        if (chain_read) begin
            chain_channel <= chain_read_channel;
        end
    end

    amo_clock_gate chain_gate (
        .clock(clock),
        .enable(chain_load),
        .test_enable(test_mode),
        .gated_clock(chain_clock)
    );

    always_ff @(posedge chain_clock) begin
        chain_data <= read_data[chain_channel];
    end

    // Write data, one register beside the buffer and one at the port
    logic [1:0]       burst_data_valid;
    logic [1:0]       stage_valid;
    logic [1:0][31:0] burst_data_mask;
    logic [1:0][31:0] stage_mask;

    // Reset only at power-on, so that a burst follows its command
    always_ff @(posedge clock) begin
        if (!power_on_reset_n) begin
            burst_data_valid <= '0;
            stage_valid <= '0;
        end else begin
            burst_data_valid <= burst_read;
            stage_valid <= burst_data_valid;
        end
    end

    always_ff @(posedge clock) begin
        for (int p = 0; p < 2; p++) begin
            if (burst_read[p]) begin
                burst_data_mask[p] <= burst_mask[p];
            end
            if (burst_data_valid[p]) begin
                stage_mask[p] <= burst_data_mask[p];
            end
        end
    end

    for (genvar p = 0; p < 2; p++) begin : stage
        logic         data_clock;
        logic [255:0] data;

        amo_clock_gate data_gate (
            .clock(clock),
            .enable(burst_data_valid[p]),
            .test_enable(test_mode),
            .gated_clock(data_clock)
        );

        always_ff @(posedge data_clock) begin
            data <= read_data[p];
        end
    end

    // Port registers
    always_ff @(posedge clock) begin
        if (!power_on_reset_n) begin
            dfi_pc0_wrdata_en <= 1'b0;
            dfi_pc1_wrdata_en <= 1'b0;
            dfi_pc0_wrdata_mask <= '0;
            dfi_pc1_wrdata_mask <= '0;
        end else begin
            dfi_pc0_wrdata_en <= stage_valid[0];
            dfi_pc1_wrdata_en <= stage_valid[1];
            dfi_pc0_wrdata_mask <= stage_valid[0] ? stage_mask[0] : 32'd0;
            dfi_pc1_wrdata_mask <= stage_valid[1] ? stage_mask[1] : 32'd0;
        end
    end

    always_ff @(posedge clock) begin
        dfi_pc0_wrdata <= stage[0].data;
        dfi_pc1_wrdata <= stage[1].data;
    end

endmodule
