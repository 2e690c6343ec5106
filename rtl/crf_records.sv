// Write records from allocation through responses and acknowledgments to retirement.
module crf_records #(
    parameter int CHAIN_COUNT = 16
) (
    input  logic                   clk,
    input  logic                   reset,
    input  logic                   scan_en,
    input  logic [7:0]             epoch,

    // ALLOCATION
    input  logic                   alloc_valid,
    input  logic [7:0]             alloc_chain,
    input  logic [31:0]            alloc_seq,
    input  logic [6:0]             alloc_length,
    input  logic [63:0]            alloc_tag,
    input  logic                   alloc_tail,
    input  logic [1:0]             alloc_bursts,
    output logic                   free_ok,
    output logic [CHAIN_COUNT-1:0] quota_ok,
    output logic [7:0]             next_index,
    output logic [7:0]             next_generation,
    output logic [8:0]             free_count,

    // VERDICT, RESPONSES AND ACKNOWLEDGMENTS
    input  logic                   verdict_valid,
    input  logic [7:0]             verdict_record,
    input  logic                   verdict_corrupt,
    input  logic                   resp_valid,
    input  logic [7:0]             resp_chain,
    input  logic                   resp_error,
    input  logic                   ackin_valid,
    input  logic [63:0]            ackin_tag,

    // RELAY PACING
    input  logic                   response_offered,  // axi_bvalid at the port
    input  logic                   ack_offered,       // ack_in_tvalid at the port
    output logic                   relay_open,

    // CHAIN STOP
    output logic                   stop_valid,
    output logic [7:0]             stop_chain,
    output logic [1:0]             stop_cause,

    // RETIREMENT
    output logic                   retire_valid,
    output logic                   retire_ack,
    output logic [63:0]            retire_ack_tag,
    output logic [127:0]           retire_completion,
    input  logic                   retire_ready,

    // REGISTER BUS
    input  logic                   reg_valid,
    input  logic                   reg_write,
    input  logic [11:0]            reg_addr,
    input  logic [31:0]            reg_wdata,
    input  logic [3:0]             reg_wstrb,
    output logic [31:0]            reg_rdata
);

    localparam int RECORDS = 256;
    localparam int GROUPS = 16;
    localparam int QUEUE_DEPTH = 4;
    localparam int CHAIN_BITS = $clog2(CHAIN_COUNT);

    // CLOCK GATE AND TICK
    logic        gated_clk;
    logic        gate_enable;
    logic        reset_copy;
    logic        unit_busy;
    logic        unit_pending;
    logic        tick;
    logic        tick_running;
    logic        tick_clk;
    logic [31:0] tick_count;
    logic        tick_carry;
    logic [31:0] tick_period;
    logic        period_write;

    // RECORD STATE
    logic [RECORDS-1:0] busy;
    logic [RECORDS-1:0] owe_two;
    logic [RECORDS-1:0] ready;
    logic [RECORDS-1:0] relay_ready;
    logic [RECORDS-1:0] late_ready;
    logic [RECORDS-1:0] waiting;
    logic [RECORDS-1:0] ack_open;
    logic [RECORDS-1:0] choose;
    logic [RECORDS-1:0] taken;
    logic [1:0]         status [RECORDS];
    logic [7:0]         generation [RECORDS];
    logic [7:0]         next_in_chain [RECORDS];

    // RESPONSE LISTS
    logic [CHAIN_COUNT-1:0] listed;
    logic [7:0]             list_head [CHAIN_COUNT];
    logic [7:0]             list_tail [CHAIN_COUNT];
    logic [8:0]             held [CHAIN_COUNT];
    logic [8:0]             share [CHAIN_COUNT];
    logic [CHAIN_BITS-1:0]  response_chain;
    logic                   response_take;
    logic                   response_pop;
    logic                   response_stray;
    logic [7:0]             response_record;
    logic [7:0]             response_successor;
    logic [CHAIN_BITS-1:0]  alloc_chain_index;
    logic                   alloc_link;
    logic [7:0]             link_record;

    // ACKNOWLEDGMENTS
    logic       ack_valid;
    logic [7:0] ack_generation;
    logic [7:0] ack_record;
    logic       ack_take;
    logic       ack_stale;
    logic       stale_seen;

    // RELAY PACING AND LATE RECORDS
    logic              port_take;
    logic [1:0]        take_history;
    logic              slot_waiting;
    logic              open_next;
    logic              late_ok;
    logic [GROUPS-1:0] late_any;
    logic [GROUPS-1:0] late_grant;

    // READY PICKER
    logic [GROUPS-1:0] group_valid;
    logic [GROUPS-1:0] group_found;
    logic [GROUPS-1:0] group_load;
    logic [GROUPS-1:0] group_taken;
    logic [3:0]        group_slot [GROUPS];
    logic              pick_valid;
    logic              pick_load;
    logic [7:0]        pick_index;
    logic [3:0]        pick_pointer;
    logic              pick_found;
    logic [3:0]        pick_group;
    logic [15:0]       pick_onehot;

    // RETIREMENT READ
    logic        read_fire;
    logic        read_valid;
    logic [7:0]  read_index;
    logic [1:0]  read_status;
    logic        bypass_valid;
    logic [1:0]  bypass_slot;
    logic        match_found;
    logic [1:0]  match_slot;
    logic [47:0] record_word;
    logic [63:0] tag_word;
    logic [7:0]  retired_chain;

    // RECORD MACROS AND WRITE QUEUE
    logic [2:0]  queue_count;
    logic [1:0]  queue_head;
    logic [1:0]  queue_tail;
    logic [7:0]  queue_index [QUEUE_DEPTH];
    logic [47:0] queue_record [QUEUE_DEPTH];
    logic [63:0] queue_tag [QUEUE_DEPTH];
    logic        queue_full;
    logic        write_fire;
    logic        ram_enable;
    logic [7:0]  ram_address;
    logic [63:0] record_rdata;
    logic [63:0] tag_rdata;

    // FREE SEARCH
    logic              search_pending;  // busy flags or next_index changed
    logic              recover;         // free_ok waits one cycle after a load
    logic              recover_ok;
    logic              load_index;
    logic [3:0]        base_group;
    logic [GROUPS-1:0] free_any;
    logic [GROUPS-1:0] free_upper;
    logic [3:0]        free_slot [GROUPS];
    logic [7:0]        free_generation [GROUPS];
    logic              upper_hit;
    logic [3:0]        upper_slot;
    logic [7:0]        upper_generation;
    logic              search_found;
    logic [3:0]        search_group;
    logic [15:0]       search_onehot;
    logic [3:0]        search_slot;
    logic [7:0]        search_generation;
    logic [7:0]        result_index;
    logic [7:0]        result_generation;

    // REGISTERS
    logic        share_write;
    logic [31:0] stale_acks;
    logic [31:0] stray_responses;
    logic [31:0] register_value;

    // CLOCK GATE
    always_ff @(posedge clk) begin
        reset_copy <= reset;
    end

    assign gate_enable = unit_busy | reset_copy | tick | reg_valid | alloc_valid | verdict_valid | resp_valid | ackin_valid;

    crf_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    assign unit_pending = (|ready) | (|group_valid) | pick_valid | read_valid | (queue_count != 3'd0) | search_pending | recover | stale_seen | stop_valid;

    always_ff @(posedge gated_clk) begin
        if (reset) begin
            unit_busy <= 1'b1;
        end else begin
            unit_busy <= unit_pending | load_index | tick | reg_valid | alloc_valid | verdict_valid | resp_valid | ackin_valid;
        end
    end

    // TIMEOUT TICK
    // The tick counter has a gate of its own, open while ticks are on, and the
    // tick pulse wakes the unit gate.
    assign tick_running = tick_period != 32'd0;

    crf_clock_gate u_tick_gate (
        .clk         (clk),
        .enable      (tick_running | reset_copy | period_write),
        .test_enable (scan_en),
        .gated_clk   (tick_clk)
    );

    // The count runs from 1 to the period. The carry into the upper half is
    // registered a cycle ahead, which halves the carry chain.
    always_ff @(posedge tick_clk) begin
        if (reset || period_write) begin
            tick_count <= 32'd1;
            tick_carry <= 1'b0;
            tick <= 1'b0;
        end else if (tick_running) begin
            tick <= tick_count == tick_period;
            if (tick_count == tick_period) begin
                tick_count <= 32'd1;
                tick_carry <= 1'b0;
            end else begin
                tick_count[15:0] <= tick_count[15:0] + 16'd1;
                tick_count[31:16] <= tick_count[31:16] + {15'd0, tick_carry};
                tick_carry <= tick_count[15:0] == 16'hFFFE;
            end
        end
    end

    // RECORD STATE
    for (genvar r = 0; r < RECORDS; r++) begin : g_record
        logic       allocate;
        logic       release_record;
        logic       respond;
        logic       acknowledge;
        logic       poison;
        logic       link;
        logic       busy_flag;
        logic       picked_flag;
        logic       owe_two_flag;
        logic       response_flag;
        logic       ack_flag;
        logic       error_flag;
        logic       corrupt_flag;
        logic       tail_flag;
        logic       timeout_flag;
        logic       finished;
        logic       expire;
        logic [1:0] age;
        logic [7:0] generation_count;
        logic [7:0] successor;

        assign allocate = alloc_valid && next_index == 8'(r);
        assign release_record = read_valid && read_index == 8'(r);
        assign respond = response_take && response_record == 8'(r);
        assign acknowledge = ack_valid && ack_record == 8'(r) && ack_open[r] && generation_count == ack_generation && !expire;
        assign poison = verdict_valid && verdict_corrupt && verdict_record == 8'(r);
        assign link = alloc_link && link_record == 8'(r);

        // Only busy, picked and the generation are reset. The other flags are
        // loaded at allocation and are not looked at while the record is free.
        always_ff @(posedge gated_clk) begin
            if (reset) begin
                busy_flag <= 1'b0;
                picked_flag <= 1'b0;
                generation_count <= 8'd0;
            end else begin
                if (allocate) begin
                    busy_flag <= 1'b1;
                end else if (release_record) begin
                    busy_flag <= 1'b0;
                end
                if (choose[r]) begin
                    picked_flag <= 1'b1;
                end else if (release_record) begin
                    picked_flag <= 1'b0;
                end
                if (release_record) begin
                    generation_count <= generation_count + 8'd1;
                end
            end
        end

        always_ff @(posedge gated_clk) begin
            if (allocate) begin
                owe_two_flag <= alloc_bursts == 2'd2;
                response_flag <= 1'b0;
                ack_flag <= 1'b0;
                error_flag <= 1'b0;
                corrupt_flag <= 1'b0;
                tail_flag <= alloc_tail;
                timeout_flag <= 1'b0;
                age <= 2'd0;
            end else begin
                if (respond) begin
                    if (owe_two_flag) begin
                        owe_two_flag <= 1'b0;
                    end else begin
                        response_flag <= 1'b1;
                    end
                    if (resp_error) begin
                        error_flag <= 1'b1;
                    end
                end
                if (acknowledge) begin
                    ack_flag <= 1'b1;
                end
                if (poison) begin
                    corrupt_flag <= 1'b1;
                end
                if (tick && waiting[r]) begin
                    age <= age + 2'd1;
                end
                if (expire) begin
                    timeout_flag <= 1'b1;
                end
            end
        end

        always_ff @(posedge gated_clk) begin
            if (link) begin
                successor <= next_index;
            end
        end

        // On the edge of its fourth tick the record takes no acknowledgment,
        // so one landing then counts as stale. The tag compare stays off the
        // timeout flag.
        assign expire = tick && waiting[r] && age == 2'd3;
        assign finished = ack_flag | tail_flag | corrupt_flag | error_flag | timeout_flag;
        assign ready[r] = busy_flag && !picked_flag && response_flag && finished;
        assign relay_ready[r] = busy_flag && !picked_flag && response_flag && (ack_flag | tail_flag | corrupt_flag | error_flag);
        assign late_ready[r] = ready[r] && !relay_ready[r];
        assign waiting[r] = busy_flag && !picked_flag && response_flag && !finished;
        assign ack_open[r] = busy_flag && !picked_flag && !tail_flag && !corrupt_flag && !ack_flag && !timeout_flag;
        assign taken[r] = acknowledge;
        assign busy[r] = busy_flag;
        assign owe_two[r] = owe_two_flag;
        assign generation[r] = generation_count;
        assign next_in_chain[r] = successor;

        always_comb begin
            if (corrupt_flag) begin
                status[r] = 2'd1;
            end else if (error_flag) begin
                status[r] = 2'd2;
            end else if (timeout_flag) begin
                status[r] = 2'd3;
            end else begin
                status[r] = 2'd0;
            end
        end
    end

    // RESPONSE LISTS
    // A write response belongs to the head of its chain's list, because the
    // bursts of one AWID are answered in order.
    assign response_chain = resp_chain[CHAIN_BITS-1:0];
    assign response_take = resp_valid && resp_chain < 8'(CHAIN_COUNT) && listed[response_chain];
    assign response_stray = resp_valid && !response_take;
    assign response_record = list_head[response_chain];
    assign response_pop = response_take && !owe_two[response_record];
    assign response_successor = next_in_chain[response_record];

    assign alloc_chain_index = alloc_chain[CHAIN_BITS-1:0];
    assign alloc_link = alloc_valid && listed[alloc_chain_index];
    assign link_record = list_tail[alloc_chain_index];

    assign retired_chain = record_word[39:32];

    for (genvar c = 0; c < CHAIN_COUNT; c++) begin : g_chain
        logic       allocate_here;
        logic       pop_here;
        logic       pop_last;
        logic       free_here;
        logic       listed_flag;
        logic       share_ok;
        logic [7:0] head_index;
        logic [7:0] tail_index;
        logic [8:0] held_count;
        logic [8:0] share_count;

        assign allocate_here = alloc_valid && alloc_chain == 8'(c);
        assign pop_here = response_pop && response_chain == CHAIN_BITS'(c);
        assign pop_last = pop_here && head_index == tail_index;
        assign free_here = read_valid && retired_chain == 8'(c);

        // list
        always_ff @(posedge gated_clk) begin
            if (reset) begin
                listed_flag <= 1'b0;
            end else if (allocate_here) begin
                listed_flag <= 1'b1;
            end else if (pop_last) begin
                listed_flag <= 1'b0;
            end
        end

        always_ff @(posedge gated_clk) begin
            if (allocate_here && (!listed_flag || pop_last)) begin
                head_index <= next_index;
            end else if (pop_here) begin
                head_index <= response_successor;
            end
            if (allocate_here) begin
                tail_index <= next_index;
            end
        end

        // share
        always_ff @(posedge gated_clk) begin
            if (reset) begin
                held_count <= 9'd0;
            end else if (allocate_here && !free_here) begin
                held_count <= held_count + 9'd1;
            end else if (free_here && !allocate_here) begin
                held_count <= held_count - 9'd1;
            end
        end

        always_ff @(posedge gated_clk) begin
            if (reset) begin
                share_count <= 9'd0;
            end else if (share_write && reg_addr[6:2] == 5'(c)) begin
                if (reg_wstrb[0]) begin
                    share_count[7:0] <= reg_wdata[7:0];
                end
                if (reg_wstrb[1]) begin
                    share_count[8] <= reg_wdata[8];
                end
            end
        end

        // The allocating chain reads as full for one cycle, since its count
        // reaches this flop one edge late.
        always_ff @(posedge gated_clk) begin
            if (reset) begin
                share_ok <= 1'b0;
            end else if (alloc_valid || search_pending) begin
                share_ok <= held_count < share_count && !allocate_here;
            end
        end

        assign listed[c] = listed_flag;
        assign list_head[c] = head_index;
        assign list_tail[c] = tail_index;
        assign held[c] = held_count;
        assign share[c] = share_count;
        assign quota_ok[c] = share_ok;
    end

    // ACKNOWLEDGMENTS
    // Each record compares the generation itself, which keeps a 256-way
    // multiplexer out of the path to the acknowledgment flags.
    assign ack_valid = ackin_valid && ackin_tag[39:32] == epoch;
    assign ack_record = ackin_tag[63:56];
    assign ack_generation = ackin_tag[55:48];
    assign ack_take = |taken;
    assign ack_stale = ackin_valid && !ack_take;

    // RELAY PACING
    // Both port readies come from one flop. It falls on every take and stays
    // low for the two cycles after it, so at most one response and one
    // acknowledgment are between the ports and the picker. It rises again
    // once every record that they made ready has left the first picker stage.
    assign port_take = relay_open && (response_offered || ack_offered);
    assign slot_waiting = |(group_valid & ~group_taken);
    // While ack_out or the completion port holds retirement up, the ports go
    // on at the paced rate. Otherwise two nodes that replicate to each other
    // could each hold the other's acknowledgments behind their own ack_out.
    assign open_next = !port_take && take_history == 2'd0
                     && (!retire_ready || (!(|relay_ready) && !slot_waiting && queue_count < 3'd2));

    // The pacing flops run on the free clock, because a take must close the
    // ports at the edge it happens, whether or not the unit gate is open.
    always_ff @(posedge clk) begin
        if (reset) begin
            relay_open <= 1'b1;
            take_history <= 2'd0;
        end else begin
            relay_open <= open_next;
            take_history <= {take_history[0], port_take};
        end
    end

    // LATE RECORDS
    // A timed-out record enters the picker only when it is empty and no port
    // event is on its way, one record at a time, so it never stands in front
    // of a relay.
    assign late_ok = !resp_valid && !ackin_valid && !(|relay_ready) && !(|group_valid) && !pick_valid && queue_count < 3'd2 && retire_ready;

    for (genvar g = 0; g < GROUPS; g++) begin : g_late
        assign late_any[g] = |late_ready[16 * g +: 16];
    end

    assign late_grant = late_ok ? late_any & (~late_any + 16'd1) : 16'd0;

    // READY PICKER, FIRST STAGE
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
        logic        slot_valid;
        logic [3:0]  slot;
        logic [3:0]  pointer;
        logic [3:0]  choice;
        logic [15:0] choice_onehot;
        logic [15:0] request;

        assign request = relay_ready[16 * g +: 16] | (late_grant[g] ? late_ready[16 * g +: 16] : 16'd0);

        crf_round_robin16 u_pick (
            .request       (request),
            .pointer       (pointer),
            .found         (group_found[g]),
            .upper_found   (),
            .choice        (choice),
            .choice_onehot (choice_onehot)
        );

        assign group_load[g] = group_found[g] && (!slot_valid || group_taken[g]);
        assign choose[16 * g +: 16] = group_load[g] ? choice_onehot : 16'd0;

        always_ff @(posedge gated_clk) begin
            if (reset) begin
                slot_valid <= 1'b0;
                pointer <= 4'd15;
            end else if (group_load[g]) begin
                slot_valid <= 1'b1;
                pointer <= choice;
            end else if (group_taken[g]) begin
                slot_valid <= 1'b0;
            end
        end

        always_ff @(posedge gated_clk) begin
            if (group_load[g]) begin
                slot <= choice;
            end
        end

        assign group_valid[g] = slot_valid;
        assign group_slot[g] = slot;
    end

    // READY PICKER, SECOND STAGE
    crf_round_robin16 u_pick_group (
        .request       (group_valid),
        .pointer       (pick_pointer),
        .found         (pick_found),
        .upper_found   (),
        .choice        (pick_group),
        .choice_onehot (pick_onehot)
    );

    assign pick_load = pick_found && (!pick_valid || read_fire);
    assign group_taken = pick_load ? pick_onehot : 16'd0;

    always_ff @(posedge gated_clk) begin
        if (reset) begin
            pick_valid <= 1'b0;
            pick_pointer <= 4'd15;
        end else if (pick_load) begin
            pick_valid <= 1'b1;
            pick_pointer <= pick_group;
        end else if (read_fire) begin
            pick_valid <= 1'b0;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (pick_load) begin
            pick_index <= {pick_group, group_slot[pick_group]};
        end
    end

    // RETIREMENT READ
    // A read is issued only while the ack path has promised room, because the
    // macro data is valid for one cycle and is taken in that cycle.
    assign queue_full = queue_count == 3'(QUEUE_DEPTH);
    assign read_fire = pick_valid && retire_ready && !queue_full;

    // The youngest entry for the index wins, in case a record was freed and
    // taken again before its first write reached the macro.
    always_comb begin
        match_found = 1'b0;
        match_slot = 2'd0;
        for (int age = 0; age < QUEUE_DEPTH; age++) begin
            if (3'(age) < queue_count && queue_index[queue_head + 2'(age)] == pick_index) begin
                match_found = 1'b1;
                match_slot = queue_head + 2'(age);
            end
        end
    end

    always_ff @(posedge gated_clk) begin
        if (reset) begin
            read_valid <= 1'b0;
        end else if (read_fire || read_valid) begin
            read_valid <= read_fire;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (read_fire) begin
            read_index <= pick_index;
            read_status <= status[pick_index];
            bypass_valid <= match_found;
            bypass_slot <= match_slot;
        end
    end

    assign record_word = bypass_valid ? queue_record[bypass_slot] : record_rdata[47:0];
    assign tag_word = bypass_valid ? queue_tag[bypass_slot] : tag_rdata;

    assign retire_valid = read_valid;
    assign retire_ack = read_status == 2'd0;
    assign retire_ack_tag = tag_word;
    assign retire_completion = {6'd0, read_status, read_index, record_word, tag_word};

    // CHAIN STOP
    always_ff @(posedge gated_clk) begin
        if (reset) begin
            stop_valid <= 1'b0;
        end else if (read_valid || stop_valid) begin
            stop_valid <= read_valid && read_status[1];
        end
    end

    always_ff @(posedge gated_clk) begin
        if (read_valid && read_status[1]) begin
            stop_chain <= retired_chain;
            stop_cause <= read_status;
        end
    end

    // ALLOCATION WRITE QUEUE
    // Entries stay in their slots between the head and tail pointers, so a
    // bypass slot taken at a read stays valid while its data is used.
    assign write_fire = queue_count != 3'd0 && !read_fire;

    always_ff @(posedge gated_clk) begin
        if (reset) begin
            queue_count <= 3'd0;
        end else if (alloc_valid && !write_fire) begin
            queue_count <= queue_count + 3'd1;
        end else if (write_fire && !alloc_valid) begin
            queue_count <= queue_count - 3'd1;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (reset) begin
            queue_head <= 2'd0;
            queue_tail <= 2'd0;
        end else begin
            if (write_fire) begin
                queue_head <= queue_head + 2'd1;
            end
            if (alloc_valid) begin
                queue_tail <= queue_tail + 2'd1;
            end
        end
    end

    always_ff @(posedge gated_clk) begin
        if (alloc_valid) begin
            queue_index[queue_tail] <= next_index;
            queue_record[queue_tail] <= {1'b0, alloc_length, alloc_chain, alloc_seq};
            queue_tag[queue_tail] <= alloc_tag;
        end
    end

    // RECORD MACROS
    assign ram_enable = read_fire || write_fire;
    assign ram_address = write_fire ? queue_index[queue_head] : pick_index;

    crf_sram_256x64 u_record_ram (
        .clk   (gated_clk),
        .ce    (ram_enable),
        .we    (write_fire),
        .addr  (ram_address),
        .wdata ({16'd0, queue_record[queue_head]}),
        .rdata (record_rdata)
    );

    crf_sram_256x64 u_tag_ram (
        .clk   (gated_clk),
        .ce    (ram_enable),
        .we    (write_fire),
        .addr  (ram_address),
        .wdata (queue_tag[queue_head]),
        .rdata (tag_rdata)
    );

    // FREE SEARCH
    // The search runs ahead of the allocation that takes next_index. The first
    // stage registers the first free record of each group, taking the group of
    // next_index above it. The second stage picks among the groups in
    // round-robin order, with that group's records below next_index last.
    assign load_index = alloc_valid || (!free_ok && !recover && search_found);

    for (genvar g = 0; g < GROUPS; g++) begin : g_free
        logic        any_found;
        logic        upper_found;
        logic [3:0]  choice;
        logic [15:0] choice_onehot;
        logic [7:0]  generation_choice;
        logic [3:0]  start;
        logic        any_flag;
        logic        upper_flag;
        logic [3:0]  slot;
        logic [7:0]  slot_generation;

        always_ff @(posedge gated_clk) begin
            if (reset) begin
                start <= 4'd15;
            end else if (load_index) begin
                start <= result_index[7:4] == 4'(g) ? result_index[3:0] : 4'd15;
            end
        end

        crf_round_robin16 u_pick (
            .request       (~busy[16 * g +: 16]),
            .pointer       (start),
            .found         (any_found),
            .upper_found   (upper_found),
            .choice        (choice),
            .choice_onehot (choice_onehot)
        );

        always_comb begin
            generation_choice = 8'd0;
            for (int i = 0; i < 16; i++) begin
                if (choice_onehot[i]) begin
                    generation_choice = generation_choice | generation[16 * g + i];
                end
            end
        end

        always_ff @(posedge gated_clk) begin
            if (search_pending) begin
                any_flag <= any_found;
                upper_flag <= upper_found;
                slot <= choice;
                slot_generation <= generation_choice;
            end
        end

        assign free_any[g] = any_flag;
        assign free_upper[g] = upper_flag;
        assign free_slot[g] = slot;
        assign free_generation[g] = slot_generation;
    end

    crf_round_robin16 u_pick_free_group (
        .request       (free_any),
        .pointer       (base_group),
        .found         (search_found),
        .upper_found   (),
        .choice        (search_group),
        .choice_onehot (search_onehot)
    );

    // Only the group of next_index can have a free record above its start.
    assign upper_hit = |free_upper;

    always_comb begin
        upper_slot = 4'd0;
        upper_generation = 8'd0;
        search_slot = 4'd0;
        search_generation = 8'd0;
        for (int g = 0; g < GROUPS; g++) begin
            if (free_upper[g]) begin
                upper_slot = upper_slot | free_slot[g];
                upper_generation = upper_generation | free_generation[g];
            end
            if (search_onehot[g]) begin
                search_slot = search_slot | free_slot[g];
                search_generation = search_generation | free_generation[g];
            end
        end
    end

    assign result_index = upper_hit ? {base_group, upper_slot} : {search_group, search_slot};
    assign result_generation = upper_hit ? upper_generation : search_generation;

    always_ff @(posedge gated_clk) begin
        if (reset) begin
            next_index <= 8'd255;
            next_generation <= 8'd0;
            base_group <= 4'd15;
        end else if (load_index) begin
            next_index <= result_index;
            next_generation <= result_generation;
            base_group <= result_index[7:4];
        end
    end

    // After each load free_ok stays low for one cycle while the first stage
    // catches up with the new next_index. The record just allocated can come
    // back as the only free one, so it is excluded.
    always_ff @(posedge gated_clk) begin
        if (reset) begin
            free_ok <= 1'b0;
            recover <= 1'b0;
            recover_ok <= 1'b0;
        end else if (alloc_valid) begin
            free_ok <= 1'b0;
            recover <= 1'b1;
            recover_ok <= search_found && result_index != next_index;
        end else if (recover) begin
            free_ok <= recover_ok;
            recover <= 1'b0;
        end else if (load_index) begin
            recover <= 1'b1;
            recover_ok <= 1'b1;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (reset) begin
            search_pending <= 1'b1;
        end else if (load_index || read_valid || share_write || search_pending) begin
            search_pending <= load_index || read_valid || share_write;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (reset) begin
            free_count <= 9'd256;
        end else if (alloc_valid && !read_valid) begin
            free_count <= free_count - 9'd1;
        end else if (read_valid && !alloc_valid) begin
            free_count <= free_count + 9'd1;
        end
    end

    // COUNTERS
    // A stale acknowledgment is counted one cycle late, after the match of
    // all 256 records has been registered.
    always_ff @(posedge gated_clk) begin
        if (reset) begin
            stale_seen <= 1'b0;
        end else if (ack_stale || stale_seen) begin
            stale_seen <= ack_stale;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (reset) begin
            stale_acks <= 32'd0;
        end else if (stale_seen) begin
            stale_acks <= stale_acks + 32'd1;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (reset) begin
            stray_responses <= 32'd0;
        end else if (response_stray) begin
            stray_responses <= stray_responses + 32'd1;
        end
    end

    // REGISTERS
    assign period_write = reg_valid && reg_write && reg_addr[11:2] == 10'h002;
    assign share_write = reg_valid && reg_write && reg_addr[11:7] == 5'b01100 && {1'b0, reg_addr[6:2]} < 6'(CHAIN_COUNT);

    always_ff @(posedge gated_clk) begin
        if (reset) begin
            tick_period <= 32'd0;
        end else if (period_write) begin
            for (int b = 0; b < 4; b++) begin
                if (reg_wstrb[b]) begin
                    tick_period[8 * b +: 8] <= reg_wdata[8 * b +: 8];
                end
            end
        end
    end

    always_comb begin
        register_value = 32'd0;
        if (reg_addr[11:2] == 10'h002) begin
            register_value = tick_period;
        end
        if (reg_addr[11:2] == 10'h004) begin
            register_value = stale_acks;
        end
        if (reg_addr[11:2] == 10'h005) begin
            register_value = stray_responses;
        end
        for (int c = 0; c < CHAIN_COUNT; c++) begin
            if (reg_addr[11:2] == 10'h180 + 10'(c)) begin
                register_value = {7'd0, held[c], 7'd0, share[c]};
            end
        end
    end

    always_ff @(posedge gated_clk) begin
        if (reset) begin
            reg_rdata <= 32'd0;
        end else if (reg_valid) begin
            reg_rdata <= reg_write ? 32'd0 : register_value;
        end
    end

    // CHECKS
    always_ff @(posedge clk) begin
        if (!reset) begin
            assert (!alloc_valid || (free_ok && alloc_chain < 8'(CHAIN_COUNT) && quota_ok[alloc_chain_index]));
            assert (!alloc_valid || !busy[next_index]);
            assert (!alloc_valid || alloc_bursts == 2'd1 || alloc_bursts == 2'd2);
            assert (queue_count <= 3'(QUEUE_DEPTH));
            assert (!(|late_grant) || !(|relay_ready));
            assert (!relay_open || take_history == 2'd0);
        end
    end

endmodule
