// Acknowledgment intake, upstream acknowledgment register and completion queue.
module crf_ackpath (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,

    // ACKNOWLEDGMENT IN
    input  logic [63:0]  ack_in_tdata,
    input  logic         ack_in_tvalid,
    output logic         ack_in_tready,
    input  logic         relay_open,
    output logic         ackin_valid,
    output logic [63:0]  ackin_tag,

    // RETIREMENT
    input  logic         retire_valid,
    input  logic         retire_ack,
    input  logic [63:0]  retire_ack_tag,
    input  logic [127:0] retire_completion,
    output logic         retire_ready,

    // ACKNOWLEDGMENT OUT AND COMPLETION
    output logic [63:0]  ack_out_tdata,
    output logic         ack_out_tvalid,
    input  logic         ack_out_tready,
    output logic [127:0] cpl_tdata,
    output logic         cpl_tvalid,
    input  logic         cpl_tready,

    // REGISTER BUS
    input  logic         reg_valid,
    input  logic         reg_write,
    input  logic [11:0]  reg_addr,
    input  logic [31:0]  reg_wdata,
    input  logic [3:0]   reg_wstrb,
    output logic [31:0]  reg_rdata
);

    localparam int ACK_DEPTH = 3;
    localparam int COMPLETION_DEPTH = 4;

    logic        gated_clk;
    logic        intake_clk;
    logic        gate_enable;
    logic        reset_copy;
    logic [2:0]  ack_count;
    logic [2:0]  completion_count;
    logic [31:0] completions;

    // CLOCK GATE
    always_ff @(posedge clk) begin
        reset_copy <= reset;
    end

    // ACKNOWLEDGMENT IN
    // The port registers have a gate of their own that the arriving valid
    // opens, so an acknowledgment never waits for the unit gate. Ready is the
    // record manager's pacing flop, and the top gates it with the port enable,
    // which rises with rx_tready.
    assign ack_in_tready = relay_open;

    crf_clock_gate u_intake_gate (
        .clk         (clk),
        .enable      (ack_in_tvalid | ackin_valid | reset_copy),
        .test_enable (scan_en),
        .gated_clk   (intake_clk)
    );

    always_ff @(posedge intake_clk) begin
        if (reset) begin
            ackin_valid <= 1'b0;
        end else begin
            ackin_valid <= ack_in_tvalid && relay_open;
        end
    end

    always_ff @(posedge intake_clk) begin
        if (ack_in_tvalid) begin
            ackin_tag <= ack_in_tdata;
        end
    end

    assign gate_enable = ack_out_tvalid | cpl_tvalid | retire_valid | reset_copy | reg_valid;

    crf_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // OUTPUT QUEUES
    crf_stream_queue #(
        .WIDTH (64),
        .DEPTH (ACK_DEPTH)
    ) u_ack_queue (
        .clk       (gated_clk),
        .reset     (reset),
        .push      (retire_valid && retire_ack),
        .push_data (retire_ack_tag),
        .valid     (ack_out_tvalid),
        .data      (ack_out_tdata),
        .ready     (ack_out_tready),
        .count     (ack_count)
    );

    crf_stream_queue #(
        .WIDTH (128),
        .DEPTH (COMPLETION_DEPTH)
    ) u_completion_queue (
        .clk       (gated_clk),
        .reset     (reset),
        .push      (retire_valid),
        .push_data (retire_completion),
        .valid     (cpl_tvalid),
        .data      (cpl_tdata),
        .ready     (cpl_tready),
        .count     (completion_count)
    );

    // A retired record arrives one cycle after this promise and is always
    // taken. The room is counted without the pops of this cycle, so that no
    // port ready reaches the record macros.
    assign retire_ready = ack_count + {2'd0, retire_valid && retire_ack} < 3'(ACK_DEPTH)
                       && completion_count + {2'd0, retire_valid} < 3'(COMPLETION_DEPTH);

    // COMPLETIONS REGISTER
    always_ff @(posedge gated_clk) begin
        if (reset) begin
            completions <= 32'd0;
        end else if (cpl_tvalid && cpl_tready) begin
            completions <= completions + 32'd1;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (reset) begin
            reg_rdata <= 32'd0;
        end else if (reg_valid) begin
            reg_rdata <= !reg_write && reg_addr[11:2] == 10'h007 ? completions : 32'd0;
        end
    end

endmodule
