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
    logic       b_valid = 1'b0;
    logic [7:0] b_chain = '0;
    logic       b_error = 1'b0;
    logic       relay_open;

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
        .response_offered  (b_valid),
        .ack_offered       (ack_in_tvalid),
        .relay_open        (relay_open),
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
        .relay_open        (relay_open),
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

    // WRITE RESPONSE REGISTER
    // Stands in for the B channel register of the placement buffer.
    always @(posedge clk) begin
        resp_valid <= !reset && b_valid && relay_open;
        if (b_valid && relay_open) begin
            resp_chain <= b_chain;
            resp_error <= b_error;
        end
    end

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
    int          m_age [256];
    int          m_e0 [256];
    int          m_limit [256];
    int          m_pair [256];
    int          m_latency [256];
    int          m_retire_edge [256];
    bit          m_fresh [256];
    bit          m_picked [256];
    int          m_list [CHAIN_COUNT][$];
    int          stale_expected = 0;
    int          stray_expected = 0;
    int          completions_seen = 0;
    int          acks_seen = 0;
    int          bypass_reads = 0;
    int          worst_relay = 0;
    int          worst_single = 0;
    int          relays_checked = 0;
    int          pairs_checked = 0;
    bit          relaxed = 1'b0;
    logic [63:0] expected_acks [$];
    logic [127:0] expected_completions [$];
    int          ack_edges [$];
    int          stop_events [$];

    // PORT QUEUES
    // Tests queue responses and acknowledgments; the drivers offer them at
    // the ports, and the model takes them in at the edge they are taken.
    int          resp_chains [$];
    bit          resp_errors [$];
    logic [63:0] ack_tags [$];
    bit          ack_expected [$];
    int          offer_percent = 100;
    bit          resp_taken_now = 1'b0;
    bit          ack_taken_now = 1'b0;

    function automatic logic [63:0] our_tag(int index);
        return {8'(index), m_generation[index], m_chain[index], EPOCH, m_seq[index]};
    endfunction

    function automatic bit model_finished(int index);
        return m_acked[index] || m_tail[index] || m_corrupt[index] || m_error[index] || m_timeout[index];
    endfunction

    function automatic bit model_ready(int index);
        return m_busy[index] && m_done[index] && model_finished(index);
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

    // A response taken at the port lands on the head of its chain's list.
    // Returns the record that it completes, or -1.
    function automatic int land_response(int chain, bit error);
        int index;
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
        end
        return index;
    endfunction

    function automatic int land_ack(logic [63:0] tag, bit taken);
        if (!taken) begin
            stale_expected++;
            return -1;
        end
        m_acked[int'(tag[63:56])] = 1'b1;
        return int'(tag[63:56]);
    endfunction

    // PORT DRIVERS
    always @(negedge clk) begin
        #(0.1);
        if (resp_taken_now) begin
            b_valid = 1'b0;
            resp_taken_now = 1'b0;
        end
        if (ack_taken_now) begin
            ack_in_tvalid = 1'b0;
            ack_taken_now = 1'b0;
        end
        if (!b_valid && resp_chains.size() != 0 && $urandom_range(1, 100) <= offer_percent) begin
            b_valid = 1'b1;
            b_chain = 8'(resp_chains[0]);
            b_error = resp_errors[0];
        end
        if (!ack_in_tvalid && ack_tags.size() != 0 && $urandom_range(1, 100) <= offer_percent) begin
            ack_in_tvalid = 1'b1;
            ack_in_tdata = ack_tags[0];
        end
    end

    // MONITORS
    // Values are sampled before each edge, so an output first seen at edge k
    // was loaded at edge k - 1.
    bit          ack_shown = 1'b0;
    int          ack_first = 0;
    bit          landing_resp = 1'b0;
    int          landing_chain;
    bit          landing_error;
    bit          landing_ack = 1'b0;
    logic [63:0] landing_tag;
    bit          landing_taken;
    int          last_take = -100;
    bit          opened_after_take = 1'b1;
    bit          stalled_after_take = 1'b0;
    int          pacing_checks = 0;
    int          rises_checked = 0;
    bit          open_before = 1'b1;
    bit retire_open_before = 1'b1;
    int closed_run = 0;
    int open_seen = 0;

    always @(posedge clk) begin
        int index;
        int touched [2];
        int fresh [$];
        bit was_ready [2];
        logic [1:0] status;
        edge_count++;
        if (reset) begin
            landing_resp = 1'b0;
            landing_ack = 1'b0;
            last_take = -100;
        end else begin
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

            // acknowledgment out and the relay bound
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
                    m_latency[index] = ack_first - m_e0[index];
                    if (m_latency[index] > m_limit[index]) begin
                        fail($sformatf("record %0d relay took %0d edges, limit %0d", index, m_latency[index], m_limit[index]));
                    end
                    if (m_limit[index] <= 6) begin
                        relays_checked++;
                        if (m_latency[index] > worst_relay) begin
                            worst_relay = m_latency[index];
                        end
                        if (m_pair[index] < 0 && m_latency[index] > worst_single) begin
                            worst_single = m_latency[index];
                        end
                    end
                    // one of two that became ready together goes within 5
                    if (m_pair[index] >= 0 && m_latency[m_pair[index]] >= 0 && m_limit[index] <= 6) begin
                        pairs_checked++;
                        if (m_latency[index] > 5 && m_latency[m_pair[index]] > 5) begin
                            fail($sformatf("records %0d and %0d both relayed after more than 5 edges", index, m_pair[index]));
                        end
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

            // Ticks age every record that has its responses and is not
            // finished, with the flags that stood before this edge.
            if (u_records.tick) begin
                for (int r = 0; r < 256; r++) begin
                    if (m_busy[r] && m_done[r] && !model_finished(r)) begin
                        m_age[r]++;
                        if (m_age[r] == 4) begin
                            m_timeout[r] = 1'b1;
                        end
                    end
                end
            end

            // Transfers taken at the last edge reach the record flags. A
            // record that they make ready starts its relay clock at that take.
            touched[0] = -1;
            touched[1] = -1;
            fresh.delete();
            if (landing_resp && landing_chain < CHAIN_COUNT && m_list[landing_chain].size() != 0) begin
                touched[0] = m_list[landing_chain][0];
            end
            if (landing_ack && landing_taken) begin
                touched[1] = int'(landing_tag[63:56]);
            end
            for (int k = 0; k < 2; k++) begin
                was_ready[k] = touched[k] >= 0 && model_ready(touched[k]);
            end
            if (landing_resp) begin
                void'(land_response(landing_chain, landing_error));
            end
            if (landing_ack) begin
                if (u_records.ack_take != landing_taken) begin
                    fail($sformatf("acknowledgment for record %0d %s, expected %s", landing_tag[63:56], u_records.ack_take ? "taken" : "dropped", landing_taken ? "taken" : "dropped"));
                end
                void'(land_ack(landing_tag, landing_taken));
            end
            for (int k = 0; k < 2; k++) begin
                if (touched[k] >= 0 && !was_ready[k] && model_ready(touched[k]) && (k == 0 || touched[k] != touched[0])) begin
                    fresh.push_back(touched[k]);
                end
            end
            foreach (fresh[k]) begin
                m_e0[fresh[k]] = edge_count - 1;
                m_limit[fresh[k]] = relaxed ? 200 : (fresh.size() == 2 ? 6 : 5);
                m_pair[fresh[k]] = fresh.size() == 2 ? fresh[1 - k] : -1;
                m_latency[fresh[k]] = -1;
                m_fresh[fresh[k]] = 1'b1;
            end
            landing_resp = 1'b0;
            landing_ack = 1'b0;

            // takes at this edge
            if (b_valid && relay_open) begin
                landing_resp = 1'b1;
                landing_chain = resp_chains.pop_front();
                landing_error = resp_errors.pop_front();
                resp_taken_now = 1'b1;
            end
            if (ack_in_tvalid && ack_in_tready) begin
                landing_ack = 1'b1;
                landing_tag = ack_tags.pop_front();
                landing_taken = ack_expected.pop_front();
                ack_taken_now = 1'b1;
            end

            // Pacing: both readies equal, low for three cycles after a take,
            // and open again within five with the output ports ready.
            if (ack_in_tready !== relay_open) begin
                fail("ack_in_tready differs from the pacing flop");
            end
            if (edge_count - last_take <= 3 && relay_open) begin
                fail($sformatf("port ready high %0d cycles after a take", edge_count - last_take - 1));
            end
            if (edge_count - last_take >= 4 && relay_open) begin
                opened_after_take = 1'b1;
            end
            if (!ack_out_tready || !cpl_tready) begin
                stalled_after_take = 1'b1;
            end
            // A rise finds every record made ready by a take already in the
            // second picker stage or gone.
            if (u_records.pick_valid) begin
                m_picked[int'(u_records.pick_index)] = 1'b1;
            end
            // While retirement is held by the output ports the readies go
            // on at the paced rate, so acknowledgments never wait on ack_out.
            if (relay_open && !open_before && retire_open_before) begin
                rises_checked++;
                for (int r = 0; r < 256; r++) begin
                    if (m_busy[r] && m_fresh[r] && !m_picked[r]) begin
                        fail($sformatf("ports rose while record %0d waited to be picked", r));
                    end
                end
            end
            open_before = relay_open;
            retire_open_before = retire_ready;
            // The ports never stay shut, whatever the output ports do, or two
            // nodes that acknowledge each other could wait on each other.
            closed_run = relay_open ? 0 : closed_run + 1;
            if (closed_run > 12) begin
                fail($sformatf("port readies low for %0d cycles", closed_run));
            end
            if (edge_count - last_take == 5) begin
                pacing_checks++;
                if (!opened_after_take && !stalled_after_take) begin
                    fail("port ready not high again by the fifth cycle after a take");
                end
            end
            if (landing_resp || landing_ack) begin
                last_take = edge_count;
                opened_after_take = 1'b0;
                stalled_after_take = 1'b0;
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
        m_age[index] = 0;
        m_e0[index] = -1;
        m_limit[index] = 5;
        m_pair[index] = -1;
        m_fresh[index] = 1'b0;
        m_picked[index] = 1'b0;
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

    function automatic void queue_response(int chain, bit error);
        resp_chains.push_back(chain);
        resp_errors.push_back(error);
    endfunction

    function automatic void queue_ack(logic [63:0] tag, bit taken);
        ack_tags.push_back(tag);
        ack_expected.push_back(taken);
    endfunction

    // Waits until every queued transfer has been taken.
    task automatic drain_ports();
        int wait_cycles = 0;
        while (resp_chains.size() != 0 || ack_tags.size() != 0 || b_valid || ack_in_tvalid) begin
            step();
            wait_cycles++;
            if (wait_cycles > 5000) begin
                fail("queued transfers were never taken");
                resp_chains.delete();
                resp_errors.delete();
                ack_tags.delete();
                ack_expected.delete();
                return;
            end
        end
    endtask

    task automatic respond(int chain, bit error);
        queue_response(chain, error);
        drain_ports();
    endtask

    task automatic acknowledge(logic [63:0] tag, bit taken);
        queue_ack(tag, taken);
        drain_ports();
    endtask

    // Waits for the pipeline to drain and checks that exactly the records
    // that the model holds ready have retired.
    task automatic settle(string name);
        drain_ports();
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
    logic [31:0] value;
    logic [63:0] old_tag;
    int          case_records [4];
    int          owed_responses [CHAIN_COUNT];
    int          ack_waiting [$];
    logic [63:0] random_tags [$];
    bit          random_taken [$];
    int          timeout_group [$];
    int          pick;

    initial begin
        for (int r = 0; r < 256; r++) begin
            m_generation[r] = 8'd0;
            m_busy[r] = 1'b0;
            m_e0[r] = -1;
            m_pair[r] = -1;
            m_latency[r] = -1;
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

        // response and acknowledgment merged in one take
        allocate(3, 1'b0, 1, index);
        step(3);
        queue_ack(our_tag(index), 1'b1);
        queue_response(3, 1'b0);
        settle("merged response and acknowledgment");
        if (m_pair[index] != -1 || m_limit[index] != 5) begin
            fail("merged response and acknowledgment made the record ready twice");
        end

        // response on a list that gains a record in the same cycle
        allocate(4, 1'b1, 1, first);
        step(2);
        while (!relay_open) begin
            step();
        end
        queue_response(4, 1'b0);
        step();
        if (!resp_valid || !free_ok || !quota_ok[4]) begin
            fail("response register or free record missing for the append case");
        end
        second = drive_alloc(4, 1'b1, 1);
        step();
        alloc_valid = 1'b0;
        settle("pop and append in one cycle");
        respond(4, 1'b0);
        settle("appended record");

        // two records ready at one take, in one group and in two groups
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
            queue_ack(our_tag(first), 1'b1);
            queue_response(7, 1'b0);
            drain_ports();
            step(12);
            if (m_retire_edge[first] < 0 || m_retire_edge[second] < 0 || m_retire_edge[first] == m_retire_edge[second]) begin
                fail("two ready records did not retire on separate edges");
            end
            if (m_pair[first] != second) begin
                fail("the two records did not become ready at one take");
            end
            settle("two ready at one take");
        end

        // Four records: 1 and 3 acknowledged and waiting for responses, 2 and 4
        // with responses and waiting for acknowledgments. Offered back to
        // back, the pacing takes the second pair four cycles after the first.
        allocate(1, 1'b0, 1, case_records[0]);
        allocate(3, 1'b0, 1, case_records[1]);
        allocate(2, 1'b0, 1, case_records[2]);
        allocate(3, 1'b0, 1, case_records[3]);
        acknowledge(our_tag(case_records[0]), 1'b1);
        acknowledge(our_tag(case_records[2]), 1'b1);
        respond(3, 1'b0);
        respond(3, 1'b0);
        step(4);
        worst_relay = 0;
        queue_response(1, 1'b0);
        queue_response(2, 1'b0);
        queue_ack(our_tag(case_records[1]), 1'b1);
        queue_ack(our_tag(case_records[3]), 1'b1);
        settle("two pairs offered back to back");
        if (m_pair[case_records[0]] != case_records[1] || m_pair[case_records[2]] != case_records[3]) begin
            fail("the pairs were not taken together");
        end
        if (worst_relay > 6) begin
            fail($sformatf("pairs offered back to back relayed in %0d edges", worst_relay));
        end

        // a burst of acknowledgments with tail responses and allocations
        // landing in the write queue meanwhile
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
        for (int k = 0; k < 24; k++) begin
            queue_ack(our_tag(held_records[k]), 1'b1);
        end
        for (int k = 0; k < 8; k++) begin
            allocate(9, 1'b1, 1, index);
            queue_response(9, 1'b0);
            step($urandom_range(0, 6));
        end
        settle("acknowledgment burst");
        for (int k = 1; k < ack_edges.size(); k++) begin
            if (ack_edges[k] - ack_edges[k - 1] > 4) begin
                fail($sformatf("acknowledgment burst left a gap of %0d edges", ack_edges[k] - ack_edges[k - 1]));
            end
        end

        // stalled acknowledgment port
        relaxed = 1'b1;
        ack_out_tready = 1'b0;
        for (int k = 0; k < 8; k++) begin
            allocate(10, 1'b1, 1, index);
        end
        count_mark = completions_seen;
        for (int k = 0; k < 8; k++) begin
            queue_response(10, 1'b0);
        end
        open_seen = 0;
        repeat (40) begin
            step();
            if (relay_open && !retire_ready) open_seen++;
        end
        if (completions_seen - count_mark != 3) begin
            fail($sformatf("%0d completions passed a stalled acknowledgment port, expected 3", completions_seen - count_mark));
        end
        // Responses and acknowledgments are still taken at the paced rate.
        if (open_seen == 0) begin
            fail("ports shut while the retirement path is full");
        end
        ack_out_tready = 1'b1;
        settle("stalled acknowledgment port");

        // stalled completion port
        cpl_tready = 1'b0;
        for (int k = 0; k < 8; k++) begin
            allocate(10, 1'b1, 1, index);
        end
        count_mark = acks_seen;
        for (int k = 0; k < 8; k++) begin
            queue_response(10, 1'b0);
        end
        step(40);
        if (acks_seen - count_mark != 4) begin
            fail($sformatf("%0d acknowledgments passed a stalled completion port, expected 4", acks_seen - count_mark));
        end
        cpl_tready = 1'b1;
        settle("stalled completion port");
        relaxed = 1'b0;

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
        if (m_busy[first] || !m_timeout[first]) begin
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
        if (m_timeout[second]) begin
            fail("record timed out after two ticks");
        end
        old_tag = our_tag(first);
        old_tag[55:48] = old_tag[55:48] - 8'd1;
        acknowledge(old_tag, 1'b0);
        write_register(12'h008, 32'd0);

        // Timeout tick with relays pending: sixteen records time out on one
        // tick while pairs of relays are taken every four cycles around it.
        timeout_group.delete();
        for (int k = 0; k < 16; k++) begin
            allocate(14, 1'b0, 1, index);
            timeout_group.push_back(index);
            queue_response(14, 1'b0);
        end
        held_records.delete();
        ack_waiting.delete();
        for (int k = 0; k < 10; k++) begin
            allocate(12, 1'b0, 1, index);
            held_records.push_back(index);
            queue_ack(our_tag(index), 1'b1);
        end
        for (int k = 0; k < 10; k++) begin
            allocate(13, 1'b0, 1, index);
            ack_waiting.push_back(index);
        end
        drain_ports();
        step(4);
        write_register(12'h008, 32'd40);
        ticks = 0;
        while (ticks < 1) begin
            ticks += int'(u_records.tick);
            step();
        end
        for (int k = 0; k < 10; k++) begin
            queue_response(13, 1'b0);
        end
        while (ticks < 3) begin
            ticks += int'(u_records.tick);
            step();
        end
        step(28);
        count_mark = relays_checked;
        for (int k = 0; k < 10; k++) begin
            queue_ack(our_tag(ack_waiting[k]), 1'b1);
            queue_response(12, 1'b0);
        end
        while (ticks < 4) begin
            ticks += int'(u_records.tick);
            step();
        end
        if (resp_chains.size() < 3) begin
            fail("the fourth tick came after the relays");
        end
        drain_ports();
        step(60);
        settle("timeout tick with relays pending");
        write_register(12'h008, 32'd0);
        foreach (timeout_group[k]) begin
            if (m_busy[timeout_group[k]] || !m_timeout[timeout_group[k]]) begin
                fail($sformatf("record %0d of the timeout group did not time out", timeout_group[k]));
            end
        end
        foreach (ack_waiting[k]) begin
            if (m_timeout[ack_waiting[k]]) begin
                fail($sformatf("relay record %0d timed out", ack_waiting[k]));
            end
        end
        if (relays_checked - count_mark != 20) begin
            fail($sformatf("%0d relays measured around the timeout tick, expected 20", relays_checked - count_mark));
        end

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
        acknowledge(our_tag(index), 1'b0);
        settle("acknowledgment at retirement");

        // Acknowledgment landing in each cycle around a record's fourth tick.
        // Ticks come every 8 cycles; the offset counts edges from the fourth.
        write_register(12'h008, 32'd8);
        for (int offset = -2; offset <= 2; offset++) begin
            allocate(15, 1'b0, 1, index);
            respond(15, 1'b0);
            while (m_age[index] < 3) begin
                step();
            end
            // first negedge after the third tick's edge; the ack is taken at
            // edge 8 + offset - 1 from it and lands one edge later
            step(8 + offset - 2);
            queue_ack(our_tag(index), offset < 0);
            settle($sformatf("acknowledgment %0d edges from the fourth tick", offset));
            if (m_timeout[index] != (offset >= 0)) begin
                fail($sformatf("acknowledgment %0d edges from the fourth tick: timeout %0d", offset, m_timeout[index]));
            end
            expect_register(12'h010, 32'(stale_expected), $sformatf("STALE_ACKS after an acknowledgment %0d edges from the fourth tick", offset));
        end
        write_register(12'h008, 32'd0);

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
        write_register(12'h600 + 12'(4 * 2), 32'd64);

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
            queue_response(6, 1'b0);
        end
        drain_ports();
        step(10);
        ack_edges.delete();
        for (int k = 0; k < held_records.size(); k++) begin
            queue_ack(our_tag(held_records[k]), 1'b1);
        end
        settle("generation wrap");
        for (int k = 1; k < ack_edges.size(); k++) begin
            if (ack_edges[k] - ack_edges[k - 1] != 4) begin
                fail($sformatf("paced acknowledgment %0d came %0d edges after the one before", k, ack_edges[k] - ack_edges[k - 1]));
            end
        end
        if (free_count != 9'd256) begin
            fail($sformatf("free_count %0d after every record retired", free_count));
        end
        write_register(12'h600 + 12'(4 * 6), 32'd64);

        // Random responses and acknowledgments on many records and chains,
        // with allocations, tails, split writes, corrupt frames and gaps at
        // the ports.
        for (int c = 0; c < CHAIN_COUNT; c++) begin
            owed_responses[c] = 0;
        end
        random_tags.delete();
        random_taken.delete();
        for (int round = 0; round < 4; round++) begin
            offer_percent = round == 0 ? 100 : 25 * round;
            for (int cycle = 0; cycle < 6000; cycle++) begin
                if (free_ok && $urandom_range(0, 2) == 0) begin
                    int chain;
                    chain = $urandom_range(0, CHAIN_COUNT - 1);
                    if (quota_ok[chain]) begin
                        bit tail;
                        int bursts;
                        tail = $urandom_range(0, 4) == 0;
                        bursts = $urandom_range(0, 3) == 0 ? 2 : 1;
                        index = drive_alloc(chain, tail, bursts);
                        owed_responses[chain] += bursts;
                    end
                end
                if ($urandom_range(0, 3) == 0) begin
                    int chain;
                    chain = $urandom_range(0, CHAIN_COUNT - 1);
                    if (owed_responses[chain] != 0 && resp_chains.size() < 4) begin
                        queue_response(chain, 1'b0);
                        owed_responses[chain]--;
                    end
                end
                if ($urandom_range(0, 3) == 0 && random_tags.size() != 0 && ack_tags.size() < 4) begin
                    pick = $urandom_range(0, random_tags.size() - 1);
                    queue_ack(random_tags[pick], random_taken[pick]);
                    random_tags.delete(pick);
                    random_taken.delete(pick);
                end
                step();
                if (alloc_valid) begin
                    alloc_valid = 1'b0;
                    // some frames turn out corrupt one cycle after their header
                    if ($urandom_range(0, 9) == 0) begin
                        verdict_valid = 1'b1;
                        verdict_record = 8'(index);
                        verdict_corrupt = 1'b1;
                        m_corrupt[index] = 1'b1;
                    end
                    // A corrupt record can retire and be reused before its
                    // acknowledgment comes, so the tag is kept from here.
                    if (!m_tail[index]) begin
                        random_tags.push_back(our_tag(index));
                        random_taken.push_back(!m_corrupt[index]);
                    end
                end else begin
                    verdict_valid = 1'b0;
                end
            end
            // a verdict drawn in the last cycle still has to land
            step();
            verdict_valid = 1'b0;
            // finish every record of the round
            for (int c = 0; c < CHAIN_COUNT; c++) begin
                while (owed_responses[c] != 0) begin
                    queue_response(c, 1'b0);
                    owed_responses[c]--;
                end
            end
            while (random_tags.size() != 0) begin
                queue_ack(random_tags.pop_front(), random_taken.pop_front());
            end
            settle($sformatf("random round %0d", round));
        end
        offer_percent = 100;
        if (free_count != 9'd256) begin
            fail($sformatf("free_count %0d after the random run", free_count));
        end

        // counters
        expect_register(12'h010, 32'(stale_expected), "STALE_ACKS");
        expect_register(12'h014, 32'(stray_expected), "STRAY_RESPONSES");
        expect_register(12'h01C, 32'(completions_seen), "COMPLETIONS");

        if (pairs_checked == 0) begin
            fail("no two records became ready at one take");
        end
        $display("records_tb: %0d completions, %0d acknowledgments, %0d bypassed reads", completions_seen, acks_seen, bypass_reads);
        $display("records_tb: %0d relays measured, worst %0d edges alone and %0d in all, %0d pairs, %0d pacing windows, %0d rises", relays_checked, worst_single, worst_relay, pairs_checked, pacing_checks, rises_checked);
        if (errors != 0) begin
            $fatal(1, "records_tb: FAIL with %0d errors", errors);
        end
        $display("records_tb: PASS");
        $finish;
    end

    initial begin
        #(400000.0);
        $fatal(1, "records_tb: time limit reached");
    end

endmodule
