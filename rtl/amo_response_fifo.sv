// Response FIFO

module amo_response_fifo (
    input  logic         core_clock,
    input  logic         core_reset_n,
    input  logic         fabric_clock,
    input  logic         fabric_reset_n,
    input  logic         test_mode,
    input  logic         push_valid,
    output logic         push_ready,
    input  logic [273:0] push_data,
    output logic         pop_valid,
    input  logic         pop_ready,
    output logic [273:0] pop_data
);

    amo_async_fifo #(
        .WIDTH        (274),
        .DEPTH        (4),
        .PUSH_STAGE   (1'b0),
        .POP_PAIR     (1'b1)
    ) fifo (
        .push_clock   (core_clock),
        .push_reset_n (core_reset_n),
        .pop_clock    (fabric_clock),
        .pop_reset_n  (fabric_reset_n),
        .test_mode    (test_mode),
        .pop_open     (1'b1),
        .push_valid   (push_valid),
        .push_ready   (push_ready),
        .push_data    (push_data),
        .pop_valid    (pop_valid),
        .pop_ready    (pop_ready),
        .pop_data     (pop_data),
        .pop_following(),
        .pop_advance  ()
    );

endmodule
