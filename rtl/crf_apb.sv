// APB4 slave and the request side of the register handshake.
module crf_apb (
    input  logic        apb_clk,
    input  logic        apb_reset,
    input  logic        scan_en,

    // APB4
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [11:2] apb_paddr,
    input  logic [31:0] apb_pwdata,
    input  logic [3:0]  apb_pstrb,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,

    // HANDSHAKE
    output logic        apb_request,
    output logic        held_write,
    output logic [11:2] held_addr,
    output logic [31:0] held_wdata,
    output logic [3:0]  held_wstrb,
    input  logic        core_ack,
    input  logic [31:0] response_rdata,
    input  logic        response_error
);

    logic gated_clk;
    logic ack_seen;  // core_ack on apb_clk
    logic start;
    logic finish;

    // ACKNOWLEDGE SYNCHRONISER
    // Left out of the APB reset, so after that reset no new request starts
    // while the core still acknowledges one it took before.
    crf_sync #(.WIDTH(1)) u_ack_sync (
        .clk   (apb_clk),
        .reset (1'b0),
        .d     (core_ack),
        .q     (ack_seen)
    );

    // UNIT CLOCK GATE
    crf_clock_gate u_clock_gate (
        .clk         (apb_clk),
        .enable      (apb_psel | apb_request | apb_pready | apb_reset),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    assign start  = apb_psel & apb_penable & ~apb_request & ~ack_seen & ~apb_pready & ~apb_reset;
    assign finish = apb_request & ack_seen;

    // HELD REQUEST
    // These registers change only while the request and its acknowledge are
    // both low, so they are stable whenever the core samples them.
    always_ff @(posedge gated_clk) begin
        if (start) begin
            held_write <= apb_pwrite;
            held_addr  <= apb_paddr;
            held_wdata <= apb_pwdata;
            held_wstrb <= apb_pstrb;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (apb_reset) begin
            apb_request <= 1'b0;
        end else if (start) begin
            apb_request <= 1'b1;
        end else if (finish) begin
            apb_request <= 1'b0;
        end
    end

    // COMPLETION
    always_ff @(posedge gated_clk) begin
        if (finish) begin
            apb_prdata <= response_rdata;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (apb_reset) begin
            apb_pslverr <= 1'b0;
        end else if (finish) begin
            apb_pslverr <= response_error;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (apb_reset) begin
            apb_pready <= 1'b0;
        end else begin
            apb_pready <= finish;
        end
    end

endmodule
