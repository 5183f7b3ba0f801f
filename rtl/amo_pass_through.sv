// Neighbour read-return stage

module amo_pass_through (
    input  logic         clock,
    input  logic [287:0] pass_in,
    output logic [287:0] pass_out
);

    always_ff @(posedge clock) begin
        pass_out <= pass_in;
    end

endmodule
