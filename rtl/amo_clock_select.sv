// Fabric clock test select

module amo_clock_select (
    input  logic clock,
    input  logic scan_clock,
    input  logic test_mode,
    output logic clock_out
);

    logic test_mode_n;

    // Select the scan clock in test mode, with one gate between each pin and the tree
    INVx1_ASAP7_75t_SL test_mode_inverter (
        .A (test_mode),
        .Y (test_mode_n)
    );

    AO22x2_ASAP7_75t_SL output_gate (
        .A1 (clock),
        .A2 (test_mode_n),
        .B1 (scan_clock),
        .B2 (test_mode),
        .Y  (clock_out)
    );

endmodule
