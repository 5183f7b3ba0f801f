// fakeram_256x64 model

module fakeram_256x64 (
    output logic [63:0]    rd_out,
    input  logic [7:0]     addr_in,
    input  logic           we_in,
    input  logic [63:0]    wd_in,
    input  logic           clk,
    input  logic           ce_in
);

    logic [63:0] memory [256];

    // Store the write data as is, where the kit model ORs it into the old word
    always_ff @(posedge clk) begin
        if (ce_in && we_in) begin
            memory[addr_in] <= wd_in;
        end
    end

    // Leave the output unknown after a write or an idle cycle, so that data is only used the cycle after a read
    always_ff @(posedge clk) begin
        if (ce_in && !we_in) begin
            rd_out <= memory[addr_in];
        end else begin
            rd_out <= 'x;
        end
    end

endmodule
