// Core clock mux

module amo_clock_mux (
    input  logic clock_high,
    input  logic clock_low,
    input  logic scan_clock,
    input  logic test_mode,
    input  logic power_on_reset_n,
    input  logic select_low,
    output logic high_enabled,
    output logic low_enabled,
    output logic clock_core
);

    logic test_mode_n;
    logic select_low_n;
    logic clock_high_n;
    logic clock_low_n;
    logic request_high_n;
    logic request_high_first;
    logic request_high_second_n;
    logic enable_high;
    logic request_low_n;
    logic request_low_first;
    logic request_low_second_n;
    logic enable_low;
    logic enable_high_gated;
    logic enable_low_gated;

    // The flops have only an inverted output, so the request alternates in
    // polarity along each chain, and each flop's reset or set pin is chosen to
    // give high rate selected and enabled at power-on. Select must not change
    // again until the newly selected side is enabled.

    // Invert the static and clock inputs
    INVx1_ASAP7_75t_SL test_mode_inverter (
        .A (test_mode),
        .Y (test_mode_n)
    );

    INVx1_ASAP7_75t_SL select_inverter (
        .A (select_low),
        .Y (select_low_n)
    );

    INVx1_ASAP7_75t_SL clock_high_inverter (
        .A (clock_high),
        .Y (clock_high_n)
    );

    INVx1_ASAP7_75t_SL clock_low_inverter (
        .A (clock_low),
        .Y (clock_low_n)
    );

    // High side: request once the low side has let go
    OR3x1_ASAP7_75t_SL request_high_gate (
        .A (select_low),
        .B (enable_low),
        .C (test_mode),
        .Y (request_high_n)
    );

    DFFASRHQNx1_ASAP7_75t_SL sync_high_first (
        .CLK    (clock_high),
        .D      (request_high_n),
        .RESETN (power_on_reset_n),
        .SETN   (1'b1),
        .QN     (request_high_first)
    );

    DFFASRHQNx1_ASAP7_75t_SL sync_high_second (
        .CLK    (clock_high),
        .D      (request_high_first),
        .RESETN (1'b1),
        .SETN   (power_on_reset_n),
        .QN     (request_high_second_n)
    );

    DFFASRHQNx1_ASAP7_75t_SL enable_high_flop (
        .CLK    (clock_high_n),
        .D      (request_high_second_n),
        .RESETN (power_on_reset_n),
        .SETN   (1'b1),
        .QN     (enable_high)
    );

    // Low side: request once the high side has let go
    OR3x1_ASAP7_75t_SL request_low_gate (
        .A (select_low_n),
        .B (enable_high),
        .C (test_mode),
        .Y (request_low_n)
    );

    DFFASRHQNx1_ASAP7_75t_SL sync_low_first (
        .CLK    (clock_low),
        .D      (request_low_n),
        .RESETN (1'b1),
        .SETN   (power_on_reset_n),
        .QN     (request_low_first)
    );

    DFFASRHQNx1_ASAP7_75t_SL sync_low_second (
        .CLK    (clock_low),
        .D      (request_low_first),
        .RESETN (power_on_reset_n),
        .SETN   (1'b1),
        .QN     (request_low_second_n)
    );

    DFFASRHQNx1_ASAP7_75t_SL enable_low_flop (
        .CLK    (clock_low_n),
        .D      (request_low_second_n),
        .RESETN (1'b1),
        .SETN   (power_on_reset_n),
        .QN     (enable_low)
    );

    // Drop both enables at once in test mode
    AND2x2_ASAP7_75t_SL enable_high_gate (
        .A (enable_high),
        .B (test_mode_n),
        .Y (enable_high_gated)
    );

    AND2x2_ASAP7_75t_SL enable_low_gate (
        .A (enable_low),
        .B (test_mode_n),
        .Y (enable_low_gated)
    );

    // Form the core clock in one gate
    AO222x2_ASAP7_75t_SL output_gate (
        .A1 (clock_high),
        .A2 (enable_high_gated),
        .B1 (clock_low),
        .B2 (enable_low_gated),
        .C1 (scan_clock),
        .C2 (test_mode),
        .Y  (clock_core)
    );

    assign high_enabled = enable_high;
    assign low_enabled = enable_low;

endmodule
