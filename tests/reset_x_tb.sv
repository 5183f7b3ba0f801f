// Four-state reset testbench

`timescale 1ns / 1ps

module reset_x_tb;

    // Clock periods in ns
    localparam real HIGH_PERIOD = 1.250;
    localparam real LOW_PERIOD = 1.667;
    localparam real FABRIC_PERIOD = 1.000;
    localparam real SCAN_PERIOD = 10.000;

    // Reset length and checked window, in cycles of the slower PLL clock
    localparam int RESET_CYCLES = 32;
    localparam int CHECK_CYCLES = 600;

    logic phy_clk_high = 1'b0;
    logic phy_clk_low = 1'b0;
    logic fabric_clk = 1'b0;
    logic scan_clk = 1'b0;
    logic core_rst_n;
    logic fabric_rst_n;

    always #(HIGH_PERIOD / 2) phy_clk_high = !phy_clk_high;
    always #(FABRIC_PERIOD / 2) fabric_clk = !fabric_clk;
    always #(SCAN_PERIOD / 2) scan_clk = !scan_clk;

    // Start the low-rate clock out of phase with the others
    initial begin
        #0.3;
        forever #(LOW_PERIOD / 2) phy_clk_low = !phy_clk_low;
    end

    // Idle inputs
    logic        test_mode = 1'b0;
    logic        scan_enable = 1'b0;
    logic [15:0] scan_in = '0;
    logic        req_valid = 1'b0;
    logic [63:0] req_header = '0;
    logic [255:0] req_operand = '0;
    logic [31:0] req_byte_enable = '0;
    logic        rsp_ready = 1'b1;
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

    // Outputs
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

    // Control outputs, which must be known after reset
    localparam int CONTROLS = 15;

    string control_name [CONTROLS] = '{
        "req_ready", "rsp_valid", "ahb_hreadyout", "ahb_hresp",
        "dfi_pc0_row", "dfi_pc0_col", "dfi_pc0_cke", "dfi_pc0_wrdata_en",
        "dfi_pc1_row", "dfi_pc1_col", "dfi_pc1_cke", "dfi_pc1_wrdata_en",
        "dfi_init_start", "dfi_frequency", "pass_out"
    };

    // Data outputs, reported but allowed to stay unknown
    localparam int DATA = 9;

    string data_name [DATA] = '{
        "rsp_data", "rsp_tag", "rsp_status", "ahb_hrdata",
        "dfi_pc0_wrdata", "dfi_pc0_wrdata_mask", "dfi_pc1_wrdata", "dfi_pc1_wrdata_mask",
        "scan_out"
    };

    logic [287:0] control [CONTROLS];
    logic [255:0] data [DATA];

    always_comb begin
        control[0] = 288'(req_ready);
        control[1] = 288'(rsp_valid);
        control[2] = 288'(ahb_hreadyout);
        control[3] = 288'(ahb_hresp);
        control[4] = 288'(dfi_pc0_row);
        control[5] = 288'(dfi_pc0_col);
        control[6] = 288'(dfi_pc0_cke);
        control[7] = 288'(dfi_pc0_wrdata_en);
        control[8] = 288'(dfi_pc1_row);
        control[9] = 288'(dfi_pc1_col);
        control[10] = 288'(dfi_pc1_cke);
        control[11] = 288'(dfi_pc1_wrdata_en);
        control[12] = 288'(dfi_init_start);
        control[13] = 288'(dfi_frequency);
        control[14] = pass_out;
        data[0] = rsp_data;
        data[1] = 256'(rsp_tag);
        data[2] = 256'(rsp_status);
        data[3] = 256'(ahb_hrdata);
        data[4] = dfi_pc0_wrdata;
        data[5] = 256'(dfi_pc0_wrdata_mask);
        data[6] = dfi_pc1_wrdata;
        data[7] = 256'(dfi_pc1_wrdata_mask);
        data[8] = 256'(scan_out);
    end

    int misses [CONTROLS];
    real first_miss [CONTROLS];
    int data_unknown [DATA];
    int samples = 0;
    bit checking = 1'b0;

    // Sample every output between the edges of the fabric and high-rate clocks
    always @(negedge fabric_clk or negedge phy_clk_high) begin
        if (checking) begin
            samples++;
            for (int index = 0; index < CONTROLS; index++) begin
                if ((^control[index]) === 1'bx) begin
                    if (misses[index] == 0) begin
                        first_miss[index] = $realtime;
                    end
                    misses[index]++;
                end
            end
            for (int index = 0; index < DATA; index++) begin
                if ((^data[index]) === 1'bx) begin
                    data_unknown[index]++;
                end
            end
        end
    end

    int failures;
    real release_time;

    initial begin
        $timeformat(-9, 3, " ns", 12);

        // Assert both resets from time zero, with every flop unknown
        core_rst_n = 1'b0;
        fabric_rst_n = 1'b0;
        $display("reset_x: both resets asserted for %0d cycles of phy_clk_low", RESET_CYCLES);
        repeat (RESET_CYCLES) @(posedge phy_clk_low);

        // Release both together, away from any clock edge
        #0.1;
        core_rst_n = 1'b1;
        fabric_rst_n = 1'b1;
        release_time = $realtime;
        checking = 1'b1;
        $display("reset_x: both resets released at %t", release_time);

        // Run through the power-on sequence of the controller
        for (int step = 1; step <= 6; step++) begin
            repeat (CHECK_CYCLES / 6) @(posedge phy_clk_low);
            $display("reset_x: %t, %0d samples, cke %b %b, init_start %b, req_ready %b",
                     $realtime, samples, dfi_pc0_cke, dfi_pc1_cke, dfi_init_start, req_ready);
        end
        checking = 1'b0;

        // Report every checked output
        failures = 0;
        $display("reset_x: control outputs, %0d samples after release", samples);
        for (int index = 0; index < CONTROLS; index++) begin
            if (misses[index] == 0) begin
                $display("  %-20s known   last value %0h", control_name[index], control[index]);
            end else begin
                failures++;
                $display("  %-20s UNKNOWN in %0d samples, first at %t, last value %0h",
                         control_name[index], misses[index], first_miss[index], control[index]);
            end
        end
        $display("reset_x: data outputs, allowed to be unknown");
        for (int index = 0; index < DATA; index++) begin
            $display("  %-20s unknown in %0d of %0d samples", data_name[index], data_unknown[index], samples);
        end

        if (failures == 0) begin
            $display("PASS reset_x: %0d control outputs known after reset", CONTROLS);
            $finish;
        end else begin
            $display("FAIL reset_x: %0d of %0d control outputs unknown after reset", failures, CONTROLS);
            $fatal(1);
        end
    end

endmodule
