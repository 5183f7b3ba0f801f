// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

    localparam int CHAINS = 16;
    localparam int PATTERN_EXTRA = 64;
    localparam real SCAN_PERIOD = 10.000;

    // Chain lengths and output inversion, as traced from the netlist
    logic [15:0] chain_table [2 * CHAINS];
    int chain_length [CHAINS];
    bit chain_invert [CHAINS];

    // Run the functional clocks too. A flop that missed its test select would shift at their rate and fail.
    logic scan_clk = 1'b0;
    logic phy_clk_high = 1'b0;
    logic phy_clk_low = 1'b0;
    logic fabric_clk = 1'b0;

    always #(SCAN_PERIOD / 2) scan_clk = !scan_clk;
    always #0.5 fabric_clk = !fabric_clk;
    always #(1.250 / 2) phy_clk_high = !phy_clk_high;
    always #(1.667 / 2) phy_clk_low = !phy_clk_low;

    // Test mode, shifting, functional inputs idle
    logic        core_rst_n = 1'b1;
    logic        fabric_rst_n = 1'b1;
    logic        test_mode = 1'b1;
    logic        scan_enable = 1'b1;
    logic [15:0] scan_in = '0;
    logic        req_valid = 1'b0;
    logic [63:0] req_header = '0;
    logic [255:0] req_operand = '0;
    logic [31:0] req_byte_enable = '0;
    logic        rsp_ready = 1'b0;
    logic        ahb_hsel = 1'b0;
    logic [11:0] ahb_haddr = '0;
    logic [1:0]  ahb_htrans = 2'b00;
    logic        ahb_hwrite = 1'b0;
    logic [2:0]  ahb_hsize = 3'b010;
    logic [2:0]  ahb_hburst = 3'b000;
    logic [3:0]  ahb_hprot = 4'b0011;
    logic [31:0] ahb_hwdata = '0;
    logic        ahb_hready = 1'b1;
    logic [255:0] dfi_pc0_rddata = '0;
    logic        dfi_pc0_rddata_valid = 1'b0;
    logic [255:0] dfi_pc1_rddata = '0;
    logic        dfi_pc1_rddata_valid = 1'b0;
    logic        dfi_init_complete = 1'b1;
    logic [287:0] pass_in = '0;

    wire [15:0]  scan_out;
    wire         req_ready;
    wire         rsp_valid;
    wire [255:0] rsp_data;
    wire [15:0]  rsp_tag;
    wire [1:0]   rsp_status;
    wire         ahb_hreadyout;
    wire         ahb_hresp;
    wire [31:0]  ahb_hrdata;
    wire [39:0]  dfi_pc0_row;
    wire [31:0]  dfi_pc0_col;
    wire         dfi_pc0_cke;
    wire [255:0] dfi_pc0_wrdata;
    wire         dfi_pc0_wrdata_en;
    wire [31:0]  dfi_pc0_wrdata_mask;
    wire [39:0]  dfi_pc1_row;
    wire [31:0]  dfi_pc1_col;
    wire         dfi_pc1_cke;
    wire [255:0] dfi_pc1_wrdata;
    wire         dfi_pc1_wrdata_en;
    wire [31:0]  dfi_pc1_wrdata_mask;
    wire         dfi_init_start;
    wire [4:0]   dfi_frequency;
    wire [287:0] pass_out;

    matutum_amo dut (.*);

    // Pseudo-random pattern bit for a chain and cycle
    function automatic bit pattern(int chain, int cycle);
        logic [31:0] value;
        value = (cycle + 1) * 32'h9E3779B1 ^ (chain + 1) * 32'h85EBCA6B;
        value = value ^ (value >> 15);
        value = value * 32'h2C1B3C6D;
        value = value ^ (value >> 12);
        return value[7];
    endfunction

    int mismatches [CHAINS];
    int first_mismatch [CHAINS];
    int checked [CHAINS];
    int cycles;
    int longest;
    int failures;
    string table_file;
    logic expected;

    initial begin
        $timeformat(-9, 3, " ns", 12);

        // Read the chain table
        if (!$value$plusargs("chains=%s", table_file)) begin
            $display("FAIL scan_shift: no +chains=FILE given");
            $fatal(1);
        end
        $readmemh(table_file, chain_table);
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            chain_length[chain] = chain_table[2 * chain];
            chain_invert[chain] = chain_table[2 * chain + 1][0];
            if (chain_length[chain] > longest) begin
                longest = chain_length[chain];
            end
            first_mismatch[chain] = -1;
        end
        cycles = longest + PATTERN_EXTRA;
        $display("scan_shift: test_mode 1, scan_enable 1, %0d shift cycles of %0.1f ns", cycles, SCAN_PERIOD);

        // Drive each bit after a falling edge and check the outputs there, before the next rising edge
        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(negedge scan_clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (cycle >= chain_length[chain]) begin
                    expected = pattern(chain, cycle - chain_length[chain]) ^ chain_invert[chain];
                    checked[chain]++;
                    if (scan_out[chain] !== expected) begin
                        if (mismatches[chain] == 0) begin
                            first_mismatch[chain] = cycle;
                        end
                        mismatches[chain]++;
                    end
                end
                scan_in[chain] = pattern(chain, cycle);
            end
            if (cycle % 250 == 0) begin
                $display("scan_shift: cycle %0d of %0d, scan_out %b", cycle, cycles, scan_out);
            end
        end

        // Report each chain
        failures = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (mismatches[chain] == 0 && checked[chain] > 0) begin
                $display("  chain %2d: %5d flops, %0s, %0d bits out as shifted in",
                         chain, chain_length[chain], chain_invert[chain] ? "inverting" : "non-inverting", checked[chain]);
            end else begin
                failures++;
                $display("  chain %2d: %5d flops, %0s, %0d of %0d bits wrong, first at cycle %0d",
                         chain, chain_length[chain], chain_invert[chain] ? "inverting" : "non-inverting",
                         mismatches[chain], checked[chain], first_mismatch[chain]);
            end
        end

        if (failures == 0) begin
            $display("PASS scan_shift: %0d chains shift their pattern with the traced length and inversion", CHAINS);
            $finish;
        end else begin
            $display("FAIL scan_shift: %0d of %0d chains broken", failures, CHAINS);
            $fatal(1);
        end
    end

endmodule
