// Queue entry free list

module amo_free_list (
    input  logic       clock,
    input  logic       reset_n,
    input  logic       odd,
    input  logic       allocate,
    input  logic       release_valid,
    input  logic [7:0] release_entry,
    output logic       available,
    output logic [7:0] free_entry,
    output logic [8:0] used_count
);

    logic [255:0] used;
    logic [255:0] free_onehot;
    logic [7:0]   first_free;
    logic         any_free;

    // Find the lowest free entry
    always_comb begin
        first_free = '0;
        any_free = 1'b0;
        for (int i = 255; i >= 0; i--) begin
            if (!used[i]) begin
                first_free = i[7:0];
                any_free = 1'b1;
            end
        end
    end

    assign free_onehot = 256'd1 << free_entry;

    // Search in odd cycles, allocate in even ones
    always_ff @(posedge clock) begin
        if (!reset_n) begin
            available <= 1'b0;
            free_entry <= '0;
        end else if (odd) begin
            available <= any_free;
            free_entry <= first_free;
        end else if (allocate) begin
            available <= 1'b0;
        end
    end

    // Track used entries
    always_ff @(posedge clock) begin
        if (!reset_n) begin
            used <= '0;
        end else begin
            for (int i = 0; i < 256; i++) begin
                if (allocate && free_onehot[i]) begin
                    used[i] <= 1'b1;
                end else if (release_valid && release_entry == i[7:0]) begin
                    used[i] <= 1'b0;
                end
            end
        end
    end

    // Count queued atomics
    always_ff @(posedge clock) begin
        if (!reset_n) begin
            used_count <= '0;
        end else if (allocate && !release_valid) begin
            used_count <= used_count + 9'd1;
        end else if (release_valid && !allocate) begin
            used_count <= used_count - 9'd1;
        end
    end

endmodule
