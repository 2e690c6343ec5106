// Reset synchroniser that asserts and releases on the local clock.
module crf_reset_sync (
    input  logic clk,
    input  logic reset_n_raw,
    input  logic scan_mode,
    output logic reset
);

    logic [2:0] stages;

    // SAMPLE RAW RESET
    // The raw reset is sampled as data, so assertion also waits for the clock.
    always_ff @(posedge clk) begin
        stages <= {stages[1:0], ~reset_n_raw};
    end

    // SCAN BYPASS
    assign reset = scan_mode ? ~reset_n_raw : stages[2];

endmodule
