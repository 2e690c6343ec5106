// Register responder on clk, global registers and the register bus.
module crf_regs #(
    parameter int CHAIN_COUNT = 16
) (
    input  logic        clk,
    input  logic        full_reset,
    input  logic        scan_en,
    input  logic        core_reset,
    input  logic [7:0]  epoch,
    input  logic [8:0]  free_count,

    // HANDSHAKE
    input  logic        apb_request,
    input  logic        held_write,
    input  logic [11:2] held_addr,
    input  logic [31:0] held_wdata,
    input  logic [3:0]  held_wstrb,
    output logic        core_ack,
    output logic [31:0] response_rdata,
    output logic        response_error,

    // REGISTER BUS
    output logic        epoch_write,
    output logic [7:0]  epoch_value,
    output logic        reg_valid,
    output logic        reg_write,
    output logic [11:0] reg_addr,
    output logic [31:0] reg_wdata,
    output logic [3:0]  reg_wstrb,
    input  logic [31:0] order_rdata,
    input  logic [31:0] records_rdata,
    input  logic [31:0] ackpath_rdata
);

    localparam logic [31:0] BLOCK_ID = 32'h43524601;

    localparam logic [11:0] CHAIN_BASE  = 12'h100;
    localparam logic [11:0] CHAIN_END   = 12'h100 + 12'(32 * CHAIN_COUNT);
    localparam logic [11:0] QUOTA_BASE  = 12'h600;
    localparam logic [11:0] QUOTA_END   = 12'h600 + 12'(4 * CHAIN_COUNT);

    logic        request_seen;  // apb_request on clk
    logic        decode_step;   // held request copied, address decoded
    logic        bus_step;      // cycle t of an access
    logic        read_step;     // cycle t + 1
    logic        rejected;      // refused at the decode step
    logic        bus_valid;
    logic        busy;
    logic        capture;
    logic        in_map;
    logic        control_write;  // chain CTRL write that sets enable or active
    logic        refused;
    logic        epoch_marked;   // EPOCH written since the last reset
    logic        epoch_refused;
    logic        epoch_access;
    logic        bus_error;
    logic [11:2] word_addr;
    logic [31:0] own_rdata;
    logic        reset_copy;
    logic        gated_clk;

    // REQUEST SYNCHRONISER
    crf_sync #(.WIDTH(1)) u_request_sync (
        .clk   (clk),
        .reset (full_reset),
        .d     (apb_request),
        .q     (request_seen)
    );

    assign busy    = decode_step | bus_step | read_step | core_ack;
    assign capture = request_seen & ~busy;

    // UNIT CLOCK GATE
    // The synchroniser above stays on the free clock, so a request is always
    // seen; everything below wakes on it.
    always_ff @(posedge clk) begin
        reset_copy <= full_reset | core_reset;
    end

    crf_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (request_seen | busy | reset_copy),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // REQUEST CAPTURE
    // The held request is stable while request_seen is high and core_ack low.
    // It is copied once, under the synchronised enable alone, and everything
    // after this point works on clk registers.
    always_ff @(posedge gated_clk) begin
        if (capture) begin
            reg_write <= held_write;
            word_addr <= held_addr;
            reg_wdata <= held_wdata;
            reg_wstrb <= held_wstrb;
        end
    end

    assign reg_addr = {word_addr, 2'b00};

    // ADDRESS MAP
    always_comb begin
        in_map = 1'b0;
        if (reg_addr <= 12'h020) begin
            in_map = 1'b1;
        end
        if (reg_addr >= CHAIN_BASE && reg_addr < CHAIN_END) begin
            in_map = 1'b1;
        end
        if (reg_addr >= QUOTA_BASE && reg_addr < QUOTA_END) begin
            in_map = 1'b1;
        end
    end

    // CHAINS LOCKED UNTIL EPOCH WRITE
    // After a reset the successor may still hold acknowledgments from before
    // it, and after a full reset the generations start again from 0. No chain
    // starts until software has set a fresh epoch.
    assign control_write = reg_write & reg_addr >= CHAIN_BASE & reg_addr < CHAIN_END & reg_addr[4:0] == 5'd0
                         & reg_wstrb[0] & (reg_wdata[0] | reg_wdata[2]);
    assign refused = control_write & ~epoch_marked;

    // ACCESS STEPS
    always_ff @(posedge gated_clk) begin
        if (full_reset) begin
            decode_step <= 1'b0;
            bus_valid   <= 1'b0;
            bus_step    <= 1'b0;
            read_step   <= 1'b0;
        end else begin
            decode_step <= capture;
            bus_valid   <= decode_step & in_map & ~refused & ~core_reset;
            bus_step    <= decode_step;
            read_step   <= bus_step;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (decode_step) begin
            rejected <= ~in_map | refused | core_reset;
        end
    end

    // The units apply a write at the end of the bus step unless the core is
    // in reset then, so the error is settled in that step too. A core reset
    // that starts in the read step leaves an applied write ending normally.
    assign reg_valid = bus_valid & ~core_reset;
    assign bus_error = rejected | core_reset | epoch_refused;

    // EPOCH
    // A new epoch while records are allocated would leave their
    // acknowledgments stale, so the write is taken only with every record
    // free. The free count of the bus step covers every allocation up to its
    // start, and a header accepted at the edge that writes the epoch takes
    // the new one into its tag.
    assign epoch_access = reg_valid & reg_write & reg_addr == 12'h020 & reg_wstrb[0];
    assign epoch_refused = epoch_access & free_count != 9'd256;
    assign epoch_write = epoch_access & free_count == 9'd256;
    assign epoch_value = reg_wdata[7:0];

    always_ff @(posedge gated_clk) begin
        if (full_reset || core_reset) begin
            epoch_marked <= 1'b0;
        end else if (epoch_write) begin
            epoch_marked <= 1'b1;
        end
    end

    // OWN REGISTERS
    always_comb begin
        case (reg_addr)
            12'h000: own_rdata = BLOCK_ID;
            12'h004: own_rdata = {14'd0, epoch_marked, free_count, epoch};
            12'h00C: own_rdata = 32'(CHAIN_COUNT);
            12'h020: own_rdata = {24'd0, epoch};
            default: own_rdata = 32'd0;
        endcase
    end

    // RESPONSE
    // Own registers are sampled in cycle t like the units' registers, and the
    // units' read data is merged in at t + 1.
    always_ff @(posedge gated_clk) begin
        if (bus_step) begin
            response_rdata <= reg_write ? 32'd0 : own_rdata;
        end else if (read_step) begin
            if (response_error || reg_write) begin
                response_rdata <= 32'd0;
            end else begin
                response_rdata <= response_rdata | order_rdata | records_rdata | ackpath_rdata;
            end
        end
    end

    always_ff @(posedge gated_clk) begin
        if (bus_step) begin
            response_error <= bus_error;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (full_reset) begin
            core_ack <= 1'b0;
        end else if (read_step) begin
            core_ack <= 1'b1;
        end else if (!request_seen) begin
            core_ack <= 1'b0;
        end
    end

endmodule
