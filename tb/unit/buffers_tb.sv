// Unit testbench of the forwarding and placement buffers and the AXI4 write master.
`timescale 1ns/1ps

module buffers_tb;

  localparam real CLK_HALF = 0.4715;

  logic clk = 1'b0;
  always #(CLK_HALF) clk = !clk;

  // BEAT MODEL
  typedef struct {
    logic [511:0] data;
    bit           header;
    bit           last;
    bit           poison;
    bit           pad;
    logic [47:0]  addr;
    int           beats;
    int           chain;
  } beat_t;

  typedef struct {
    logic [7:0]  id;
    logic [47:0] addr;
    logic [7:0]  len;
  } burst_t;

  typedef struct {
    logic [511:0] data;
    bit           pad;
  } wbeat_t;

  typedef struct {
    logic [7:0] id;
    longint     due;
  } bresp_t;

  // RESETS AND CONTROLS
  logic reset_request = 1'b0;
  logic full_reset = 1'b1;
  logic core_reset = 1'b1;
  logic port_run;
  logic drain_busy;

  always @(posedge clk) begin
    core_reset <= reset_request || drain_busy || full_reset;
  end

  assign port_run = !(reset_request || core_reset);

  // DUT SIGNALS
  logic         beat_valid;
  logic [511:0] beat_data;
  logic         beat_header;
  logic         beat_last;
  logic         beat_poison;
  logic         beat_pad;
  logic [7:0]   fbuf_free;
  logic [7:0]   pbuf_free;
  logic         cmd_valid;
  logic [47:0]  cmd_addr;
  logic [6:0]   cmd_beats;
  logic [7:0]   cmd_chain;
  logic [3:0]   cmd_free;
  logic         fwd_valid;
  logic [511:0] fwd_tdata;
  logic         fwd_tlast;
  logic [1:0]   fwd_tuser;
  logic         fwd_tready = 1'b0;
  logic [7:0]   axi_awid;
  logic [47:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic         axi_awvalid;
  logic         axi_awready = 1'b0;
  logic [511:0] axi_wdata;
  logic [63:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_wvalid;
  logic         axi_wready = 1'b0;
  logic [7:0]   axi_bid = '0;
  logic [1:0]   axi_bresp = '0;
  logic         axi_bvalid = 1'b0;
  logic         axi_bready;
  logic         relay_open = 1'b1;
  logic         resp_valid;
  logic [7:0]   resp_chain;
  logic         resp_error;

  crf_fbuf u_fbuf (
    .clk         (clk),
    .reset       (core_reset),
    .scan_en     (1'b0),
    .beat_valid  (beat_valid),
    .beat_data   (beat_data),
    .beat_header (beat_header),
    .beat_last   (beat_last),
    .beat_poison (beat_poison),
    .beat_pad    (beat_pad),
    .beat_forward (1'b1),
    .fbuf_free   (fbuf_free),
    .fwd_valid   (fwd_valid),
    .fwd_tdata   (fwd_tdata),
    .fwd_tlast   (fwd_tlast),
    .fwd_tuser   (fwd_tuser),
    .fwd_tready  (fwd_tready)
  );

  crf_pbuf u_pbuf (
    .clk         (clk),
    .reset       (core_reset),
    .full_reset  (full_reset),
    .scan_en     (1'b0),
    .beat_valid  (beat_valid),
    .beat_data   (beat_data),
    .beat_header (beat_header),
    .beat_last   (beat_last),
    .beat_poison (beat_poison),
    .beat_pad    (beat_pad),
    .pbuf_free   (pbuf_free),
    .cmd_valid   (cmd_valid),
    .cmd_addr    (cmd_addr),
    .cmd_beats   (cmd_beats),
    .cmd_chain   (cmd_chain),
    .cmd_free    (cmd_free),
    .axi_awid    (axi_awid),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bid     (axi_bid),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .relay_open  (relay_open),
    .resp_valid  (resp_valid),
    .resp_chain  (resp_chain),
    .resp_error  (resp_error),
    .drain_busy  (drain_busy)
  );

  // ERRORS
  int errors = 0;
  longint cycle = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors > 20) $fatal(1, "too many errors");
  endtask

  // TEST KNOBS
  int  input_density = 100;    // percent of cycles the front end offers a beat
  int  fwd_density = 100;
  int  aw_density = 100;
  int  w_density = 100;
  int  b_delay_max = 0;
  bit  check_latency = 1'b0;
  bit  long_stalls = 1'b0;
  int  fwd_stall = 0;
  bit  slave_hold = 1'b0;      // AW and W ready forced low
  bit  aw_after_w = 1'b0;      // AWREADY waits for WVALID
  bit  aw_hold = 1'b0;         // AWREADY forced low
  bit  b_hold = 1'b0;          // write responses held back
  int  frame_chain = -1;       // chain of new frames, random when negative
  logic [7:0] stray_ids [$];   // responses that answer no burst, offered first
  bit  b_stray = 1'b0;         // the response on the B channel is one of them
  longint strays_taken = 0;
  longint w_bursts_done = 0;   // W bursts ended with WLAST
  longint w_started;           // W bursts whose first beat has been offered
  int  worst_latency = 0;
  longint input_stalls = 0;

  // FRAME SOURCE
  beat_t source [$];

  function automatic logic [511:0] random_beat();
    logic [511:0] value;
    for (int k = 0; k < 16; k++) value[32*k +: 32] = $urandom();
    return value;
  endfunction

  task automatic add_frame(input int beats, input logic [47:0] addr, input int pad_beats);
    beat_t beat;
    beat.header = 1'b1;
    beat.last = 1'b0;
    beat.poison = 1'b0;
    beat.pad = 1'b0;
    beat.data = random_beat();
    beat.addr = addr;
    beat.beats = beats;
    beat.chain = frame_chain < 0 ? $urandom_range(0, 15) : frame_chain;
    source.push_back(beat);
    for (int k = 0; k < beats; k++) begin
      beat.header = 1'b0;
      beat.pad = k >= beats - pad_beats;
      beat.data = beat.pad ? '0 : random_beat();
      beat.last = k == beats - 1;
      beat.poison = beat.last && (pad_beats > 0 || $urandom_range(0, 19) == 0);
      source.push_back(beat);
    end
  endtask

  function automatic logic [47:0] random_addr(input int beats);
    logic [47:0] page;
    logic [11:0] offset;
    page = {16'($urandom_range(0, 32'hFFFF)), 20'($urandom()), 12'h0};
    case ($urandom_range(0, 4))
      0: offset = 12'h000;
      1: offset = 12'h040;
      2: offset = 12'hFC0;
      3: offset = 12'(4096 - 64 * beats);
      default: offset = {6'($urandom_range(0, 63)), 6'd0};
    endcase
    return page | {36'd0, offset};
  endfunction

  task automatic add_random_frame(input int max_beats);
    int beats;
    int pads;
    beats = $urandom_range(1, max_beats);
    pads = ($urandom_range(0, 6) == 0) ? $urandom_range(1, beats) : 0;
    add_frame(beats, random_addr(beats), pads);
  endtask

  // FRONT-END STAGES
  // Beats enter stage 1 under the same room rule as the front end and reach the buffers at stage 4.
  bit    stage_valid [4];
  beat_t stage_beat [4];
  beat_t idle_beat;

  assign beat_valid = stage_valid[3];
  assign beat_data = stage_beat[3].data;
  assign beat_header = stage_beat[3].header;
  assign beat_last = stage_beat[3].last;
  assign beat_poison = stage_beat[3].poison;
  assign beat_pad = stage_beat[3].pad;
  assign cmd_valid = stage_valid[2] && stage_beat[2].header;
  assign cmd_addr = stage_beat[2].addr;
  assign cmd_beats = 7'(stage_beat[2].beats);
  assign cmd_chain = 8'(stage_beat[2].chain);

  // SCOREBOARD
  beat_t   fwd_expect [$];
  longint  fwd_time [$];
  wbeat_t  w_expect [$];
  burst_t  aw_expect [$];
  burst_t  w_bursts [$];    // accepted bursts whose beats are not all sent
  int      w_sent = 0;      // beats of the head burst sent
  bresp_t  b_queue [$];
  longint  aw_accepted = 0;
  longint  b_taken = 0;
  longint  fwd_beats = 0;
  longint  w_beats = 0;
  longint  splits = 0;
  longint  drained_beats = 0;
  longint  sram_writes = 0;
  longint  sram_reads = 0;
  longint  half_writes = 0;
  longint  half_waits = 0;    // half line held back because the buffer is full
  bit      in_drain = 1'b0;
  bit      core_reset_seen = 1'b1;
  bit      resp_due = 1'b0;
  logic [7:0] resp_due_chain;
  bit      resp_due_error;
  logic [7:0]  aw_prev_id;
  logic [47:0] aw_prev_addr;
  logic [7:0]  aw_prev_len;
  bit          aw_prev_stall = 1'b0;
  logic [511:0] w_prev_data;
  logic [63:0]  w_prev_strb;
  bit           w_prev_last;
  bit           w_prev_stall = 1'b0;

  task automatic expect_command(input beat_t header);
    burst_t burst;
    int to_boundary;
    to_boundary = 64 - int'(header.addr[11:6]);
    burst.id = 8'(header.chain);
    burst.addr = header.addr;
    if (header.beats > to_boundary) begin
      burst.len = 8'(to_boundary - 1);
      aw_expect.push_back(burst);
      burst.addr = {header.addr[47:12] + 36'd1, 12'd0};
      burst.len = 8'(header.beats - to_boundary - 1);
      aw_expect.push_back(burst);
      splits++;
    end else begin
      burst.len = 8'(header.beats - 1);
      aw_expect.push_back(burst);
    end
  endtask

  // STIMULUS AND CHECKS, ONE CLOCK EDGE AT A TIME
  always @(posedge clk) begin
    int  flight_all;
    int  flight_payload;
    int  flight_headers;
    bit  issue;
    bit  aw_handshake;
    bit  w_handshake;
    bit  b_handshake;
    bit  fwd_handshake;
    cycle++;
    if (full_reset) begin
      aw_prev_stall = 1'b0;
      w_prev_stall = 1'b0;
      resp_due = 1'b0;
    end

    // reset entry and exit
    if (core_reset && !core_reset_seen) begin
      fwd_expect.delete();
      fwd_time.delete();
      if (axi_wvalid) begin
        while (w_expect.size() > 1) void'(w_expect.pop_back());
      end else begin
        w_expect.delete();
      end
      if (axi_awvalid) begin
        while (aw_expect.size() > 1) void'(aw_expect.pop_back());
      end else begin
        aw_expect.delete();
      end
      in_drain = 1'b1;
    end
    if (!core_reset && core_reset_seen && !full_reset) begin
      if (axi_awvalid || axi_wvalid || w_bursts.size() != 0 || b_taken != aw_accepted)
        fail("core left reset with AXI work open");
      if (w_expect.size() != 0 || aw_expect.size() != 0)
        fail("drain left expected traffic behind");
      in_drain = 1'b0;
    end
    core_reset_seen = core_reset;

    // macro phase rule
    if (u_fbuf.read_slot !== u_pbuf.read_slot) fail("buffer phases differ");
    for (int buffer = 0; buffer < 2; buffer++) begin
      logic [3:0] ce;
      logic [3:0] we;
      logic       read_slot;
      if (buffer == 0) begin
        ce = {u_fbuf.u_line_buffer.g_slice[3].u_sram.ce, u_fbuf.u_line_buffer.g_slice[2].u_sram.ce,
              u_fbuf.u_line_buffer.g_slice[1].u_sram.ce, u_fbuf.u_line_buffer.g_slice[0].u_sram.ce};
        we = {u_fbuf.u_line_buffer.g_slice[3].u_sram.we, u_fbuf.u_line_buffer.g_slice[2].u_sram.we,
              u_fbuf.u_line_buffer.g_slice[1].u_sram.we, u_fbuf.u_line_buffer.g_slice[0].u_sram.we};
        read_slot = u_fbuf.read_slot;
      end else begin
        ce = {u_pbuf.u_line_buffer.g_slice[3].u_sram.ce, u_pbuf.u_line_buffer.g_slice[2].u_sram.ce,
              u_pbuf.u_line_buffer.g_slice[1].u_sram.ce, u_pbuf.u_line_buffer.g_slice[0].u_sram.ce};
        we = {u_pbuf.u_line_buffer.g_slice[3].u_sram.we, u_pbuf.u_line_buffer.g_slice[2].u_sram.we,
              u_pbuf.u_line_buffer.g_slice[1].u_sram.we, u_pbuf.u_line_buffer.g_slice[0].u_sram.we};
        read_slot = u_pbuf.read_slot;
      end
      if (ce != 4'h0 && ce != 4'hF) fail("macros of one buffer enabled apart");
      if (ce[0] && we[0] && read_slot) fail("macro write in a read slot");
      if (ce[0] && !we[0] && !read_slot) fail("macro read in a write slot");
      if (ce[0] && we[0]) sram_writes++;
      if (ce[0] && !we[0]) sram_reads++;
    end

    // half lines
    if (u_fbuf.u_line_buffer.write_half) half_writes++;
    if (!u_fbuf.u_line_buffer.read_slot && u_fbuf.u_line_buffer.line_fill == 2'd1 && !u_fbuf.u_line_buffer.in_valid &&
        !u_fbuf.u_line_buffer.half_written && u_fbuf.u_line_buffer.free == 8'd0)
      half_waits++;

    // forward stream
    fwd_handshake = fwd_valid && fwd_tready && port_run;
    if (fwd_handshake) begin
      fwd_beats++;
      if (fwd_expect.size() == 0) begin
        fail("forwarded beat with none expected");
      end else begin
        beat_t want;
        longint presented;
        want = fwd_expect.pop_front();
        presented = fwd_time.pop_front();
        if (fwd_tdata !== want.data) fail($sformatf("forwarded data differs (%0d left, header %0d, tuser %0d)", fwd_expect.size(), want.header, fwd_tuser));
        if (fwd_tlast !== want.last) fail("forwarded tlast differs");
        if (fwd_tuser !== {want.poison, want.header}) fail("forwarded tuser differs");
        if (cycle - presented > longint'(worst_latency)) worst_latency = int'(cycle - presented);
        if (check_latency && cycle - presented > 6) fail($sformatf("forward latency %0d edges from stage 4", cycle - presented));
      end
    end

    // AW channel
    aw_handshake = axi_awvalid && axi_awready;
    if (axi_awvalid && !aw_prev_stall && !full_reset) begin
      burst_t offered;
      offered.id = axi_awid;
      offered.addr = axi_awaddr;
      offered.len = axi_awlen;
      w_bursts.push_back(offered);
    end
    if (aw_prev_stall && !full_reset) begin
      if (!axi_awvalid) fail("AWVALID fell before its handshake");
      if (axi_awid !== aw_prev_id || axi_awaddr !== aw_prev_addr || axi_awlen !== aw_prev_len) fail("AW changed while stalled");
    end
    aw_prev_stall = axi_awvalid && !axi_awready;
    aw_prev_id = axi_awid;
    aw_prev_addr = axi_awaddr;
    aw_prev_len = axi_awlen;

    // W channel, checked against the bursts offered up to this edge
    w_handshake = axi_wvalid && axi_wready;
    if (!full_reset && axi_wvalid && w_bursts.size() == 0) fail("W beat offered before its AW");
    if (w_prev_stall && !full_reset) begin
      if (!axi_wvalid) fail("WVALID fell before its handshake");
      if (axi_wdata !== w_prev_data || axi_wstrb !== w_prev_strb || axi_wlast !== w_prev_last) fail("W changed while stalled");
    end
    w_prev_stall = axi_wvalid && !axi_wready;
    w_prev_data = axi_wdata;
    w_prev_strb = axi_wstrb;
    w_prev_last = axi_wlast;
    if (w_handshake && w_bursts.size() != 0) begin
      bit final_beat;
      w_beats++;
      final_beat = w_sent == int'(w_bursts[0].len);
      if (axi_wlast !== final_beat) fail("WLAST misplaced");
      if (w_expect.size() != 0) begin
        wbeat_t want;
        want = w_expect.pop_front();
        if (axi_wdata !== want.data) fail("W data differs");
        if (axi_wstrb !== (want.pad ? 64'd0 : '1)) fail("WSTRB differs");
      end else if (in_drain) begin
        drained_beats++;
        if (axi_wdata !== '0 || axi_wstrb !== 64'd0) fail("drained beat not zero");
      end else begin
        fail("W beat with none expected");
      end
      if (final_beat) begin
        bresp_t response;
        response.id = w_bursts[0].id;
        response.due = cycle + longint'($urandom_range(0, b_delay_max));
        b_queue.push_back(response);
        void'(w_bursts.pop_front());
        w_sent = 0;
      end else begin
        w_sent++;
      end
    end

    if (aw_handshake) begin
      burst_t got;
      aw_accepted++;
      got.id = axi_awid;
      got.addr = axi_awaddr;
      got.len = axi_awlen;
      if (int'(axi_awaddr[11:0]) + 64 * (int'(axi_awlen) + 1) > 4096) fail("burst crosses 4 KB");
      if (aw_expect.size() == 0) begin
        fail("AW with none expected");
      end else begin
        burst_t want;
        want = aw_expect.pop_front();
        if (got.id !== want.id || got.addr !== want.addr || got.len !== want.len)
          fail($sformatf("AW %0h %0h %0d, expected %0h %0h %0d", got.id, got.addr, got.len, want.id, want.addr, want.len));
      end
    end

    // B channel and the records interface
    b_handshake = axi_bvalid && axi_bready;
    if (!full_reset && resp_valid !== resp_due) fail("resp_valid not one cycle after the handshake");
    if (resp_due && (resp_chain !== resp_due_chain || resp_error !== resp_due_error)) fail("response fields differ");
    resp_due = b_handshake && !core_reset;
    resp_due_chain = axi_bid;
    resp_due_error = axi_bresp[1];
    if (b_handshake && !b_stray) b_taken++;
    if (b_handshake && b_stray) strays_taken++;
    if (axi_bready !== (relay_open && !full_reset)) fail("BREADY differs from the pacing flop, or is high in a full reset");

    // The record manager paces BREADY out of reset and holds it high in a
    // core reset; here it is low one cycle in three.
    relay_open <= core_reset || $urandom_range(0, 2) != 0;

    // front-end stages
    flight_all = 0;
    flight_payload = 0;
    flight_headers = 0;
    for (int k = 0; k < 4; k++) begin
      if (stage_valid[k]) flight_all++;
      if (stage_valid[k] && !stage_beat[k].header) flight_payload++;
      if (k < 3 && stage_valid[k] && stage_beat[k].header) flight_headers++;
    end
    if (beat_valid && !core_reset) begin
      fwd_expect.push_back(stage_beat[3]);
      fwd_time.push_back(cycle - 1);
      if (!stage_beat[3].header) begin
        wbeat_t beat;
        beat.data = stage_beat[3].data;
        beat.pad = stage_beat[3].pad;
        w_expect.push_back(beat);
      end
    end
    if (cmd_valid && !core_reset) expect_command(stage_beat[2]);

    issue = 1'b0;
    if (source.size() != 0 && !core_reset && !reset_request) begin
      bit room;
      room = int'(fbuf_free) > flight_all && int'(pbuf_free) > flight_payload &&
             (!source[0].header || int'(cmd_free) > flight_headers);
      if (!room) input_stalls++;
      issue = room && $urandom_range(1, 100) <= input_density;
    end
    if (core_reset) begin
      for (int k = 0; k < 4; k++) stage_valid[k] <= 1'b0;
      source.delete();
    end else begin
      for (int k = 3; k > 0; k--) begin
        stage_valid[k] <= stage_valid[k-1];
        stage_beat[k] <= stage_beat[k-1];
      end
      stage_valid[0] <= issue;
      stage_beat[0] <= issue ? source.pop_front() : idle_beat;
    end

    // sink and slave behaviour for the next cycle
    if (fwd_stall > 0) begin
      fwd_stall--;
      fwd_tready <= 1'b0;
    end else if (long_stalls && $urandom_range(0, 399) == 0) begin
      fwd_stall = $urandom_range(100, 300);
      fwd_tready <= 1'b0;
    end else begin
      fwd_tready <= $urandom_range(1, 100) <= fwd_density;
    end
    // Some phases hold AWREADY until WVALID is seen, as AXI4 lets a slave do.
    if (w_handshake && axi_wlast) w_bursts_done++;
    w_started = w_bursts_done + ((axi_wvalid || w_sent != 0) ? 1 : 0);
    axi_awready <= !slave_hold && !aw_hold && (!aw_after_w || w_started > aw_accepted) && $urandom_range(1, 100) <= aw_density;
    axi_wready <= !slave_hold && $urandom_range(1, 100) <= w_density;
    if (!axi_bvalid || b_handshake) begin
      b_stray <= 1'b0;
      if (stray_ids.size() != 0 && !slave_hold) begin
        axi_bvalid <= 1'b1;
        axi_bid <= stray_ids.pop_front();
        axi_bresp <= 2'b00;
        b_stray <= 1'b1;
      end else if (b_queue.size() != 0 && b_queue[0].due <= cycle && !slave_hold && !b_hold) begin
        bresp_t response;
        int pick;
        response = b_queue.pop_front();
        pick = $urandom_range(0, 19);
        axi_bvalid <= 1'b1;
        axi_bid <= response.id;
        axi_bresp <= (pick == 0) ? 2'b10 : (pick == 1) ? 2'b11 : 2'b00;
      end else begin
        axi_bvalid <= 1'b0;
      end
    end
  end

  // SEQUENCE HELPERS
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_source_empty();
    while (source.size() != 0) @(posedge clk);
  endtask

  task automatic wait_quiet();
    int quiet;
    quiet = 0;
    while (quiet < 40) begin
      @(posedge clk);
      if (source.size() == 0 && fwd_expect.size() == 0 && w_expect.size() == 0 && aw_expect.size() == 0 &&
          w_bursts.size() == 0 && b_queue.size() == 0 && !axi_bvalid && b_taken == aw_accepted)
        quiet++;
      else
        quiet = 0;
    end
  endtask

  task automatic check_idle();
    if (fbuf_free != 8'd128 || pbuf_free != 8'd128) fail($sformatf("free counts %0d %0d when idle", fbuf_free, pbuf_free));
    if (cmd_free != 4'd8) fail("command queue not empty when idle");
    if (u_fbuf.u_clock_gate.enable || u_pbuf.u_clock_gate.enable) fail("unit clock gate enabled when idle");
  endtask

  task automatic core_reset_pulse(input int length);
    reset_request = 1'b1;
    wait_cycles(length);
    reset_request = 1'b0;
    while (core_reset) @(posedge clk);
  endtask

  // Ends a core reset that the drain should already have finished. A drain
  // left waiting for a response that will never come is cleared by a full reset.
  task automatic expect_reset_end(input int cycles, input string what);
    int waited;
    waited = 0;
    while (core_reset && waited < cycles) begin
      @(posedge clk);
      waited++;
    end
    if (core_reset) begin
      fail($sformatf("%s: core still in reset %0d cycles after the reset request fell", what, cycles));
      full_reset = 1'b1;
      wait_cycles(4);
      full_reset = 1'b0;
      wait_cycles(4);
    end
  endtask

  task automatic wait_until_taken(input longint count, input string what);
    int waited;
    waited = 0;
    while (b_taken < count && waited < 500) begin
      @(posedge clk);
      waited++;
    end
    if (b_taken < count) fail($sformatf("%s: response never taken", what));
  endtask

  // TEST SEQUENCE
  initial begin
    longint start;
    longint beats_before;
    int seed;

    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    idle_beat.data = '0;

    // full reset
    wait_cycles(6);
    full_reset = 1'b0;
    wait_cycles(4);
    check_idle();

    // line rate with every sink ready: 4 KB writes, then every length back to back
    check_latency = 1'b1;
    for (int k = 0; k < 6; k++) add_frame(64, random_addr(64), 0);
    for (int length = 1; length <= 64; length++) add_frame(length, random_addr(length), 0);
    start = cycle;
    beats_before = fwd_beats;
    input_stalls = 0;
    wait_source_empty();
    wait_quiet();
    $display("line rate: %0d beats, %0d room stalls, worst forward latency %0d edges from stage 4",
             fwd_beats - beats_before, input_stalls, worst_latency);
    if (input_stalls != 0) fail("room stalls at line rate");
    check_idle();

    // lone beats with idle cycles, so half lines are written and rewritten
    $display("cycle %0d: half lines", cycle);
    input_density = 35;
    for (int k = 0; k < 60; k++) add_random_frame(4);
    wait_source_empty();
    wait_quiet();
    check_idle();
    check_latency = 1'b0;

    // buffer filled behind a stalled successor, with half lines read just before it fills
    $display("cycle %0d: full buffer", cycle);
    for (int round = 0; round < 8; round++) begin
      input_density = 20 + 10 * round;
      fwd_stall = 700;
      for (int k = 0; k < 3; k++) add_frame(64, random_addr(64), 0);
      wait_source_empty();
      wait_quiet();
      check_idle();
    end

    // random stalls everywhere
    $display("cycle %0d: random stalls", cycle);
    input_density = 80;
    fwd_density = 60;
    aw_density = 50;
    aw_after_w = 1'b1;
    w_density = 60;
    b_delay_max = 30;
    long_stalls = 1'b1;
    for (int k = 0; k < 150; k++) add_random_frame(64);
    for (int k = 0; k < 150; k++) add_random_frame(3);
    wait_source_empty();
    wait_quiet();
    check_idle();
    long_stalls = 1'b0;

    // core reset in mid-traffic, with the slave holding AW and W for a while
    $display("cycle %0d: core resets", cycle);
    for (int round = 0; round < 12; round++) begin
      for (int k = 0; k < 10; k++) add_random_frame(64);
      wait_cycles($urandom_range(20, 200));
      if (round % 2 == 0) slave_hold = 1'b1;
      fork
        core_reset_pulse($urandom_range(4, 10));
        begin
          wait_cycles($urandom_range(2, 40));
          slave_hold = 1'b0;
        end
      join
      if (drain_busy) fail("drain still busy after the core left reset");
      for (int k = 0; k < 5; k++) add_random_frame(64);
      wait_source_empty();
      wait_quiet();
      check_idle();
    end

    // full reset with traffic stopped
    full_reset = 1'b1;
    wait_cycles(4);
    full_reset = 1'b0;
    wait_cycles(4);
    input_density = 100;
    fwd_density = 100;
    aw_density = 100;
    w_density = 100;
    b_delay_max = 0;
    for (int k = 0; k < 20; k++) add_random_frame(64);
    wait_source_empty();
    wait_quiet();
    check_idle();

    // Stray responses while two are owed, then a core reset: the drain
    // still waits for the two, and strays in the drain do not count either.
    $display("cycle %0d: stray responses", cycle);
    frame_chain = 0;
    b_hold = 1'b1;
    add_frame(2, 48'h0000_1234_5000, 0);
    add_frame(2, 48'h0000_1234_6000, 0);
    while (b_queue.size() < 2) @(posedge clk);
    stray_ids.push_back(8'hF0);
    stray_ids.push_back(8'd5);
    while (stray_ids.size() != 0 || axi_bvalid) @(posedge clk);
    reset_request = 1'b1;
    wait_cycles(6);
    reset_request = 1'b0;
    stray_ids.push_back(8'd0);
    wait_cycles(30);
    if (!core_reset) fail("core left reset with two responses owed after strays");
    b_hold = 1'b0;
    expect_reset_end(20, "strays");
    if (b_taken != aw_accepted) fail("owed responses not all taken in the drain");
    wait_quiet();
    check_idle();

    // A response taken while its AW waits for AWREADY answers that burst,
    // so a later drain has nothing to wait for.
    $display("cycle %0d: response before its AW is accepted", cycle);
    aw_hold = 1'b1;
    add_frame(2, 48'h0000_2222_0000, 0);
    wait_until_taken(aw_accepted + 1, "early response");
    if (!axi_awvalid) fail("AW accepted while AWREADY was held");
    aw_hold = 1'b0;
    wait_quiet();
    reset_request = 1'b1;
    wait_cycles(6);
    reset_request = 1'b0;
    expect_reset_end(6, "response before its AW");
    wait_quiet();
    check_idle();

    // The same with two more commands of the chain queued behind the AW. The
    // reset drops them, and the drain ends once the held AW is accepted.
    $display("cycle %0d: early response and dropped AWs", cycle);
    aw_hold = 1'b1;
    add_frame(2, 48'h0000_3333_0000, 0);
    add_frame(2, 48'h0000_3333_1000, 0);
    add_frame(6, 48'h0000_3333_2FC0, 0);    // split at the 4 KB boundary
    wait_until_taken(aw_accepted + 1, "early response with commands queued");
    wait_source_empty();
    wait_cycles(8);
    reset_request = 1'b1;
    wait_cycles(6);
    reset_request = 1'b0;
    wait_cycles(4);
    aw_hold = 1'b0;
    expect_reset_end(8, "early response and dropped AWs");
    if (b_taken != aw_accepted) fail("responses and accepted AWs differ after the drain");
    frame_chain = -1;
    for (int k = 0; k < 20; k++) add_random_frame(64);
    wait_source_empty();
    wait_quiet();
    check_idle();

    $display("forwarded %0d beats, wrote %0d beats (%0d drained), %0d bursts (%0d split commands), %0d responses, %0d strays",
             fwd_beats, w_beats, drained_beats, aw_accepted, splits, b_taken, strays_taken);
    $display("macro writes %0d, reads %0d, half lines %0d, half lines held %0d", sram_writes, sram_reads, half_writes, half_waits);
    if (drained_beats == 0) fail("no beat was drained");
    if (errors != 0) $fatal(1, "%0d errors", errors);
    $display("PASS");
    $finish;
  end

  // WATCHDOG
  initial begin
    #(2_000_000);
    $fatal(1, "timeout");
  end

endmodule
