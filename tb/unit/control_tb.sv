// Unit testbench of the APB slave, the register responder and the reset control.
`timescale 1ns/1ps

module control_tb;

    localparam int CHAIN_COUNT = 16;
    localparam real CLK_HALF = 0.4715;
    localparam real APB_HALF = 5.0;

    logic clk = 1'b0;
    logic apb_clk = 1'b0;
    logic rst_n = 1'b0;
    logic apb_rst_n = 1'b0;
    logic drain_busy = 1'b0;
    logic scan_mode = 1'b0;

    logic        apb_psel = 1'b0;
    logic        apb_penable = 1'b0;
    logic        apb_pwrite = 1'b0;
    logic [11:0] apb_paddr = '0;
    logic [31:0] apb_pwdata = '0;
    logic [3:0]  apb_pstrb = '0;
    logic [31:0] apb_prdata;
    logic        apb_pready;
    logic        apb_pslverr;

    logic        core_reset;
    logic        full_reset;
    logic        apb_reset;
    logic        port_run;
    logic [7:0]  epoch;
    logic        epoch_write;
    logic [7:0]  epoch_value;
    logic [8:0]  free_count = 9'd256;

    logic        apb_request;
    logic        held_write;
    logic [11:2] held_addr;
    logic [31:0] held_wdata;
    logic [3:0]  held_wstrb;
    logic        core_ack;
    logic [31:0] response_rdata;
    logic        response_error;

    logic        reg_valid;
    logic        reg_write;
    logic [11:0] reg_addr;
    logic [31:0] reg_wdata;
    logic [3:0]  reg_wstrb;
    logic [31:0] unit_rdata;
    logic [31:0] unit_register;
    logic [7:0]  ingress_epoch;   // the epoch that the front end puts into a tag

    int errors = 0;
    int bus_strobes = 0;

    always #(CLK_HALF) clk = ~clk;
    always #(APB_HALF) apb_clk = ~apb_clk;

    // DESIGN
    crf_reset_ctrl u_reset_ctrl (
        .clk        (clk),
        .apb_clk    (apb_clk),
        .rst_n      (rst_n),
        .apb_rst_n  (apb_rst_n),
        .scan_mode  (scan_mode),
        .drain_busy  (drain_busy),
        .epoch_write (epoch_write),
        .epoch_value (epoch_value),
        .core_reset  (core_reset),
        .full_reset  (full_reset),
        .apb_reset   (apb_reset),
        .port_run    (port_run),
        .epoch       (epoch),
        .tag_epoch   (ingress_epoch)
    );

    crf_apb u_apb (
        .apb_clk        (apb_clk),
        .apb_reset      (apb_reset),
        .scan_en        (1'b0),
        .apb_psel       (apb_psel),
        .apb_penable    (apb_penable),
        .apb_pwrite     (apb_pwrite),
        .apb_paddr      (apb_paddr[11:2]),
        .apb_pwdata     (apb_pwdata),
        .apb_pstrb      (apb_pstrb),
        .apb_prdata     (apb_prdata),
        .apb_pready     (apb_pready),
        .apb_pslverr    (apb_pslverr),
        .apb_request    (apb_request),
        .held_write     (held_write),
        .held_addr      (held_addr),
        .held_wdata     (held_wdata),
        .held_wstrb     (held_wstrb),
        .core_ack       (core_ack),
        .response_rdata (response_rdata),
        .response_error (response_error)
    );

    crf_regs #(.CHAIN_COUNT(CHAIN_COUNT)) u_regs (
        .clk            (clk),
        .full_reset     (full_reset),
        .core_reset     (core_reset),
        .epoch          (epoch),
        .free_count     (free_count),
        .apb_request    (apb_request),
        .held_write     (held_write),
        .held_addr      (held_addr),
        .held_wdata     (held_wdata),
        .held_wstrb     (held_wstrb),
        .core_ack       (core_ack),
        .response_rdata (response_rdata),
        .response_error (response_error),
        .epoch_write    (epoch_write),
        .epoch_value    (epoch_value),
        .reg_valid      (reg_valid),
        .reg_write      (reg_write),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_wstrb      (reg_wstrb),
        .order_rdata    (unit_rdata),
        .records_rdata  (32'd0),
        .ackpath_rdata  (32'd0)
    );

    // UNIT STAND-IN
    // One read-write register, seen at 0x008 and at the last chain's CTRL.
    always_ff @(posedge clk) begin
        if (core_reset) begin
            unit_register <= '0;
            unit_rdata    <= '0;
        end else begin
            unit_rdata <= '0;
            if (reg_valid && (reg_addr == 12'h008 || reg_addr == 12'h100 + 12'(32 * (CHAIN_COUNT - 1)))) begin
                if (reg_write) begin
                    for (int b = 0; b < 4; b++) begin
                        if (reg_wstrb[b]) begin
                            unit_register[8*b +: 8] <= reg_wdata[8*b +: 8];
                        end
                    end
                end else begin
                    unit_rdata <= unit_register;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (reg_valid) begin
            bus_strobes++;
            if (core_reset) begin
                $error("register bus strobe during core reset");
                errors++;
            end
        end
    end

    // APB MASTER
    task automatic apb_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                              input logic [3:0] strb, output logic [31:0] rdata, output logic slverr);
        int waited;
        @(posedge apb_clk);
        #1;
        apb_psel    = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite  = write;
        apb_paddr   = addr;
        apb_pwdata  = wdata;
        apb_pstrb   = write ? strb : 4'h0;
        @(posedge apb_clk);
        #1;
        apb_penable = 1'b1;
        waited = 0;
        do begin
            @(posedge apb_clk);
            waited++;
        end while (!apb_pready && waited < 40);
        if (!apb_pready) begin
            $error("APB access to %h never completed", addr);
            errors++;
        end
        rdata  = apb_prdata;
        slverr = apb_pslverr;
        #1;
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
    endtask

    task automatic expect_read(input logic [11:0] addr, input logic [31:0] expected, input logic error_expected);
        logic [31:0] rdata;
        logic        slverr;
        apb_access(1'b0, addr, '0, '0, rdata, slverr);
        if (slverr !== error_expected || (!error_expected && rdata !== expected)) begin
            $error("read %h gave %h error %b, expected %h error %b", addr, rdata, slverr, expected, error_expected);
            errors++;
        end
    endtask

    task automatic expect_write(input logic [11:0] addr, input logic [31:0] wdata, input logic [3:0] strb,
                                input logic error_expected);
        logic [31:0] rdata;
        logic        slverr;
        apb_access(1'b1, addr, wdata, strb, rdata, slverr);
        if (slverr !== error_expected) begin
            $error("write %h gave error %b, expected %b", addr, slverr, error_expected);
            errors++;
        end
    endtask

    task automatic check(input logic condition, input string what);
        if (!condition) begin
            $error("%s", what);
            errors++;
        end
    endtask

    // Releases rst_n alone after four clk cycles and checks the port gate edge by edge.
    task automatic core_reset_pulse(input int drain_cycles);
        logic [7:0] epoch_before;
        epoch_before = epoch;
        @(posedge clk);
        #0.1;
        rst_n = 1'b0;
        @(posedge clk);
        #0.1;
        check(port_run === 1'b1, "port gate fell one edge after rst_n");
        @(posedge clk);
        #0.1;
        check(port_run === 1'b1, "port gate fell two edges after rst_n");
        @(posedge clk);
        #0.1;
        check(port_run === 1'b0, "port gate still high three edges after rst_n");
        check(core_reset === 1'b0, "core reset not one cycle behind the port gate");
        @(posedge clk);
        #0.1;
        check(core_reset === 1'b1, "core reset missing four edges after rst_n");
        drain_busy = drain_cycles > 0;
        rst_n = 1'b1;
        repeat (3 + drain_cycles) begin
            @(posedge clk);
            #0.1;
            check(core_reset === 1'b1 && port_run === 1'b0, "core left reset before the drain ended");
        end
        drain_busy = 1'b0;
        while (core_reset) begin
            @(posedge clk);
            #0.1;
        end
        check(port_run === 1'b1, "port gate low in the first cycle out of reset");
        check(epoch === epoch_before + 8'd1, "epoch did not advance on leaving the core reset");
    endtask

    // STIMULUS
    logic [31:0] rdata;
    logic        slverr;
    int          ended_normally;
    int          ended_in_error;

    initial begin
        // Full reset from power-up.
        repeat (5) @(posedge apb_clk);
        #1;
        rst_n     = 1'b1;
        apb_rst_n = 1'b1;
        repeat (2) @(posedge apb_clk);
        check(port_run === 1'b1 && core_reset === 1'b0, "core still in reset after the full reset");
        check(epoch === 8'd0, "epoch not 0 after the full reset");

        // Global registers and the address map.
        expect_read(12'h000, 32'h43524601, 1'b0);
        expect_read(12'h004, 32'h00010000, 1'b0);
        expect_read(12'h00C, CHAIN_COUNT, 1'b0);
        expect_read(12'h003, 32'h43524601, 1'b0);
        expect_read(12'h020, 32'h0, 1'b0);
        expect_read(12'h024, 32'h0, 1'b1);
        expect_read(12'h100 + 12'(32 * CHAIN_COUNT), 32'h0, 1'b1);
        expect_read(12'h600 + 12'(4 * CHAIN_COUNT), 32'h0, 1'b1);
        expect_read(12'hFFC, 32'h0, 1'b1);

        // Writes honour the strobes.
        expect_write(12'h008, 32'h11223344, 4'hF, 1'b0);
        expect_write(12'h008, 32'hAABBCCDD, 4'h5, 1'b0);
        expect_read(12'h008, 32'h11BB33DD, 1'b0);

        // Chains stay off until EPOCH is written after the full reset.
        bus_strobes = 0;
        expect_write(12'h100 + 12'(32 * (CHAIN_COUNT - 1)), 32'h00000007, 4'hF, 1'b1);
        expect_write(12'h100 + 12'(32 * (CHAIN_COUNT - 1)), 32'h00000001, 4'h1, 1'b1);
        expect_write(12'h100 + 12'(32 * (CHAIN_COUNT - 1)), 32'h00000004, 4'h1, 1'b1);
        check(bus_strobes == 0, "refused CTRL write reached the register bus");
        expect_write(12'h100 + 12'(32 * (CHAIN_COUNT - 1)), 32'h00000002, 4'hF, 1'b0);
        expect_read(12'h100 + 12'(32 * (CHAIN_COUNT - 1)), 32'h00000002, 1'b0);
        expect_write(12'h100 + 12'(32 * (CHAIN_COUNT - 1)), 32'h00000005, 4'hE, 1'b0);
        expect_read(12'h100 + 12'(32 * (CHAIN_COUNT - 1)), 32'h00000002, 1'b0);
        expect_write(12'h020, 32'hFFFFFF37, 4'hE, 1'b0);
        expect_read(12'h004, 32'h00010000, 1'b0);
        expect_write(12'h020, 32'hFFFFFF37, 4'h1, 1'b0);
        check(epoch === 8'h37, "EPOCH write did not reach the epoch");
        expect_read(12'h020, 32'h00000037, 1'b0);
        expect_read(12'h004, 32'h00030037, 1'b0);
        expect_write(12'h100 + 12'(32 * (CHAIN_COUNT - 1)), 32'h00000007, 4'hF, 1'b0);
        expect_read(12'h100 + 12'(32 * (CHAIN_COUNT - 1)), 32'h00000007, 1'b0);
        expect_write(12'h020, 32'h00000000, 4'hF, 1'b0);
        expect_read(12'h004, 32'h00030000, 1'b0);

        // An unmapped write has no effect.
        bus_strobes = 0;
        expect_write(12'h028, 32'hFFFFFFFF, 4'hF, 1'b1);
        check(bus_strobes == 0, "unmapped write reached the register bus");

        // Core reset alone, then with a drain. Each clears the written mark,
        // so chains stay off until software writes the epoch again.
        core_reset_pulse(0);
        expect_read(12'h004, 32'h00010001, 1'b0);
        expect_read(12'h008, 32'h0, 1'b0);
        core_reset_pulse(12);
        expect_read(12'h004, 32'h00010002, 1'b0);
        expect_write(12'h100 + 12'(32 * (CHAIN_COUNT - 1)), 32'h00000004, 4'hF, 1'b1);
        expect_write(12'h020, 32'h00000002, 4'hF, 1'b0);
        expect_read(12'h004, 32'h00030002, 1'b0);
        expect_write(12'h100 + 12'(32 * (CHAIN_COUNT - 1)), 32'h00000004, 4'hF, 1'b0);

        // A new epoch is refused while any record is allocated.
        free_count = 9'd255;
        expect_write(12'h020, 32'h00000009, 4'hF, 1'b1);
        check(epoch === 8'h02, "EPOCH write with a record allocated took effect");
        free_count = 9'd256;

        // Accesses during a core reset end in error with no effect.
        expect_write(12'h008, 32'h0000005A, 4'hF, 1'b0);
        fork
            begin
                @(posedge clk);
                #0.1;
                rst_n = 1'b0;
                drain_busy = 1'b1;
                repeat (4) @(posedge clk);
                #0.1;
                rst_n = 1'b1;
            end
        join
        bus_strobes = 0;
        expect_write(12'h008, 32'h000000A5, 4'hF, 1'b1);
        expect_read(12'h000, 32'h0, 1'b1);
        expect_write(12'h020, 32'h000000A5, 4'hF, 1'b1);
        check(bus_strobes == 0, "access during the core reset reached the register bus");
        check(epoch === 8'h02, "EPOCH write during the core reset took effect");
        drain_busy = 1'b0;
        @(posedge clk);
        while (core_reset) @(posedge clk);
        expect_read(12'h008, 32'h0, 1'b0);
        expect_read(12'h020, 32'h00000003, 1'b0);

        // APB reset alone in each apb_clk cycle of an access.
        for (int phase = 0; phase < 8; phase++) begin
            expect_write(12'h008, 32'h00000100 + phase, 4'hF, 1'b0);
            fork
                apb_access(1'b1, 12'h008, 32'hDEAD0000 + phase, 4'hF, rdata, slverr);
            join_none
            repeat (phase + 1) @(posedge apb_clk);
            #2;
            apb_rst_n = 1'b0;
            disable fork;
            apb_psel    = 1'b0;
            apb_penable = 1'b0;
            repeat (4) @(posedge apb_clk);
            #2;
            apb_rst_n = 1'b1;

            // A request that the core took completes whole, or not at all.
            apb_access(1'b0, 12'h008, '0, '0, rdata, slverr);
            check(!slverr && (rdata === 32'h00000100 + phase || rdata === 32'hDEAD0000 + phase),
                  "access cut by the APB reset left a mixed value");
            expect_write(12'h008, 32'h00000200 + phase, 4'hF, 1'b0);
            expect_read(12'h008, 32'h00000200 + phase, 1'b0);
        end

        // Access in the first apb_clk cycle after the APB reset ends.
        @(posedge apb_clk);
        #2;
        apb_rst_n = 1'b0;
        repeat (4) @(posedge apb_clk);
        #2;
        apb_rst_n = 1'b1;
        #1;
        apb_psel    = 1'b1;
        apb_paddr   = 12'h000;
        apb_pwrite  = 1'b0;
        @(posedge apb_clk);
        #1;
        apb_penable = 1'b1;
        while (!apb_pready) @(posedge apb_clk);
        check(apb_prdata === 32'h43524601 && !apb_pslverr, "first access after the APB reset failed");
        #1;
        apb_psel    = 1'b0;
        apb_penable = 1'b0;

        // Full reset again brings the epoch back to 0.
        check(epoch !== 8'd0, "epoch expected above 0 before the full reset");
        @(posedge apb_clk);
        #1;
        rst_n     = 1'b0;
        apb_rst_n = 1'b0;
        repeat (4) @(posedge apb_clk);
        #1;
        rst_n     = 1'b1;
        apb_rst_n = 1'b1;
        expect_read(12'h004, 32'h00010000, 1'b0);
        expect_read(12'h008, 32'h0, 1'b0);
        expect_read(12'h020, 32'h0, 1'b0);
        expect_write(12'h100 + 12'(32 * (CHAIN_COUNT - 1)), 32'h00000001, 4'hF, 1'b1);
        expect_write(12'h020, 32'h00000004, 4'hF, 1'b0);
        expect_write(12'h100 + 12'(32 * (CHAIN_COUNT - 1)), 32'h00000001, 4'hF, 1'b0);
        expect_read(12'h004, 32'h00030004, 1'b0);

        // EPOCH write with the core reset starting in each clk cycle of the
        // access. A normal end means the write took effect, an error that it
        // did not, which the epoch after the reset shows.
        ended_normally = 0;
        ended_in_error = 0;
        for (int offset = 0; offset < 64; offset++) begin
            logic [7:0] epoch_before;
            logic [7:0] written;
            epoch_before = epoch;
            written = epoch_before + 8'h40;
            fork
                apb_access(1'b1, 12'h020, 32'(written), 4'h1, rdata, slverr);
                begin
                    @(posedge apb_clk);
                    #1;
                    repeat (offset) @(posedge clk);
                    #0.1;
                    rst_n = 1'b0;
                    repeat (6) @(posedge clk);
                    #0.1;
                    rst_n = 1'b1;
                end
            join
            @(posedge clk);
            while (core_reset) @(posedge clk);
            ended_normally += int'(!slverr);
            ended_in_error += int'(slverr);
            if (slverr) begin
                check(epoch === epoch_before + 8'd1,
                      $sformatf("EPOCH write ended with PSLVERR but took effect (reset %0d cycles in, epoch %h)", offset, epoch));
            end else begin
                // landed before the reset, which advanced it, or after
                check(epoch === written + 8'd1 || epoch === written,
                      $sformatf("EPOCH write ended normally but had no effect (reset %0d cycles in, epoch %h)", offset, epoch));
            end
        end
        check(ended_normally > 0 && ended_in_error > 0, "EPOCH writes around a core reset did not end both ways");
        expect_write(12'h020, 32'h00000010, 4'h1, 1'b0);

        // A header accepted in each clk cycle around an EPOCH write. A write
        // that ends normally must leave no record with the old epoch in its tag.
        ended_normally = 0;
        ended_in_error = 0;
        for (int offset = 0; offset < 80; offset++) begin
            logic [7:0] epoch_before;
            logic [7:0] written;
            logic [7:0] tag_epoch;
            epoch_before = epoch;
            written = epoch_before + 8'd1;
            fork
                apb_access(1'b1, 12'h020, 32'(written), 4'h1, rdata, slverr);
                begin
                    @(posedge apb_clk);
                    #1;
                    repeat (offset) @(posedge clk);
                    tag_epoch = ingress_epoch;
                    free_count <= free_count - 9'd1;
                end
            join
            ended_normally += int'(!slverr);
            ended_in_error += int'(slverr);
            if (slverr) begin
                check(epoch === epoch_before, $sformatf("refused EPOCH write took effect (header %0d cycles in)", offset));
            end else begin
                check(epoch === written, $sformatf("EPOCH write ended normally but had no effect (header %0d cycles in)", offset));
                check(tag_epoch === written,
                      $sformatf("EPOCH write ended normally with a record of epoch %h allocated (header %0d cycles in)", tag_epoch, offset));
            end
            free_count = 9'd256;
        end
        check(ended_normally > 0 && ended_in_error > 0, "EPOCH writes around an allocation did not end both ways");

        // Scan mode hands the raw resets straight through.
        scan_mode = 1'b1;
        #1;
        check(!core_reset && !full_reset && !apb_reset, "scan mode reset with both resets high");
        rst_n = 1'b0;
        #1;
        check(port_run === 1'b0 && !full_reset && !apb_reset, "scan mode did not pass rst_n through");
        apb_rst_n = 1'b0;
        #1;
        check(full_reset && apb_reset, "scan mode did not pass both resets through");
        rst_n     = 1'b1;
        apb_rst_n = 1'b1;
        scan_mode = 1'b0;

        if (errors == 0) begin
            $display("control_tb PASS");
        end else begin
            $display("control_tb FAIL, %0d errors", errors);
        end
        $finish;
    end

    // WATCHDOG
    initial begin
        #200000;
        $error("watchdog expired");
        $finish;
    end

endmodule
