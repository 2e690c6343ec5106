// Self-checking unit testbench for the ingress, CRC and order units together.
module frontend_tb;

  localparam int CHAIN_COUNT = 16;
  localparam logic [31:0] POLYNOMIAL = 32'h82F63B78;
  localparam logic [7:0] EPOCH = 8'h3C;
  localparam int FBUF_BEATS = 128;
  localparam int PBUF_BEATS = 128;
  localparam int COMMANDS = 4;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic reset = 1'b1;
  logic scan_en = 1'b0;
  logic port_run = 1'b0;

  always #5 clk = ~clk;

  // DUT SIGNALS
  logic [511:0]           rx_tdata;
  logic                   rx_tvalid;
  logic                   rx_tlast;
  logic [1:0]             rx_tuser;
  logic                   rx_ready;
  logic [7:0]             fbuf_free;
  logic [7:0]             pbuf_free;
  logic [3:0]             cmd_free;
  logic                   free_ok;
  logic [CHAIN_COUNT-1:0] quota_ok;
  logic [7:0]             next_index;
  logic [7:0]             next_generation;
  logic [7:0]             epoch;
  logic [7:0]             lookup_chain;
  logic                   lookup_enable;
  logic                   lookup_tail;
  logic [15:0]            lookup_successor;
  logic [41:0]            lookup_base;
  logic [CHAIN_COUNT-1:0] match_select;
  logic [31:0]            match_sequence;
  logic                   sequence_match;
  logic                   stage3_valid;
  logic [CHAIN_COUNT-1:0] check_select;
  logic [31:0]            check_sequence;
  logic                   check_ok;
  logic                   header_accept;
  logic                   header_reject;
  logic                   header_bad_chain;
  logic                   corrupt_valid;
  logic [CHAIN_COUNT-1:0] corrupt_select;
  logic                   stage1_valid;
  logic                   stage1_load;
  logic [511:0]           stage1_data;
  logic                   stage2_valid;
  logic                   stage2_load;
  logic                   stage2_header;
  logic [31:0]            stage2_digest;
  logic                   crc_mismatch;
  logic                   beat_valid;
  logic [511:0]           beat_data;
  logic                   beat_header;
  logic                   beat_last;
  logic                   beat_poison;
  logic                   beat_pad;
  logic                   beat_forward;
  logic                   cmd_valid;
  logic [47:0]            cmd_addr;
  logic [6:0]             cmd_beats;
  logic [7:0]             cmd_chain;
  logic                   alloc_valid;
  logic [7:0]             alloc_chain;
  logic [31:0]            alloc_seq;
  logic [6:0]             alloc_length;
  logic [63:0]            alloc_tag;
  logic                   alloc_tail;
  logic [1:0]             alloc_bursts;
  logic                   verdict_valid;
  logic [7:0]             verdict_record;
  logic                   verdict_corrupt;
  logic                   stop_valid;
  logic [7:0]             stop_chain;
  logic [1:0]             stop_cause;
  logic                   reg_valid;
  logic                   reg_write;
  logic [11:0]            reg_addr;
  logic [31:0]            reg_wdata;
  logic [3:0]             reg_wstrb;
  logic [31:0]            reg_rdata;

  // UNITS
  crf_ingress #(.CHAIN_COUNT(CHAIN_COUNT)) u_ingress (.*);
  crf_crc32c u_crc32c (.*);
  crf_order #(.CHAIN_COUNT(CHAIN_COUNT)) u_order (.*);

  assign epoch = EPOCH;

  // RESULTS
  int errors = 0;
  int checks_passed = 0;
  int tests_passed = 0;
  int tests_failed = 0;

  int monitor_errors = 0;
  int monitor_checks = 0;

  task automatic check(input logic condition, input string what);
    if (condition) begin
      checks_passed++;
    end else begin
      errors++;
      $display("ERROR %0t: %s", $time, what);
    end
  endtask

  // The monitor and the models keep their own counts, so that each count
  // has one writer.
  task automatic monitor_check(input logic condition, input string what);
    if (condition) begin
      monitor_checks++;
    end else begin
      monitor_errors++;
      $display("ERROR %0t: %s", $time, what);
    end
  endtask

  function automatic int total_errors();
    return errors + monitor_errors;
  endfunction

  // CRC REFERENCE
  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] value);
    crc = crc ^ {24'd0, value};
    for (int i = 0; i < 8; i++) begin
      crc = crc[0] ? (crc >> 1) ^ POLYNOMIAL : crc >> 1;
    end
    return crc;
  endfunction

  function automatic logic [31:0] crc_beats(input logic [511:0] beats[$]);
    logic [31:0] crc;
    crc = 32'hFFFFFFFF;
    foreach (beats[b]) begin
      for (int k = 0; k < 64; k++) begin
        crc = crc_byte(crc, beats[b][8*k +: 8]);
      end
    end
    return ~crc;
  endfunction

  function automatic logic [511:0] random_beat();
    logic [511:0] value;
    for (int w = 0; w < 16; w++) begin
      value[32*w +: 32] = $urandom;
    end
    return value;
  endfunction

  // RECORDS MODEL
  logic records_short = 1'b0;
  logic [CHAIN_COUNT-1:0] quota_mask = '1;

  always_ff @(posedge clk) begin
    if (reset) begin
      next_index <= 8'd0;
    end else if (alloc_valid) begin
      next_index <= next_index + 8'd1;
    end
  end

  assign next_generation = next_index ^ 8'h5A;
  assign free_ok = ~records_short;
  assign quota_ok = quota_mask;

  // BUFFER MODEL
  int fbuf_used = 0;
  int pbuf_used = 0;
  int cmd_used = 0;
  int drain_percent = 100;
  int command_drain_percent = 100;
  logic fbuf_hold = 1'b0;
  logic pbuf_hold = 1'b0;

  always @(posedge clk) begin
    int fbuf_next;
    int pbuf_next;
    int cmd_next;

    fbuf_next = fbuf_used + int'(beat_valid);
    pbuf_next = pbuf_used + int'(beat_valid && !beat_header);
    cmd_next = cmd_used + int'(cmd_valid);
    if (fbuf_next > 0 && !fbuf_hold && $urandom_range(99) < drain_percent) fbuf_next--;
    if (pbuf_next > 0 && !pbuf_hold && $urandom_range(99) < drain_percent) pbuf_next--;
    if (cmd_next > 0 && $urandom_range(99) < command_drain_percent) cmd_next--;
    monitor_check(fbuf_next <= FBUF_BEATS, "forwarding buffer overrun");
    monitor_check(pbuf_next <= PBUF_BEATS, "placement buffer overrun");
    monitor_check(cmd_next <= COMMANDS, "command queue overrun");
    fbuf_used <= fbuf_next;
    pbuf_used <= pbuf_next;
    cmd_used <= cmd_next;
  end

  assign fbuf_free = 8'(FBUF_BEATS - fbuf_used);
  assign pbuf_free = 8'(PBUF_BEATS - pbuf_used);
  assign cmd_free = 4'(COMMANDS - cmd_used);

  // CHAIN MODEL
  logic        model_enable [CHAIN_COUNT];
  logic        model_tail [CHAIN_COUNT];
  logic        model_active [CHAIN_COUNT];
  logic [1:0]  model_cause [CHAIN_COUNT];
  logic [31:0] model_expected [CHAIN_COUNT];
  logic [15:0] model_successor [CHAIN_COUNT];
  logic [47:0] model_base [CHAIN_COUNT];
  int          model_accepted [CHAIN_COUNT];
  int          model_discarded [CHAIN_COUNT];
  int          model_digest [CHAIN_COUNT];
  int          model_bad_chain;
  int          model_allocations;

  task automatic model_clear();
    for (int c = 0; c < CHAIN_COUNT; c++) begin
      model_enable[c] = 1'b0;
      model_tail[c] = 1'b0;
      model_active[c] = 1'b0;
      model_cause[c] = 2'd0;
      model_expected[c] = 32'd0;
      model_successor[c] = 16'd0;
      model_base[c] = 48'd0;
      model_accepted[c] = 0;
      model_discarded[c] = 0;
      model_digest[c] = 0;
    end
    model_bad_chain = 0;
    model_allocations = 0;
  endtask

  // EXPECTED OUTPUTS
  typedef struct packed {
    logic [511:0] data;
    logic         header;
    logic         last;
    logic         poison;
    logic         pad;
    logic         forward;
  } out_beat_t;

  typedef struct packed {
    logic [7:0]  chain;
    logic [31:0] seq;
    logic [6:0]  length;
    logic [63:0] tag;
    logic        tail;
    logic [1:0]  bursts;
    logic [47:0] address;
  } allocation_t;

  typedef struct packed {
    logic [7:0] record;
    logic       corrupt;
  } verdict_t;

  typedef struct packed {
    logic [511:0] data;
    logic         last;
    logic         start;
    logic         poison;
  } rx_beat_t;

  out_beat_t   expected_beats[$];
  allocation_t expected_allocations[$];
  verdict_t    expected_verdicts[$];
  rx_beat_t    send_queue[$];

  // FRAME BUILDING
  function automatic logic [511:0] make_header(input int chain, input int length, input logic [31:0] sequence_number, input logic [31:0] digest, input logic [47:0] offset);
    logic [511:0] header;
    header = random_beat();
    header[7:0] = 8'd1;
    header[15:8] = 8'd1;
    header[23:16] = 8'(chain);
    header[31:24] = 8'(length);
    header[63:32] = sequence_number;
    header[95:64] = digest;
    header[143:96] = offset;
    return header;
  endfunction

  // Queue one frame as sent on rx and predict what the front end produces.
  // payload_last and payload_poison give tlast and poison of each sent beat.
  task automatic send_frame(input logic [511:0] header, input logic header_last, input logic header_poison, input logic [511:0] payload[$], input logic payload_last[$], input logic payload_poison[$]);
    int          length;
    int          chain;
    logic        format_ok;
    logic        accept;
    logic [511:0] forwarded[$];
    logic        padded[$];
    logic        corrupt;
    logic        done;
    logic [47:0] address;
    logic [49:0] end_address;
    logic [7:0]  record;

    send_queue.push_back('{data: header, last: header_last, start: 1'b1, poison: header_poison});
    foreach (payload[i]) begin
      send_queue.push_back('{data: payload[i], last: payload_last[i], start: 1'b0, poison: payload_poison[i]});
    end

    length = int'(header[31:24]);
    chain = int'(header[23:16]);
    format_ok = header[7:0] == 8'd1 && header[15:8] == 8'd1 && length >= 1 && length <= 64;
    accept = format_ok && chain < CHAIN_COUNT;
    if (accept) begin
      address = model_base[chain] + header[143:96];
      end_address = 50'(model_base[chain]) + 50'(header[143:96]) + 50'(64 * length);
      accept = model_enable[chain] && model_active[chain] && header[63:32] == model_expected[chain] && header[101:96] == 6'd0 && end_address <= 50'h1_0000_0000_0000;
    end

    if (chain >= CHAIN_COUNT) begin
      model_bad_chain++;
    end else if (!accept) begin
      model_discarded[chain]++;
    end
    if (!accept) begin
      return;
    end

    // Framing of the payload against the header length.
    corrupt = header_poison;
    done = 1'b0;
    if (header_last) begin
      done = 1'b1;
      corrupt = 1'b1;
    end else begin
      foreach (payload[i]) begin
        if (!done) begin
          forwarded.push_back(payload[i]);
          padded.push_back(1'b0);
          corrupt = corrupt | payload_poison[i];
          if (i + 1 == length) begin
            done = 1'b1;
            corrupt = corrupt | ~payload_last[i];
          end else if (payload_last[i]) begin
            done = 1'b1;
            corrupt = 1'b1;
          end
        end
      end
      if (!done) begin
        corrupt = 1'b1;
      end
    end
    while (forwarded.size() < length) begin
      forwarded.push_back('0);
      padded.push_back(1'b1);
    end
    corrupt = corrupt | (crc_beats(forwarded) != header[95:64]);

    record = 8'(model_allocations);
    model_allocations++;
    expected_beats.push_back('{
      data: {header[511:224], record, record ^ 8'h5A, 8'(chain), EPOCH, header[63:32], model_successor[chain], header[143:0]},
      header: 1'b1, last: 1'b0, poison: 1'b0, pad: 1'b0, forward: !model_tail[chain]});
    for (int i = 0; i < length; i++) begin
      expected_beats.push_back('{data: forwarded[i], header: 1'b0, last: i == length - 1, poison: (i == length - 1) && corrupt, pad: padded[i], forward: !model_tail[chain]});
    end
    expected_allocations.push_back('{chain: 8'(chain), seq: header[63:32], length: 7'(length), tag: header[223:160], tail: model_tail[chain],
                                     bursts: (int'(address[11:6]) + length > 64) ? 2'd2 : 2'd1, address: address});
    expected_verdicts.push_back('{record: record, corrupt: corrupt});

    model_expected[chain] = header[63:32] + 32'd1;
    model_accepted[chain]++;
    if (corrupt) begin
      model_active[chain] = 1'b0;
      model_cause[chain] = 2'd1;
      model_digest[chain]++;
    end
  endtask

  // A good frame of random payload with the right digest.
  task automatic send_good(input int chain, input int length, input logic [47:0] offset = 48'd0);
    logic [511:0] payload[$];
    logic         lasts[$];
    logic         poisons[$];
    for (int i = 0; i < length; i++) begin
      payload.push_back(random_beat());
      lasts.push_back(i == length - 1);
      poisons.push_back(1'b0);
    end
    send_frame(make_header(chain, length, model_expected[chain < CHAIN_COUNT ? chain : 0], crc_beats(payload), offset), 1'b0, 1'b0, payload, lasts, poisons);
  endtask

  // RX DRIVER
  int  valid_percent = 100;
  logic rx_taken;
  logic rx_taken_last = 1'b0;

  assign rx_taken = rx_tvalid & rx_ready & port_run;

  always @(negedge clk) begin
    if (rx_tvalid && !rx_taken_last && send_queue.size() > 0) begin
      // keep the offered beat
    end else if (send_queue.size() > 0 && $urandom_range(99) < valid_percent) begin
      rx_tvalid <= 1'b1;
      rx_tdata <= send_queue[0].data;
      rx_tlast <= send_queue[0].last;
      rx_tuser <= {send_queue[0].poison, send_queue[0].start};
    end else begin
      rx_tvalid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    rx_taken_last <= rx_taken;
    if (rx_taken) begin
      void'(send_queue.pop_front());
    end
  end

  // MONITOR
  int beats_seen = 0;
  int first_beat_cycle = -1;
  int last_beat_cycle = 0;
  int cycle = 0;

  always @(posedge clk) begin
    cycle++;
    if (!reset) begin
      monitor_check(!$isunknown({rx_ready, beat_valid, cmd_valid, alloc_valid, verdict_valid, corrupt_valid, header_accept, header_reject, header_bad_chain}), "control output unknown");
      monitor_check(!$isunknown({stage1_valid, stage1_load, stage2_valid, stage2_load, stage3_valid, reg_rdata}), "stage control unknown");
    end
    if (!reset && beat_valid) begin
      beats_seen++;
      if (first_beat_cycle < 0) first_beat_cycle = cycle;
      last_beat_cycle = cycle;
      if (expected_beats.size() == 0) begin
        monitor_check(1'b0, "unexpected beat");
      end else begin
        out_beat_t want;
        want = expected_beats.pop_front();
        monitor_check(beat_data == want.data, $sformatf("beat data (header %0d last %0d)", want.header, want.last));
        monitor_check(beat_header == want.header, "beat header flag");
        monitor_check(beat_last == want.last, "beat last flag");
        monitor_check(beat_poison == want.poison, $sformatf("beat poison flag, want %0d", want.poison));
        monitor_check(beat_pad == want.pad, $sformatf("beat pad flag, want %0d", want.pad));
        monitor_check(beat_forward == want.forward, "beat forward flag");
      end
    end
    if (!reset && alloc_valid) begin
      monitor_check(cmd_valid, "command with allocation");
      if (expected_allocations.size() == 0) begin
        monitor_check(1'b0, "unexpected allocation");
      end else begin
        allocation_t want;
        want = expected_allocations.pop_front();
        monitor_check(alloc_chain == want.chain && cmd_chain == want.chain, "allocation chain");
        monitor_check(alloc_seq == want.seq, "allocation sequence");
        monitor_check(alloc_length == want.length && cmd_beats == want.length, "allocation length");
        monitor_check(alloc_tag == want.tag, "allocation tag");
        monitor_check(alloc_tail == want.tail, "allocation tail");
        monitor_check(alloc_bursts == want.bursts, $sformatf("allocation bursts, want %0d", want.bursts));
        monitor_check(cmd_addr == want.address, "command address");
      end
    end
    if (!reset && verdict_valid) begin
      if (expected_verdicts.size() == 0) begin
        monitor_check(1'b0, "unexpected verdict");
      end else begin
        verdict_t want;
        want = expected_verdicts.pop_front();
        monitor_check(verdict_record == want.record, "verdict record");
        monitor_check(verdict_corrupt == want.corrupt, $sformatf("verdict corrupt, want %0d", want.corrupt));
      end
    end
  end

  // LATENCY MONITOR
  // A beat is known by its data, and a header by the fields that the rewrite
  // keeps. Stage 4 holds a beat five sampling edges after its rx handshake.
  localparam int STAGE4_LATENCY = 5;

  logic   latency_watch = 1'b0;
  int     latency_worst = 0;
  int     rx_stalls = 0;
  longint taken_time [logic [511:0]];

  function automatic logic [511:0] beat_key(input logic [511:0] data, input logic header);
    return header ? {data[511:224], 80'd0, data[143:0]} : data;
  endfunction

  always @(posedge clk) begin
    logic [511:0] key;
    if (!reset && rx_taken) begin
      taken_time[beat_key(rx_tdata, rx_tuser[0])] = $time;
    end
    if (!reset && latency_watch && rx_tvalid && !rx_ready && port_run) begin
      rx_stalls++;
    end
    if (!reset && beat_valid && !beat_pad) begin
      key = beat_key(beat_data, beat_header);
      if (taken_time.exists(key)) begin
        if (latency_watch && int'(($time - taken_time[key]) / 10) > latency_worst) begin
          latency_worst = int'(($time - taken_time[key]) / 10);
        end
        taken_time.delete(key);
      end
    end
  end

  task automatic watch_latency();
    taken_time.delete();
    latency_worst = 0;
    rx_stalls = 0;
    latency_watch = 1'b1;
  endtask

  // REGISTER BUS
  task automatic reg_write_word(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    @(negedge clk);
    reg_valid = 1'b1;
    reg_write = 1'b1;
    reg_addr = address;
    reg_wdata = data;
    reg_wstrb = strobe;
    @(negedge clk);
    reg_valid = 1'b0;
    reg_write = 1'b0;
  endtask

  task automatic reg_read_word(input logic [11:0] address, output logic [31:0] data);
    @(negedge clk);
    reg_valid = 1'b1;
    reg_write = 1'b0;
    reg_addr = address;
    @(negedge clk);
    reg_valid = 1'b0;
    data = reg_rdata;
  endtask

  function automatic logic [11:0] chain_register(input int chain, input int field);
    return 12'(32'h100 + 32 * chain + 4 * field);
  endfunction

  task automatic configure_chain(input int chain, input logic tail, input logic [15:0] successor, input logic [47:0] base, input logic [31:0] expected);
    reg_write_word(chain_register(chain, 1), expected);
    reg_write_word(chain_register(chain, 2), {16'd0, successor});
    reg_write_word(chain_register(chain, 3), base[31:0]);
    reg_write_word(chain_register(chain, 4), {16'd0, base[47:32]});
    reg_write_word(chain_register(chain, 0), {29'd0, 1'b1, tail, 1'b1});
    model_enable[chain] = 1'b1;
    model_tail[chain] = tail;
    model_active[chain] = 1'b1;
    model_cause[chain] = 2'd0;
    model_expected[chain] = expected;
    model_successor[chain] = successor;
    model_base[chain] = {base[47:6], 6'd0};
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] want, input string what);
    logic [31:0] value;
    reg_read_word(address, value);
    check(value == want, $sformatf("%s: read %h, want %h", what, value, want));
  endtask

  task automatic check_counters();
    for (int c = 0; c < CHAIN_COUNT; c++) begin
      expect_register(chain_register(c, 5), 32'(model_accepted[c]), $sformatf("ACCEPTED of chain %0d", c));
      expect_register(chain_register(c, 6), 32'(model_discarded[c]), $sformatf("DISCARDED of chain %0d", c));
      expect_register(chain_register(c, 7), 32'(model_digest[c]), $sformatf("DIGEST_ERRORS of chain %0d", c));
      expect_register(chain_register(c, 1), model_expected[c], $sformatf("EXPECTED of chain %0d", c));
      expect_register(chain_register(c, 0), {26'd0, model_cause[c], 1'b0, model_active[c], model_tail[c], model_enable[c]}, $sformatf("CTRL of chain %0d", c));
    end
    expect_register(12'h018, 32'(model_bad_chain), "BAD_CHAIN");
  endtask

  // Wait until every queued beat has been sent and every prediction met.
  task automatic wait_idle();
    int timeout;
    timeout = 0;
    while ((send_queue.size() > 0 || expected_beats.size() > 0 || expected_verdicts.size() > 0 || stage1_valid || stage2_valid || stage3_valid || beat_valid) && timeout < 20000) begin
      @(posedge clk);
      timeout++;
    end
    check(timeout < 20000, "pipeline drained in time");
    repeat (4) @(posedge clk);
    @(negedge clk);
  endtask

  task automatic finish_test(input string name, input int errors_before);
    wait_idle();
    check(expected_allocations.size() == 0, "all allocations seen");
    if (total_errors() == errors_before) begin
      tests_passed++;
      $display("PASS %s", name);
    end else begin
      tests_failed++;
      $display("FAIL %s", name);
    end
  endtask

  task automatic apply_reset();
    @(negedge clk);
    reset = 1'b1;
    port_run = 1'b0;
    send_queue.delete();
    repeat (4) @(negedge clk);
    model_clear();
    expected_beats.delete();
    expected_allocations.delete();
    expected_verdicts.delete();
    reset = 1'b0;
    port_run = 1'b1;
  endtask

  // TESTS
  initial begin
    int start;
    logic [511:0] payload[$];
    logic         lasts[$];
    logic         poisons[$];
    logic [7:0]   text[$];
    logic [31:0]  crc;

    rx_tvalid = 1'b0;
    rx_tdata = '0;
    rx_tlast = 1'b0;
    rx_tuser = '0;
    reg_valid = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    reg_wstrb = '0;
    stop_valid = 1'b0;
    stop_chain = '0;
    stop_cause = '0;
    model_clear();

    // Reference CRC against the published check value.
    start = total_errors();
    crc = 32'hFFFFFFFF;
    text = '{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};
    foreach (text[i]) crc = crc_byte(crc, text[i]);
    check(~crc == 32'hE3069283, $sformatf("reference CRC32C of 123456789 is %h", ~crc));
    if (total_errors() == start) tests_passed++; else tests_failed++;

    apply_reset();

    // Beats before the first start of frame are dropped.
    start = total_errors();
    configure_chain(0, 1'b0, 16'h0A0B, 48'h0000_1234_5000, 32'd100);
    configure_chain(1, 1'b0, 16'h0C0D, 48'h0001_0000_0000, 32'hFFFF_FFFE);
    configure_chain(2, 1'b0, 16'h0E0F, 48'h0002_0000_0FC0, 32'd7);
    configure_chain(3, 1'b1, 16'h1111, 48'h0003_0000_0000, 32'd0);
    for (int i = 0; i < 3; i++) begin
      send_queue.push_back('{data: random_beat(), last: i == 2, start: 1'b0, poison: 1'b0});
    end
    send_good(0, 1);
    finish_test("resynchronisation and register set-up", start);

    // Good frames of assorted lengths and chains, with gaps.
    start = total_errors();
    valid_percent = 70;
    drain_percent = 80;
    send_good(0, 1);
    send_good(1, 2);
    send_good(2, 3);
    send_good(3, 63);
    send_good(0, 64, 48'h40);
    send_good(1, 17);
    send_good(1, 1);
    send_good(2, 1);
    send_good(2, 64);
    send_good(0, 5, 48'h1000);
    for (int i = 0; i < 30; i++) begin
      send_good($urandom_range(3), $urandom_range(1, 64), 48'(64 * $urandom_range(0, 200)));
    end
    finish_test("good frames", start);

    // Bad digest, then a header of the same chain right behind it.
    start = total_errors();
    valid_percent = 100;
    drain_percent = 100;
    payload = '{random_beat(), random_beat()};
    lasts = '{1'b0, 1'b1};
    poisons = '{1'b0, 1'b0};
    send_frame(make_header(1, 2, model_expected[1], crc_beats(payload) ^ 32'h1, 48'd0), 1'b0, 1'b0, payload, lasts, poisons);
    send_good(1, 1);
    send_good(0, 2);
    finish_test("digest error stops the chain", start);
    check_counters();
    configure_chain(1, 1'b0, 16'h0C0D, 48'h0001_0000_0000, 32'h55);
    send_good(1, 3);
    finish_test("restart after a stop", start);

    // Poison on a middle beat.
    start = total_errors();
    payload = '{random_beat(), random_beat(), random_beat()};
    lasts = '{1'b0, 1'b0, 1'b1};
    poisons = '{1'b0, 1'b1, 1'b0};
    send_frame(make_header(2, 3, model_expected[2], crc_beats(payload), 48'd0), 1'b0, 1'b0, payload, lasts, poisons);
    finish_test("poisoned beat", start);
    configure_chain(2, 1'b0, 16'h0E0F, 48'h0002_0000_0FC0, 32'd9);

    // Early tlast: pad beats close the frame.
    start = total_errors();
    payload = '{random_beat(), random_beat()};
    lasts = '{1'b0, 1'b1};
    poisons = '{1'b0, 1'b0};
    send_frame(make_header(0, 5, model_expected[0], 32'h0, 48'd0), 1'b0, 1'b0, payload, lasts, poisons);
    send_good(3, 2);
    payload.delete();
    lasts.delete();
    poisons.delete();
    send_frame(make_header(3, 3, model_expected[3], 32'h0, 48'd0), 1'b1, 1'b0, payload, lasts, poisons);
    send_good(2, 2);
    finish_test("early tlast", start);
    configure_chain(0, 1'b0, 16'h0A0B, 48'h0000_1234_5000, 32'd300);
    configure_chain(3, 1'b1, 16'h1111, 48'h0003_0000_0000, 32'd40);

    // Early tlast with nothing behind: the pad beats leave stage 3 empty, and
    // the corrupt verdict of the last one must still stop the chain and count
    // a digest error, so the next header of the chain is discarded.
    start = total_errors();
    payload = '{random_beat()};
    lasts = '{1'b1};
    poisons = '{1'b0};
    send_frame(make_header(0, 4, model_expected[0], 32'h0, 48'd0), 1'b0, 1'b0, payload, lasts, poisons);
    wait_idle();
    repeat (20) @(posedge clk);
    check_counters();
    send_good(0, 2);
    finish_test("early tlast, then idle", start);
    check_counters();
    configure_chain(0, 1'b0, 16'h0A0B, 48'h0000_1234_5000, 32'd300);

    // Truncation: the next start of frame arrives early and becomes a header.
    start = total_errors();
    payload = '{random_beat()};
    lasts = '{1'b0};
    poisons = '{1'b0};
    send_frame(make_header(0, 4, model_expected[0], 32'h0, 48'd0), 1'b0, 1'b0, payload, lasts, poisons);
    send_good(3, 3);
    finish_test("truncation", start);
    configure_chain(0, 1'b0, 16'h0A0B, 48'h0000_1234_5000, 32'd400);

    // Late tlast: the beat at the length ends the frame, the rest is dropped.
    start = total_errors();
    payload = '{random_beat(), random_beat(), random_beat(), random_beat()};
    lasts = '{1'b0, 1'b0, 1'b0, 1'b1};
    poisons = '{1'b0, 1'b0, 1'b0, 1'b0};
    send_frame(make_header(0, 2, model_expected[0], 32'h0, 48'd0), 1'b0, 1'b0, payload, lasts, poisons);
    send_good(3, 1);
    finish_test("late tlast", start);
    configure_chain(0, 1'b0, 16'h0A0B, 48'h0000_1234_5000, 32'd500);

    // Rejected headers: sequence, disabled chain, range, format, alignment, overflow.
    start = total_errors();
    payload = '{random_beat(), random_beat()};
    lasts = '{1'b0, 1'b1};
    poisons = '{1'b0, 1'b0};
    send_frame(make_header(0, 2, model_expected[0] + 32'd1, crc_beats(payload), 48'd0), 1'b0, 1'b0, payload, lasts, poisons);
    send_frame(make_header(5, 2, 32'd0, crc_beats(payload), 48'd0), 1'b0, 1'b0, payload, lasts, poisons);
    send_frame(make_header(200, 2, 32'd0, crc_beats(payload), 48'd0), 1'b0, 1'b0, payload, lasts, poisons);
    send_good(0, 1);
    begin
      logic [511:0] header;
      header = make_header(0, 2, model_expected[0], crc_beats(payload), 48'd0);
      header[7:0] = 8'd2;
      send_frame(header, 1'b0, 1'b0, payload, lasts, poisons);
      header = make_header(0, 0, model_expected[0], crc_beats(payload), 48'd0);
      send_frame(header, 1'b0, 1'b0, payload, lasts, poisons);
      header = make_header(0, 2, model_expected[0], crc_beats(payload), 48'h20);
      send_frame(header, 1'b0, 1'b0, payload, lasts, poisons);
    end
    send_good(2, 2);
    finish_test("rejected headers", start);
    configure_chain(4, 1'b0, 16'h4444, 48'hFFFF_FFFF_F000, 32'd1);
    send_frame(make_header(4, 2, 32'd1, crc_beats(payload), 48'h0FC0), 1'b0, 1'b0, payload, lasts, poisons);
    send_frame(make_header(4, 2, 32'd1, crc_beats(payload), 48'h0F80), 1'b0, 1'b0, payload, lasts, poisons);
    finish_test("address overflow and the top line", start);
    check_counters();

    // 4 KB crossing: chain 2 has base 0x...0FC0.
    start = total_errors();
    send_good(2, 2);
    send_good(2, 1);
    send_good(0, 64, 48'h40);
    finish_test("4 KB crossing", start);

    // Stop from the records, then an APB write setting active in the same cycle as a stop.
    start = total_errors();
    @(negedge clk);
    stop_valid = 1'b1;
    stop_chain = 8'd2;
    stop_cause = 2'd2;
    @(negedge clk);
    stop_valid = 1'b0;
    model_active[2] = 1'b0;
    model_cause[2] = 2'd2;
    send_good(2, 1);
    finish_test("stop from the records", start);
    start = total_errors();
    fork
      reg_write_word(chain_register(2, 0), 32'h5);
      begin
        @(negedge clk);
        stop_valid = 1'b1;
        stop_chain = 8'd2;
        stop_cause = 2'd3;
        @(negedge clk);
        stop_valid = 1'b0;
      end
    join
    model_cause[2] = 2'd3;
    expect_register(chain_register(2, 0), 32'h31, "CTRL after a stop and a restart in one cycle");
    finish_test("stop wins over a restart", start);
    start = total_errors();
    reg_write_word(chain_register(2, 0), 32'h1);
    model_active[2] = 1'b0;
    model_cause[2] = 2'd0;
    expect_register(chain_register(2, 0), 32'h1, "CTRL after a write of 0 to active");
    send_good(2, 1);
    finish_test("write of 0 to active", start);
    configure_chain(2, 1'b0, 16'h0E0F, 48'h0002_0000_0FC0, 32'd20);

    // Hold at stage 3 while records or the share are short.
    start = total_errors();
    records_short = 1'b1;
    send_good(0, 3);
    send_good(0, 2);
    send_good(1, 4);
    repeat (40) @(negedge clk);
    check(expected_allocations.size() == 3, "no allocation while records are short");
    check(!rx_ready, "rx_ready falls while held");
    records_short = 1'b0;
    quota_mask[1] = 1'b0;
    repeat (60) @(negedge clk);
    check(expected_allocations.size() == 1, "chain held at its share");
    quota_mask[1] = 1'b1;
    finish_test("hold for records and shares", start);

    // Buffer room: the buffers stop draining for a while.
    start = total_errors();
    drain_percent = 0;
    for (int i = 0; i < 6; i++) send_good(i % 4, 40);
    repeat (300) @(posedge clk);
    drain_percent = 100;
    finish_test("buffer room", start);

    // Local write queue room: commands stop draining, the buffers do not.
    start = total_errors();
    command_drain_percent = 0;
    for (int i = 0; i < 8; i++) send_good(i % 4, 2);
    repeat (100) @(negedge clk);
    check(expected_allocations.size() == 8 - COMMANDS, $sformatf("allocations held at the queue size, %0d left", expected_allocations.size()));
    command_drain_percent = 100;
    finish_test("local write queue room", start);

    // Throughput: back-to-back 4 KB frames with no gaps.
    start = total_errors();
    wait_idle();
    beats_seen = 0;
    first_beat_cycle = -1;
    for (int i = 0; i < 8; i++) send_good(i % 4, 64, 48'(i * 4096));
    wait_idle();
    check(beats_seen == 8 * 65, $sformatf("beats forwarded %0d", beats_seen));
    check(last_beat_cycle - first_beat_cycle + 1 == beats_seen, $sformatf("%0d beats in %0d cycles", beats_seen, last_beat_cycle - first_beat_cycle + 1));
    $display("throughput: %0d beats in %0d cycles", beats_seen, last_beat_cycle - first_beat_cycle + 1);
    finish_test("throughput", start);

    // Back-to-back one-beat frames of one chain.
    start = total_errors();
    wait_idle();
    beats_seen = 0;
    first_beat_cycle = -1;
    for (int i = 0; i < 20; i++) send_good(3, 1);
    wait_idle();
    check(last_beat_cycle - first_beat_cycle + 1 == beats_seen, $sformatf("%0d beats in %0d cycles", beats_seen, last_beat_cycle - first_beat_cycle + 1));
    finish_test("one-beat frames", start);

    // Random traffic with errors mixed in.
    start = total_errors();
    valid_percent = 80;
    drain_percent = 60;
    for (int i = 0; i < 200; i++) begin
      int chain;
      int length;
      chain = $urandom_range(3);
      length = $urandom_range(1, 64);
      if (!model_active[chain]) begin
        wait_idle();
        configure_chain(chain, model_tail[chain], model_successor[chain], model_base[chain], $urandom);
      end
      if ($urandom_range(9) == 0) begin
        payload.delete();
        lasts.delete();
        poisons.delete();
        for (int j = 0; j < length; j++) begin
          payload.push_back(random_beat());
          lasts.push_back(j == length - 1);
          poisons.push_back(1'b0);
        end
        send_frame(make_header(chain, length, model_expected[chain], crc_beats(payload) ^ 32'h80000000, 48'd0), 1'b0, 1'b0, payload, lasts, poisons);
      end else begin
        send_good(chain, length, 48'(64 * $urandom_range(0, 1000)));
      end
    end
    finish_test("random traffic", start);
    check_counters();

    // Reset in mid-traffic, with a header offered in the first cycle after it.
    // Chain contexts are cleared, so that header is discarded and counted.
    start = total_errors();
    valid_percent = 100;
    drain_percent = 100;
    for (int i = 0; i < 3; i++) send_good(0, 20);
    repeat (30) @(negedge clk);
    reset = 1'b1;
    port_run = 1'b0;
    send_queue.delete();
    repeat (4) @(negedge clk);
    model_clear();
    expected_beats.delete();
    expected_allocations.delete();
    expected_verdicts.delete();
    send_good(0, 1);
    repeat (2) @(negedge clk);
    check(rx_tvalid && rx_ready, "rx_ready high and a beat offered as the reset ends");
    reset = 1'b0;
    port_run = 1'b1;
    @(posedge clk);
    check(rx_taken, "beat taken in the first cycle after the reset");
    finish_test("reset in mid-traffic", start);
    check_counters();
    start = total_errors();
    configure_chain(0, 1'b0, 16'h0A0B, 48'h0000_1234_5000, 32'd1);
    send_good(0, 4);
    finish_test("traffic after the reset", start);

    // Rejected frames that end early: every discard reason meets every early
    // end, and a good frame of chain 0 follows at once. The port never holds
    // and the good frame reaches stage 4 without delay. Accepted frames with
    // the same ends are padded, and a header of the padded chain behind them
    // is discarded.
    start = total_errors();
    valid_percent = 100;
    drain_percent = 100;
    configure_chain(1, 1'b0, 16'h0C0D, 48'h0001_0000_0000, 32'h1000);
    configure_chain(4, 1'b0, 16'h4444, 48'hFFFF_FFFF_F000, 32'd1);
    configure_chain(5, 1'b0, 16'h5555, 48'h0005_0000_0000, 32'd50);
    reg_write_word(chain_register(5, 0), 32'h1);
    model_active[5] = 1'b0;
    for (int reason = 0; reason < 8; reason++) begin
      for (int ending = 0; ending < 4; ending++) begin
        logic [511:0] header;
        logic         header_last;
        payload.delete();
        lasts.delete();
        poisons.delete();
        if (ending < 2) begin
          payload = '{random_beat(), random_beat()};
          lasts = '{1'b0, ending == 0};
          poisons = '{1'b0, 1'b0};
        end
        header_last = ending == 3;
        case (reason)
          0: header = make_header(1, 30, model_expected[1] + 32'd7, 32'd0, 48'd0);
          1: header = make_header(5, 30, model_expected[5], 32'd0, 48'd0);
          2: header = make_header(6, 30, model_expected[6], 32'd0, 48'd0);
          3: header = make_header(1, 30, model_expected[1], 32'd0, 48'h20);
          4: header = make_header(4, 30, model_expected[4], 32'd0, 48'h0FC0);
          5: header = make_header(200, 30, 32'd0, 32'd0, 48'd0);
          6: begin
            header = make_header(1, 30, model_expected[1], 32'd0, 48'd0);
            header[15:8] = 8'd2;
          end
          default: begin
            configure_chain(2, 1'b0, 16'h0E0F, 48'h0002_0000_0000, 32'd70);
            header = make_header(2, 30, model_expected[2], 32'd0, 48'd0);
          end
        endcase
        wait_idle();
        watch_latency();
        send_frame(header, header_last, 1'b0, payload, lasts, poisons);
        if (reason == 7) begin
          send_good(2, 2);
        end
        send_good(0, 4);
        wait_idle();
        latency_watch = 1'b0;
        if (reason < 7) begin
          check(rx_stalls == 0, $sformatf("reason %0d, end %0d: rx_ready low for %0d cycles with a beat offered", reason, ending, rx_stalls));
          check(latency_worst <= STAGE4_LATENCY, $sformatf("reason %0d, end %0d: a beat reached stage 4 %0d cycles after its handshake", reason, ending, latency_worst));
        end
      end
    end
    finish_test("rejected frames that end early", start);
    check_counters();

    // Room runs short while frames arrive at line rate: the forwarding buffer,
    // the placement buffer or the local write queue stops draining. Beats wait
    // at the port, and every beat taken reaches stage 4 without delay.
    start = total_errors();
    for (int source = 0; source < 3; source++) begin
      wait_idle();
      watch_latency();
      fbuf_hold = source == 0;
      pbuf_hold = source == 1;
      command_drain_percent = (source == 2) ? 0 : 100;
      for (int i = 0; i < 6; i++) send_good(i % 2, 64, 48'(i * 4096));
      repeat (400) @(negedge clk);
      check(rx_stalls > 0, $sformatf("source %0d: the port held while room was short", source));
      fbuf_hold = 1'b0;
      pbuf_hold = 1'b0;
      command_drain_percent = 100;
      wait_idle();
      latency_watch = 1'b0;
      check(latency_worst <= STAGE4_LATENCY, $sformatf("source %0d: a beat reached stage 4 %0d cycles after its handshake", source, latency_worst));
    end
    finish_test("room short at line rate", start);

    // EXPECTED written while a header of the chain passes stages 1 to 3. The
    // write lands at the edge that ends stage 1 + offset. Before the order
    // check it is what the header is judged against; at the acceptance edge
    // or after, the header is judged against the old value and the write wins.
    start = total_errors();
    for (int offset = 0; offset < 4; offset++) begin
      logic [31:0] written;
      logic        judged_new;
      wait_idle();
      configure_chain(1, 1'b0, 16'h0C0D, 48'h0001_0000_0000, 32'h2000 + 32'(offset));
      written = model_expected[1] + 32'd5;
      judged_new = offset < 2;
      if (judged_new) begin
        model_expected[1] = written;
      end
      send_frame(make_header(1, 2, model_expected[1] - (judged_new ? 32'd5 : 32'd0), 32'd0, 48'd0), 1'b0, 1'b0, '{random_beat(), random_beat()}, '{1'b0, 1'b1}, '{1'b0, 1'b0});
      @(negedge clk);
      while (!(u_ingress.stage1_valid && u_ingress.stage1_header && lookup_chain == 8'd1)) @(negedge clk);
      repeat (offset) @(negedge clk);
      reg_valid = 1'b1;
      reg_write = 1'b1;
      reg_addr = chain_register(1, 1);
      reg_wdata = written;
      reg_wstrb = 4'hF;
      @(negedge clk);
      reg_valid = 1'b0;
      reg_write = 1'b0;
      model_expected[1] = written;
      wait_idle();
      expect_register(chain_register(1, 1), written, $sformatf("EXPECTED after a write at offset %0d", offset));
    end
    finish_test("EXPECTED written beside a header", start);
    check_counters();

    // EXPECTED written while a header of the chain waits for its share: the
    // header is judged against the written value.
    start = total_errors();
    for (int same = 0; same < 2; same++) begin
      logic [31:0] sent;
      logic [31:0] written;
      wait_idle();
      configure_chain(1, 1'b0, 16'h0C0D, 48'h0001_0000_0000, 32'h3000);
      sent = model_expected[1];
      written = same ? sent : sent + 32'd9;
      quota_mask[1] = 1'b0;
      model_expected[1] = written;
      send_frame(make_header(1, 1, sent, 32'd0, 48'd0), 1'b0, 1'b0, '{random_beat()}, '{1'b1}, '{1'b0});
      repeat (20) @(negedge clk);
      check(u_ingress.stage3_valid && u_ingress.stage3_header, "header waits in stage 3 for its share");
      reg_write_word(chain_register(1, 1), written);
      repeat (5) @(negedge clk);
      quota_mask[1] = 1'b1;
      wait_idle();
      if (!same) begin
        expect_register(chain_register(1, 1), written, "EXPECTED after a write during a share wait");
      end
      send_good(1, 2);
    end
    finish_test("EXPECTED written during a share wait", start);
    check_counters();

    $display("frontend_tb: %0d checks passed, %0d errors", checks_passed + monitor_checks, total_errors());
    $display("%0d passed, %0d failed", tests_passed, tests_failed);
    if (tests_failed != 0 || total_errors() != 0) begin
      $fatal(1, "frontend_tb failed");
    end
    $finish;
  end

endmodule
