// Unit testbench of the record manager and the ack path.
`timescale 1ns/1ps

module records_tb;

    localparam int CHAIN_COUNT = 16;
    localparam real CLK_HALF = 0.4715;
    localparam logic [7:0] EPOCH = 8'h5A;

    logic clk = 1'b0;
    logic reset = 1'b1;

    logic                   alloc_valid = 1'b0;
    logic [7:0]             alloc_chain = '0;
    logic [31:0]            alloc_seq = '0;
    logic [6:0]             alloc_length = '0;
    logic [63:0]            alloc_tag = '0;
    logic                   alloc_tail = 1'b0;
    logic [1:0]             alloc_bursts = 2'd1;
    logic                   free_ok;
    logic [CHAIN_COUNT-1:0] quota_ok;
    logic [7:0]             next_index;
    logic [7:0]             next_generation;
    logic [8:0]             free_count;

    logic       verdict_valid = 1'b0;
    logic [7:0] verdict_record = '0;
    logic       verdict_corrupt = 1'b0;
    logic       resp_valid = 1'b0;
    logic [7:0] resp_chain = '0;
    logic       resp_error = 1'b0;

    logic       stop_valid;
    logic [7:0] stop_chain;
    logic [1:0] stop_cause;

    logic [63:0] ack_in_tdata = '0;
    logic        ack_in_tvalid = 1'b0;
    logic        ack_in_tready;
    logic        ackin_valid;
    logic [63:0] ackin_tag;

    logic         retire_valid;
    logic         retire_ack;
    logic [63:0]  retire_ack_tag;
    logic [127:0] retire_completion;
    logic         retire_ready;

    logic [63:0]  ack_out_tdata;
    logic         ack_out_tvalid;
    logic         ack_out_tready = 1'b1;
    logic [127:0] cpl_tdata;
    logic         cpl_tvalid;
    logic         cpl_tready = 1'b1;

    logic        reg_valid = 1'b0;
    logic        reg_write = 1'b0;
    logic [11:0] reg_addr = '0;
    logic [31:0] reg_wdata = '0;
    logic [3:0]  reg_wstrb = '0;
    logic [31:0] records_rdata;
    logic [31:0] ackpath_rdata;

    always #(CLK_HALF) clk = ~clk;

    // DESIGN
    crf_records #(.CHAIN_COUNT(CHAIN_COUNT)) u_records (
        .clk               (clk),
        .reset             (reset),
        .scan_en           (1'b0),
        .epoch             (EPOCH),
        .alloc_valid       (alloc_valid),
        .alloc_chain       (alloc_chain),
        .alloc_seq         (alloc_seq),
        .alloc_length      (alloc_length),
        .alloc_tag         (alloc_tag),
        .alloc_tail        (alloc_tail),
        .alloc_bursts      (alloc_bursts),
        .free_ok           (free_ok),
        .quota_ok          (quota_ok),
        .next_index        (next_index),
        .next_generation   (next_generation),
        .free_count        (free_count),
        .verdict_valid     (verdict_valid),
        .verdict_record    (verdict_record),
        .verdict_corrupt   (verdict_corrupt),
        .resp_valid        (resp_valid),
        .resp_chain        (resp_chain),
        .resp_error        (resp_error),
        .ackin_valid       (ackin_valid),
        .ackin_tag         (ackin_tag),
        .stop_valid        (stop_valid),
        .stop_chain        (stop_chain),
        .stop_cause        (stop_cause),
        .retire_valid      (retire_valid),
        .retire_ack        (retire_ack),
        .retire_ack_tag    (retire_ack_tag),
        .retire_completion (retire_completion),
        .retire_ready      (retire_ready),
        .reg_valid         (reg_valid),
        .reg_write         (reg_write),
        .reg_addr          (reg_addr),
        .reg_wdata         (reg_wdata),
        .reg_wstrb         (reg_wstrb),
        .reg_rdata         (records_rdata)
    );

    crf_ackpath u_ackpath (
        .clk               (clk),
        .reset             (reset),
        .scan_en           (1'b0),
        .ack_in_tdata      (ack_in_tdata),
        .ack_in_tvalid     (ack_in_tvalid),
        .ack_in_tready     (ack_in_tready),
        .ackin_valid       (ackin_valid),
        .ackin_tag         (ackin_tag),
        .retire_valid      (retire_valid),
        .retire_ack        (retire_ack),
        .retire_ack_tag    (retire_ack_tag),
        .retire_completion (retire_completion),
        .retire_ready      (retire_ready),
        .ack_out_tdata     (ack_out_tdata),
        .ack_out_tvalid    (ack_out_tvalid),
        .ack_out_tready    (ack_out_tready),
        .cpl_tdata         (cpl_tdata),
        .cpl_tvalid        (cpl_tvalid),
        .cpl_tready        (cpl_tready),
        .reg_valid         (reg_valid),
        .reg_write         (reg_write),
        .reg_addr          (reg_addr),
        .reg_wdata         (reg_wdata),
        .reg_wstrb         (reg_wstrb),
        .reg_rdata         (ackpath_rdata)
    );

    // REFERENCE MODEL
    int          errors = 0;
    int          edge_count = 0;
    logic [7:0]  m_chain [256];
    logic [31:0] m_seq [256];
    logic [6:0]  m_length [256];
    logic [63:0] m_tag [256];
    logic [7:0]  m_generation [256];
    bit          m_busy [256];
    bit          m_tail [256];
    int          m_owed [256];
    bit          m_done [256];
    bit          m_acked [256];
    bit          m_error [256];
    bit          m_corrupt [256];
    bit          m_timeout [256];
    int          m_e0 [256];
    int          m_limit [256];
    int          m_retire_edge [256];
    int          m_list [CHAIN_COUNT][$];
    int          stale_expected = 0;
    int          stray_expected = 0;
    int          completions_seen = 0;
    int          acks_seen = 0;
    int          bypass_reads = 0;
    int          worst_relay = 0;
    logic [63:0] expected_acks [$];
    logic [127:0] expected_completions [$];
    int          ack_edges [$];
    int          stop_events [$];

    function automatic logic [63:0] our_tag(int index);
        return {8'(index), m_generation[index], m_chain[index], EPOCH, m_seq[index]};
    endfunction

    function automatic bit model_ready(int index);
        return m_busy[index] && m_done[index] && (m_acked[index] || m_tail[index] || m_corrupt[index] || m_error[index] || m_timeout[index]);
    endfunction

    function automatic logic [1:0] model_status(int index);
        if (m_corrupt[index]) begin
            return 2'd1;
        end
        if (m_error[index]) begin
            return 2'd2;
        end
        if (m_timeout[index]) begin
            return 2'd3;
        end
        return 2'd0;
    endfunction

    function automatic void fail(string message);
        errors++;
        $display("ERROR at edge %0d: %s", edge_count, message);
    endfunction

    // MONITORS
    // Values are sampled before each edge, so an output first seen at edge k
    // was loaded at edge k - 1.
    bit ack_shown = 1'b0;
    int ack_first = 0;

    always @(posedge clk) begin
        int index;
        logic [1:0] status;
        edge_count++;
        if (!reset) begin
            // retirement
            if (retire_valid) begin
                index = int'(retire_completion[119:112]);
                status = model_status(index);
                if (!model_ready(index)) begin
                    fail($sformatf("record %0d retired while not ready", index));
                end
                if (retire_completion[121:120] != status || retire_ack != (status == 2'd0)) begin
                    fail($sformatf("record %0d retired with status %0d, expected %0d", index, retire_completion[121:120], status));
                end
                expected_completions.push_back({6'd0, status, 8'(index), 1'b0, m_length[index], m_chain[index], m_seq[index], m_tag[index]});
                if (status == 2'd0) begin
                    expected_acks.push_back(m_tag[index]);
                end
                m_busy[index] = 1'b0;
                m_retire_edge[index] = edge_count;
                m_generation[index] = m_generation[index] + 8'd1;
                if (u_records.bypass_valid) begin
                    bypass_reads++;
                end
            end

            // acknowledgment out
            if (ack_out_tvalid && !ack_shown) begin
                ack_shown = 1'b1;
                ack_first = edge_count - 1;
            end
            if (ack_out_tvalid && ack_out_tready) begin
                ack_shown = 1'b0;
                acks_seen++;
                ack_edges.push_back(edge_count);
                if (expected_acks.size() == 0) begin
                    fail("acknowledgment with none expected");
                end else begin
                    if (ack_out_tdata != expected_acks[0]) begin
                        fail($sformatf("acknowledgment %h, expected %h", ack_out_tdata, expected_acks[0]));
                    end
                    void'(expected_acks.pop_front());
                end
                index = -1;
                for (int r = 0; r < 256; r++) begin
                    if (m_e0[r] >= 0 && m_tag[r] == ack_out_tdata) begin
                        index = r;
                    end
                end
                if (index >= 0) begin
                    if (ack_first - m_e0[index] > m_limit[index]) begin
                        fail($sformatf("record %0d relay took %0d edges, limit %0d", index, ack_first - m_e0[index], m_limit[index]));
                    end
                    if (m_limit[index] <= 6 && ack_first - m_e0[index] > worst_relay) begin
                        worst_relay = ack_first - m_e0[index];
                    end
                    m_e0[index] = -1;
                end
            end

            // completion
            if (cpl_tvalid && cpl_tready) begin
                completions_seen++;
                if (expected_completions.size() == 0) begin
                    fail("completion with none expected");
                end else begin
                    if (cpl_tdata != expected_completions[0]) begin
                        fail($sformatf("completion %h, expected %h", cpl_tdata, expected_completions[0]));
                    end
                    void'(expected_completions.pop_front());
                end
            end

            // chain stop
            if (stop_valid) begin
                stop_events.push_back({22'd0, stop_cause, stop_chain});
            end

            // record free check
            if (alloc_valid && !free_ok) begin
                fail("allocation offered while free_ok is low");
            end
        end
    end

    // STIMULUS TASKS
    task automatic step(int count = 1);
        repeat (count) @(negedge clk);
    endtask

    task automatic write_register(logic [11:0] address, logic [31:0] value);
        reg_valid = 1'b1;
        reg_write = 1'b1;
        reg_addr = address;
        reg_wdata = value;
        reg_wstrb = 4'hF;
        step();
        reg_valid = 1'b0;
        reg_write = 1'b0;
    endtask

    task automatic read_register(logic [11:0] address, output logic [31:0] value);
        reg_valid = 1'b1;
        reg_write = 1'b0;
        reg_addr = address;
        step();
        reg_valid = 1'b0;
        value = records_rdata | ackpath_rdata;
    endtask

    task automatic expect_register(logic [11:0] address, logic [31:0] expected, string name);
        logic [31:0] value;
        read_register(address, value);
        if (value !== expected) begin
            fail($sformatf("%s reads %h, expected %h", name, value, expected));
        end
    endtask

    // Drives an allocation of next_index for the coming edge and updates the model.
    function automatic int drive_alloc(int chain, bit tail, int bursts);
        int index;
        index = int'(next_index);
        if (m_busy[index]) begin
            fail($sformatf("next_index %0d is busy", index));
        end
        if (next_generation != m_generation[index]) begin
            fail($sformatf("next_generation %0d for record %0d, expected %0d", next_generation, index, m_generation[index]));
        end
        m_chain[index] = 8'(chain);
        m_seq[index] = $urandom;
        m_length[index] = 7'($urandom_range(1, 64));
        m_tag[index] = {$urandom, $urandom};
        m_busy[index] = 1'b1;
        m_tail[index] = tail;
        m_owed[index] = bursts;
        m_done[index] = 1'b0;
        m_acked[index] = 1'b0;
        m_error[index] = 1'b0;
        m_corrupt[index] = 1'b0;
        m_timeout[index] = 1'b0;
        m_e0[index] = -1;
        m_limit[index] = 5;
        m_list[chain].push_back(index);
        alloc_valid = 1'b1;
        alloc_chain = 8'(chain);
        alloc_seq = m_seq[index];
        alloc_length = m_length[index];
        alloc_tag = m_tag[index];
        alloc_tail = tail;
        alloc_bursts = 2'(bursts);
        return index;
    endfunction

    task automatic allocate(int chain, bit tail, int bursts, output int index);
        int wait_cycles = 0;
        while (!(free_ok && quota_ok[chain])) begin
            step();
            wait_cycles++;
            if (wait_cycles > 100) begin
                fail($sformatf("no record for chain %0d", chain));
                index = -1;
                return;
            end
        end
        index = drive_alloc(chain, tail, bursts);
        step();
        alloc_valid = 1'b0;
        if (free_ok) begin
            fail("free_ok high in the cycle after an allocation");
        end
    endtask

    // Drives a write response for the coming edge and updates the model.
    // Returns the record that it completes, or -1.
    function automatic int drive_response(int chain, bit error);
        int index;
        resp_valid = 1'b1;
        resp_chain = 8'(chain);
        resp_error = error;
        if (chain >= CHAIN_COUNT || m_list[chain].size() == 0) begin
            stray_expected++;
            return -1;
        end
        index = m_list[chain][0];
        m_owed[index]--;
        if (error) begin
            m_error[index] = 1'b1;
        end
        if (m_owed[index] == 0) begin
            m_done[index] = 1'b1;
            void'(m_list[chain].pop_front());
            return index;
        end
        return -1;
    endfunction

    // Drives an acknowledgment on the port for the coming edge.
    function automatic void drive_ack(logic [63:0] tag, bit taken);
        int index;
        ack_in_tvalid = 1'b1;
        ack_in_tdata = tag;
        index = int'(tag[63:56]);
        if (taken) begin
            m_acked[index] = 1'b1;
        end else begin
            stale_expected++;
        end
    endfunction

    task automatic respond(int chain, bit error);
        int index;
        index = drive_response(chain, error);
        if (index >= 0) begin
            m_e0[index] = edge_count;
        end
        step();
        resp_valid = 1'b0;
    endtask

    task automatic acknowledge(logic [63:0] tag, bit taken);
        drive_ack(tag, taken);
        if (taken && m_done[int'(tag[63:56])]) begin
            m_e0[int'(tag[63:56])] = edge_count + 1;
        end
        step();
        ack_in_tvalid = 1'b0;
    endtask

    // Waits for the pipeline to drain and checks that exactly the records
    // that the model holds ready have retired.
    task automatic settle(string name);
        step(20);
        for (int r = 0; r < 256; r++) begin
            if (model_ready(r)) begin
                fail($sformatf("%s: record %0d is ready but did not retire", name, r));
            end
        end
        if (expected_acks.size() != 0 || expected_completions.size() != 0) begin
            fail($sformatf("%s: %0d acknowledgments and %0d completions still owed", name, expected_acks.size(), expected_completions.size()));
        end
    endtask

    // TESTS
    int          index;
    int          first;
    int          second;
    int          held_records [$];
    int          wrap_record;
    int          wrap_generation;
    int          count_mark;
    int          ticks;
    bit          pending_tail;
    logic [31:0] value;
    logic [63:0] old_tag;

    initial begin
        for (int r = 0; r < 256; r++) begin
            m_generation[r] = 8'd0;
            m_busy[r] = 1'b0;
            m_e0[r] = -1;
            m_retire_edge[r] = -1;
        end

        // reset
        step(4);
        reset = 1'b0;
        step(2);
        if (!free_ok || next_index != 8'd0 || next_generation != 8'd0 || free_count != 9'd256 || quota_ok != '0) begin
            fail("allocation outputs after reset");
        end
        if (!ack_in_tready) begin
            fail("ack_in_tready low out of reset");
        end
        expect_register(12'h008, 32'd0, "TICK_PERIOD");
        expect_register(12'h01C, 32'd0, "COMPLETIONS");
        for (int c = 0; c < CHAIN_COUNT; c++) begin
            write_register(12'h600 + 12'(4 * c), 32'd64);
        end
        step();
        if (quota_ok != '1) begin
            fail("quota_ok after shares were written");
        end
        expect_register(12'h604, 32'd64, "QUOTA 1");

        // allocation and response lists
        allocate(1, 1'b0, 1, first);
        if (first != 0 || free_count != 9'd255) begin
            fail("first allocation");
        end
        step();
        if (!free_ok || next_index != 8'd1) begin
            fail("next_index after the first allocation");
        end
        allocate(1, 1'b0, 2, second);
        allocate(2, 1'b0, 1, index);
        allocate(1, 1'b0, 1, index);
        expect_register(12'h604, {7'd0, 9'd3, 7'd0, 9'd64}, "QUOTA 1 with three held");
        for (int r = 0; r < 4; r++) begin
            acknowledge(our_tag(r), 1'b1);
        end
        respond(1, 1'b0);
        settle("first response of chain 1");
        if (m_busy[0] || !m_busy[1]) begin
            fail("chain 1 response went to the wrong record");
        end
        respond(1, 1'b0);
        settle("first burst of a split write");
        respond(1, 1'b0);
        settle("second burst of a split write");
        respond(2, 1'b0);
        respond(1, 1'b0);
        settle("chains 1 and 2");
        respond(1, 1'b0);
        respond(40, 1'b0);
        settle("stray responses");

        // response and acknowledgment merged in one cycle
        allocate(3, 1'b0, 1, index);
        step(3);
        drive_ack(our_tag(index), 1'b1);
        step();
        ack_in_tvalid = 1'b0;
        void'(drive_response(3, 1'b0));
        m_e0[index] = edge_count;
        step();
        resp_valid = 1'b0;
        settle("merged response and acknowledgment");

        // response on a list that gains a record in the same cycle
        allocate(4, 1'b1, 1, first);
        step(2);
        void'(drive_response(4, 1'b0));
        m_e0[first] = edge_count;
        allocate(4, 1'b1, 1, second);
        resp_valid = 1'b0;
        settle("pop and append in one cycle");
        respond(4, 1'b0);
        settle("appended record");

        // two records ready in one cycle, in one group and in two groups
        for (int spread = 0; spread < 2; spread++) begin
            allocate(5, 1'b0, 1, first);
            if (spread == 1) begin
                for (int k = 0; k < 16; k++) begin
                    allocate(6, 1'b1, 1, index);
                    respond(6, 1'b0);
                end
                settle("filler records");
            end
            allocate(7, 1'b1, 1, second);
            respond(5, 1'b0);
            step(3);
            drive_ack(our_tag(first), 1'b1);
            step();
            ack_in_tvalid = 1'b0;
            void'(drive_response(7, 1'b0));
            m_e0[first] = edge_count;
            m_e0[second] = edge_count;
            m_limit[first] = 6;
            m_limit[second] = 6;
            step();
            resp_valid = 1'b0;
            step(12);
            if (m_retire_edge[first] < 0 || m_retire_edge[second] < 0 || m_retire_edge[first] == m_retire_edge[second]) begin
                fail("two ready records did not retire on separate edges");
            end
            settle("two ready in one cycle");
        end

        // a burst of acknowledgments, one retirement a cycle, with
        // allocations landing in the write queue meanwhile
        held_records.delete();
        for (int k = 0; k < 24; k++) begin
            allocate(8, 1'b0, 1, index);
            held_records.push_back(index);
        end
        for (int k = 0; k < 24; k++) begin
            respond(8, 1'b0);
        end
        settle("responses without acknowledgments");
        ack_edges.delete();
        pending_tail = 1'b0;
        for (int k = 0; k < 24; k++) begin
            drive_ack(our_tag(held_records[k]), 1'b1);
            m_e0[held_records[k]] = edge_count + 1;
            m_limit[held_records[k]] = 32;
            if (pending_tail) begin
                void'(drive_response(9, 1'b0));
                pending_tail = 1'b0;
            end else if (k % 3 == 0 && free_ok && quota_ok[9]) begin
                void'(drive_alloc(9, 1'b1, 1));
                pending_tail = 1'b1;
            end
            step();
            ack_in_tvalid = 1'b0;
            alloc_valid = 1'b0;
            resp_valid = 1'b0;
        end
        ack_in_tvalid = 1'b0;
        settle("acknowledgment burst");
        for (int k = 1; k < ack_edges.size(); k++) begin
            if (ack_edges[k] - ack_edges[k - 1] > 2) begin
                fail($sformatf("acknowledgment burst left a gap of %0d edges", ack_edges[k] - ack_edges[k - 1]));
            end
        end

        // stalled acknowledgment port
        ack_out_tready = 1'b0;
        held_records.delete();
        for (int k = 0; k < 8; k++) begin
            allocate(10, 1'b1, 1, index);
            held_records.push_back(index);
        end
        count_mark = completions_seen;
        for (int k = 0; k < 8; k++) begin
            m_limit[m_list[10][0]] = 64;
            respond(10, 1'b0);
        end
        step(20);
        if (completions_seen - count_mark != 3) begin
            fail($sformatf("%0d completions passed a stalled acknowledgment port, expected 3", completions_seen - count_mark));
        end
        ack_out_tready = 1'b1;
        settle("stalled acknowledgment port");

        // stalled completion port
        cpl_tready = 1'b0;
        held_records.delete();
        for (int k = 0; k < 8; k++) begin
            allocate(10, 1'b1, 1, index);
        end
        count_mark = acks_seen;
        for (int k = 0; k < 8; k++) begin
            m_limit[m_list[10][0]] = 64;
            respond(10, 1'b0);
        end
        step(20);
        if (acks_seen - count_mark != 4) begin
            fail($sformatf("%0d acknowledgments passed a stalled completion port, expected 4", acks_seen - count_mark));
        end
        cpl_tready = 1'b1;
        settle("stalled completion port");

        // error responses
        stop_events.delete();
        allocate(11, 1'b0, 1, first);
        acknowledge(our_tag(first), 1'b1);
        respond(11, 1'b1);
        allocate(11, 1'b0, 2, second);
        respond(11, 1'b1);
        step(8);
        if (m_busy[second] == 1'b0) begin
            fail("split write retired after its first response");
        end
        respond(11, 1'b0);
        allocate(12, 1'b1, 1, index);
        respond(12, 1'b1);
        settle("error responses");
        if (stop_events.size() != 3 || stop_events[0] != {22'd0, 2'd2, 8'd11} || stop_events[2] != {22'd0, 2'd2, 8'd12}) begin
            fail($sformatf("chain stops for write errors: %0d seen", stop_events.size()));
        end

        // corrupt frames
        stop_events.delete();
        allocate(13, 1'b0, 1, index);
        verdict_valid = 1'b1;
        verdict_record = 8'(index);
        verdict_corrupt = 1'b1;
        m_corrupt[index] = 1'b1;
        step();
        verdict_valid = 1'b0;
        acknowledge(our_tag(index), 1'b0);
        respond(13, 1'b0);
        settle("corrupt frame");
        if (stop_events.size() != 0) begin
            fail("a corrupt frame stopped its chain from the record manager");
        end

        // timeouts
        write_register(12'h008, 32'd8);
        expect_register(12'h008, 32'd8, "TICK_PERIOD");
        allocate(14, 1'b0, 1, first);
        allocate(14, 1'b0, 1, second);
        respond(14, 1'b0);
        m_timeout[first] = 1'b1;
        ticks = 0;
        while (ticks < 4) begin
            if (u_records.tick) begin
                ticks++;
            end
            if (!m_busy[first]) begin
                fail($sformatf("record timed out after %0d ticks", ticks));
            end
            step();
        end
        step(8);
        if (m_busy[first]) begin
            fail("record did not time out after four ticks");
        end
        respond(14, 1'b0);
        ticks = 0;
        while (ticks < 2) begin
            if (u_records.tick) begin
                ticks++;
            end
            step();
        end
        acknowledge(our_tag(second), 1'b1);
        settle("timeout");
        old_tag = our_tag(first);
        old_tag[55:48] = old_tag[55:48] - 8'd1;
        acknowledge(old_tag, 1'b0);
        write_register(12'h008, 32'd0);

        // stale acknowledgments
        allocate(15, 1'b0, 1, index);
        old_tag = our_tag(index);
        old_tag[55:48] = old_tag[55:48] + 8'd1;
        acknowledge(old_tag, 1'b0);
        old_tag = our_tag(index);
        old_tag[39:32] = EPOCH + 8'd1;
        acknowledge(old_tag, 1'b0);
        acknowledge(our_tag(index), 1'b1);
        acknowledge(our_tag(index), 1'b0);
        acknowledge(our_tag(255), 1'b0);
        respond(15, 1'b0);
        settle("stale acknowledgments");

        // acknowledgment in the cycle its record retires
        allocate(15, 1'b0, 1, index);
        respond(15, 1'b1);
        step(2);
        acknowledge(our_tag(index), 1'b0);
        settle("acknowledgment at retirement");

        // shares
        write_register(12'h600 + 12'(4 * 2), 32'd2);
        allocate(2, 1'b0, 1, first);
        allocate(2, 1'b0, 1, second);
        step();
        if (quota_ok[2]) begin
            fail("quota_ok high with the share held");
        end
        expect_register(12'h608, {7'd0, 9'd2, 7'd0, 9'd2}, "QUOTA 2 full");
        acknowledge(our_tag(first), 1'b1);
        respond(2, 1'b0);
        step(8);
        if (!quota_ok[2]) begin
            fail("quota_ok low after a record of the chain was freed");
        end
        acknowledge(our_tag(second), 1'b1);
        respond(2, 1'b0);
        settle("shares");

        // generation wrap on the one free record
        write_register(12'h600 + 12'(4 * 6), 32'd256);
        held_records.delete();
        while (free_count > 9'd1) begin
            allocate(6, 1'b0, 1, index);
            held_records.push_back(index);
        end
        step(2);
        wrap_record = int'(next_index);
        wrap_generation = int'(next_generation);
        for (int k = 0; k < 260; k++) begin
            allocate(7, 1'b1, 1, index);
            if (index != wrap_record) begin
                fail($sformatf("allocation took record %0d, only %0d is free", index, wrap_record));
            end
            respond(7, 1'b0);
            step(6);
        end
        if (int'(m_generation[wrap_record]) != (wrap_generation + 260) % 256 || next_generation != m_generation[wrap_record]) begin
            fail("generation after wrap");
        end
        old_tag = our_tag(wrap_record);
        old_tag[55:48] = old_tag[55:48] - 8'd1;
        allocate(5, 1'b0, 1, index);
        acknowledge(old_tag, 1'b0);
        acknowledge(our_tag(index), 1'b1);
        respond(5, 1'b0);
        for (int k = 0; k < held_records.size(); k++) begin
            respond(6, 1'b0);
        end
        step(10);
        ack_edges.delete();
        for (int k = 0; k < held_records.size(); k++) begin
            acknowledge(our_tag(held_records[k]), 1'b1);
        end
        settle("generation wrap");
        for (int k = 1; k < ack_edges.size(); k++) begin
            if (ack_edges[k] - ack_edges[k - 1] != 1) begin
                fail($sformatf("retirement stream broke at acknowledgment %0d", k));
            end
        end
        if (free_count != 9'd256) begin
            fail($sformatf("free_count %0d after every record retired", free_count));
        end

        // counters
        expect_register(12'h010, 32'(stale_expected), "STALE_ACKS");
        expect_register(12'h014, 32'(stray_expected), "STRAY_RESPONSES");
        expect_register(12'h01C, 32'(completions_seen), "COMPLETIONS");

        if (bypass_reads == 0) begin
            fail("no retirement read was served from the write queue");
        end
        $display("records_tb: %0d completions, %0d acknowledgments, %0d bypassed reads, worst relay %0d edges", completions_seen, acks_seen, bypass_reads, worst_relay);
        if (errors != 0) begin
            $fatal(1, "records_tb: FAIL with %0d errors", errors);
        end
        $display("records_tb: PASS");
        $finish;
    end

    initial begin
        #(200000.0);
        $fatal(1, "records_tb: time limit reached");
    end

endmodule
