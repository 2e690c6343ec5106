// Reset synchronisers, core reset sequencing, stream port gating and the reset epoch.
module crf_reset_ctrl (
    input  logic       clk,
    input  logic       apb_clk,
    input  logic       rst_n,
    input  logic       apb_rst_n,
    input  logic       scan_mode,
    input  logic       drain_busy,
    input  logic       epoch_write,
    input  logic [7:0] epoch_value,
    output logic       core_reset,
    output logic       full_reset,
    output logic       apb_reset,
    output logic       port_run,
    output logic [7:0] epoch,
    output logic [7:0] tag_epoch
);

    logic reset_request;  // rst_n seen on clk
    logic full_seen;      // the current core reset began as a full reset
    logic core_leaving;

    // SYNCHRONISERS
    crf_reset_sync u_core_sync (
        .clk         (clk),
        .reset_n_raw (rst_n),
        .scan_mode   (scan_mode),
        .reset       (reset_request)
    );

    // Both resets low together is a full reset, so the raw input is their OR.
    crf_reset_sync u_full_sync (
        .clk         (clk),
        .reset_n_raw (rst_n | apb_rst_n),
        .scan_mode   (scan_mode),
        .reset       (full_reset)
    );

    crf_reset_sync u_apb_sync (
        .clk         (apb_clk),
        .reset_n_raw (apb_rst_n),
        .scan_mode   (scan_mode),
        .reset       (apb_reset)
    );

    // CORE RESET
    // The drain keeps the core in reset after rst_n is released.
    always_ff @(posedge clk) begin
        core_reset <= reset_request | drain_busy | full_reset;
    end

    // PORT GATE
    // The request is one cycle ahead of core_reset, so no stream transfer is
    // taken on the edge at which the core enters reset.
    assign port_run = ~(reset_request | core_reset);

    // EPOCH
    assign core_leaving = core_reset & ~reset_request & ~drain_busy & ~full_reset;

    always_ff @(posedge clk) begin
        if (full_reset) begin
            full_seen <= 1'b1;
        end else if (core_leaving) begin
            full_seen <= 1'b0;
        end
    end

    // The exit from a full reset leaves the epoch at 0. A write comes only
    // outside the core reset, so it never meets the advance.
    always_ff @(posedge clk) begin
        if (full_reset) begin
            epoch <= 8'd0;
        end else if (epoch_write) begin
            epoch <= epoch_value;
        end else if (core_leaving && !full_seen) begin
            epoch <= epoch + 8'd1;
        end
    end

    // An EPOCH write is judged against the free count of the cycle before it
    // lands, so a header accepted at the edge that writes the epoch takes the
    // new one into its tag.
    assign tag_epoch = epoch_write ? epoch_value : epoch;

endmodule
