// Request FIFO

module amo_request_fifo (
    input  logic         fabric_clock,
    input  logic         fabric_reset_n,
    input  logic         core_clock,
    input  logic         core_reset_n,
    input  logic         test_mode,
    input  logic         core_ready,
    input  logic         push_valid,
    output logic         push_ready,
    input  logic [351:0] push_data,
    output logic         pop_valid,
    input  logic         pop_ready,
    output logic [351:0] pop_data,
    output logic [351:0] pop_following,
    output logic         pop_advance
);

    amo_async_fifo #(
        .WIDTH        (352),
        .DEPTH        (4),
        .PUSH_STAGE   (1'b1),
        .POP_PAIR     (1'b0)
    ) fifo (
        .push_clock   (fabric_clock),
        .push_reset_n (fabric_reset_n),
        .pop_clock    (core_clock),
        .pop_reset_n  (core_reset_n),
        .test_mode    (test_mode),
        .pop_open     (core_ready),
        .push_valid   (push_valid),
        .push_ready   (push_ready),
        .push_data    (push_data),
        .pop_valid    (pop_valid),
        .pop_ready    (pop_ready),
        .pop_data     (pop_data),
        .pop_following(pop_following),
        .pop_advance  (pop_advance)
    );

endmodule
