// Sixteen-way round-robin picker that chooses the first request after the pointer.
module crf_round_robin16 (
    input  logic [15:0] request,
    input  logic [3:0]  pointer,      // last choice, searched from the slot above
    output logic        found,
    output logic        upper_found,  // a request lies above the pointer
    output logic [3:0]  choice,
    output logic [15:0] choice_onehot
);

    logic [15:0] upper;
    logic [15:0] pool;

    assign upper = request & (16'hFFFE << pointer);
    assign upper_found = |upper;
    assign found = |request;
    assign pool = upper_found ? upper : request;
    assign choice_onehot = pool & (~pool + 16'd1);

    always_comb begin
        choice = 4'd0;
        for (int i = 0; i < 16; i++) begin
            if (choice_onehot[i]) begin
                choice = choice | 4'(i);
            end
        end
    end

endmodule
