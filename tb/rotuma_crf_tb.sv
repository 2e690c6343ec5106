`timescale 1ns/1ps

module rotuma_crf_tb;
  import rotuma_crf_tb_pkg::*;

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         apb_clk = 1'b0;
  logic         apb_rst_n = 1'b0;
  logic [511:0] rx_tdata = '0;
  logic         rx_tvalid = 1'b0;
  logic         rx_tlast = 1'b0;
  logic [1:0]   rx_tuser = '0;
  wire          rx_tready;
  logic [63:0]  ack_in_tdata = '0;
  logic         ack_in_tvalid = 1'b0;
  wire          ack_in_tready;
  wire  [511:0] fwd_tdata;
  wire          fwd_tvalid;
  wire          fwd_tlast;
  wire  [1:0]   fwd_tuser;
  logic         fwd_tready = 1'b0;
  wire  [63:0]  ack_out_tdata;
  wire          ack_out_tvalid;
  logic         ack_out_tready = 1'b0;
  wire  [7:0]   axi_awid;
  wire  [47:0]  axi_awaddr;
  wire  [7:0]   axi_awlen;
  wire          axi_awvalid;
  logic         axi_awready = 1'b0;
  wire  [511:0] axi_wdata;
  wire  [63:0]  axi_wstrb;
  wire          axi_wlast;
  wire          axi_wvalid;
  logic         axi_wready = 1'b0;
  logic [7:0]   axi_bid = '0;
  logic [1:0]   axi_bresp = '0;
  logic         axi_bvalid = 1'b0;
  wire          axi_bready;
  wire  [127:0] cpl_tdata;
  wire          cpl_tvalid;
  logic         cpl_tready = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [3:0]   apb_pstrb = '0;
  logic [2:0]   apb_pprot = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  rotuma_crf #() dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .apb_clk        (apb_clk),
    .apb_rst_n      (apb_rst_n),
    .rx_tdata       (rx_tdata),
    .rx_tvalid      (rx_tvalid),
    .rx_tlast       (rx_tlast),
    .rx_tuser       (rx_tuser),
    .rx_tready      (rx_tready),
    .ack_in_tdata   (ack_in_tdata),
    .ack_in_tvalid  (ack_in_tvalid),
    .ack_in_tready  (ack_in_tready),
    .fwd_tdata      (fwd_tdata),
    .fwd_tvalid     (fwd_tvalid),
    .fwd_tlast      (fwd_tlast),
    .fwd_tuser      (fwd_tuser),
    .fwd_tready     (fwd_tready),
    .ack_out_tdata  (ack_out_tdata),
    .ack_out_tvalid (ack_out_tvalid),
    .ack_out_tready (ack_out_tready),
    .axi_awid       (axi_awid),
    .axi_awaddr     (axi_awaddr),
    .axi_awlen      (axi_awlen),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wlast      (axi_wlast),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_bid        (axi_bid),
    .axi_bresp      (axi_bresp),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .cpl_tdata      (cpl_tdata),
    .cpl_tvalid     (cpl_tvalid),
    .cpl_tready     (cpl_tready),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_pstrb      (apb_pstrb),
    .apb_pprot      (apb_pprot),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // REGISTER MAP
  localparam bit [11:0] REG_ID          = 12'h000;
  localparam bit [11:0] REG_STATUS      = 12'h004;
  localparam bit [11:0] REG_TICK_PERIOD = 12'h008;
  localparam bit [11:0] REG_CHAINS      = 12'h00C;
  localparam bit [11:0] REG_STALE_ACKS  = 12'h010;
  localparam bit [11:0] REG_STRAY       = 12'h014;
  localparam bit [11:0] REG_BAD_CHAIN   = 12'h018;
  localparam bit [11:0] REG_COMPLETIONS = 12'h01C;
  localparam bit [11:0] REG_EPOCH       = 12'h020;
  localparam bit [11:0] CH_CTRL         = 12'h00;
  localparam bit [11:0] CH_EXPECTED     = 12'h04;
  localparam bit [11:0] CH_SUCCESSOR    = 12'h08;
  localparam bit [11:0] CH_BASE_LO      = 12'h0C;
  localparam bit [11:0] CH_BASE_HI      = 12'h10;
  localparam bit [11:0] CH_ACCEPTED     = 12'h14;
  localparam bit [11:0] CH_DISCARDED    = 12'h18;
  localparam bit [11:0] CH_DIGEST       = 12'h1C;
  localparam bit [31:0] ID_VALUE        = 32'h43524601;

  function automatic bit [11:0] chain_reg(int chain, bit [11:0] offset);
    return 12'h100 + 12'(chain * 32) + offset;
  endfunction

  function automatic bit [11:0] quota_reg(int chain);
    return 12'h600 + 12'(chain * 4);
  endfunction

  // RUN STATE
  string   test_name;
  realtime clk_period = 0.943;
  realtime drive_delay = 0.1;
  longint  cycle = 0;
  int      errors = 0;
  bit      checks_on = 1'b0;
  bit      full_reset_active = 1'b1;
  longint  watchdog_limit = 400000;
  int      seed = 1;

  // CLOCKS
  initial begin
    real period;
    realtime apb_phase;

    period = 0.943;
    void'($value$plusargs("period_ns=%f", period));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    clk_period = period;
    drive_delay = period * 0.1;
    apb_phase = ($urandom % 9000 + 500) * 0.001;

    fork
      forever begin
        #(clk_period / 2.0) clk = 1'b1;
        #(clk_period - clk_period / 2.0) clk = 1'b0;
      end
      begin
        #(apb_phase);
        forever #5.0 apb_clk = ~apb_clk;
      end
    join_none
  end

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL cycle %0d (%0t): %s", cycle, $realtime, message);
    if (errors >= 12) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end
  endfunction

  // KNOBS
  int  fwd_ready_pct = 100;
  int  ack_out_ready_pct = 100;
  int  cpl_ready_pct = 100;
  int  awready_pct = 100;
  int  wready_pct = 100;
  bit  long_stalls = 1'b0;
  int  b_delay_min = 1;
  int  b_delay_max = 8;
  bit  b_hold = 1'b0;
  int  b_batch = 0;
  int  b_error_pct = 0;
  int  stray_pct = 0;
  int  ack_delay_min = 2;
  int  ack_delay_max = 20;
  bit  ack_in_order = 1'b0;
  bit  ack_hold = 1'b0;
  int  ack_hold_chain = -1;
  int  ack_dup_pct = 0;
  int  ack_stale_pct = 0;
  int  ack_with_b_pct = 0;
  bit  ack_poisoned = 1'b0;
  bit  bound_forward_latency = 1'b0;
  int  timeout_slack = 16;
  bit  image_valid = 1'b1;

  // MODEL STATE
  bit          ch_enable[CHAIN_COUNT];
  bit          ch_tail[CHAIN_COUNT];
  bit          ch_active[CHAIN_COUNT];
  bit [1:0]    ch_cause[CHAIN_COUNT];
  bit [31:0]   ch_expected[CHAIN_COUNT];
  bit [15:0]   ch_successor[CHAIN_COUNT];
  bit [47:0]   ch_base[CHAIN_COUNT];
  int          ch_quota[CHAIN_COUNT];
  int unsigned ch_accepted[CHAIN_COUNT];
  int unsigned ch_discarded[CHAIN_COUNT];
  int unsigned ch_digest[CHAIN_COUNT];
  int unsigned bad_chain_count;
  int unsigned stray_count;
  int unsigned completion_count;
  int unsigned stale_min;
  int unsigned stale_max;
  bit [31:0]   tick_period;
  bit [7:0]    epoch;
  bit          epoch_written;
  bit [7:0]    epoch_used;         // last epoch software wrote, kept through every reset

  tb_frame     live[bit [39:0]];
  tb_frame     chain_live[CHAIN_COUNT][$];
  tb_frame     by_tag[bit [63:0]];
  tb_frame     all_frames[$];
  tb_frame     index_frame[RECORDS];
  bit [7:0]    frees_seen[RECORDS];
  int          tail_live;
  int          last_tail_serial;
  int          last_bound_serial;
  longint      free_since[RECORDS];
  int          last_index;
  longint      last_header_cycle;
  int          frame_serial;
  int          ackout_owed;

  // ingress model: 0 idle, 1 in an accepted frame, 2 dropping
  int          rx_state;
  tb_frame     rx_frame;

  tb_frame     fwd_expect_frame[$];
  int          fwd_expect_beat[$];

  tb_burst     aw_expect[CHAIN_COUNT][$];
  tb_burst     w_pending[$];
  tb_burst     b_done[256][$];
  tb_burst     aw_offered;
  int          b_done_total;
  int          outstanding_bursts;

  bit [511:0]  memory[bit [41:0]];
  bit [511:0]  memory_expect[bit [41:0]];
  bit          memory_unsure[bit [41:0]];

  // test instructions keyed by sender tag
  bit [1:0]    plan_response[bit [63:0]];
  bit          plan_drop_ack[bit [63:0]];
  bit          plan_ack_with_b[bit [63:0]];
  bit          plan_slow_response[bit [63:0]];
  bit          plan_hold_response[bit [63:0]];
  bit          plan_hold_ack[bit [63:0]];
  int          slow_response_delay = 100;

  // outcomes seen per record: bit 0 acknowledged, 1 tail, 2 corrupt, 3 write error, 4 timeout
  bit [4:0]    record_outcomes[RECORDS];

  // successor model
  bit [63:0]   succ_tag[$];
  longint      succ_due[$];
  tb_frame     succ_frame[$];
  bit          succ_wait_b[$];

  // measurements
  int          max_forward_latency;
  int          late_forward_beats;   // beats taken from late_since on and forwarded more than 10 cycles later
  int          late_worst;
  longint      late_since;
  int          rx_stall_cycles;      // cycles with a beat offered and rx_tready low
  int          max_ack_latency;
  int          max_relay_any;
  int          relays_bound;
  int          relays_free;
  int          relay_histogram[16];
  longint      ready_low_cycle;    // last edge with ack_out_tready or cpl_tready low
  longint      take_cycle;         // last edge at which a response or acknowledgment was taken
  bit          paced_rose;
  int          pair_takes;         // edges at which both ports took a transfer
  int          takes_total;        // edges at which either port took a transfer
  int          max_timeout_late;   // cycles past the fourth tick
  bit          queues_full;        // set by a test while the completion queue is surely full
  longint      rx_first_header;
  longint      rx_last_beat;
  longint      fwd_first_beat;
  longint      fwd_last_beat;
  int          rx_beats_counted;
  int          fwd_beats_counted;
  int          w_beats_total;
  int          aw_total;
  int          b_total;

  // core reset tracking
  bit          core_window;
  longint      reset_edge;
  bit          core_flushed;
  int          core_exits;

  always @(posedge clk)
    if (checks_on && rx_tvalid && rx_tready !== 1'b1)
      rx_stall_cycles++;

  // HANDSHAKE FLAGS FOR THE DRIVERS
  bit rx_hs, ackin_hs, b_hs;
  bit prev_fwd_valid, prev_fwd_ready, prev_fwd_last;
  bit [1:0] prev_fwd_user;
  bit [511:0] prev_fwd_data;
  bit prev_ackout_valid, prev_ackout_ready;
  bit [63:0] prev_ackout_data;
  bit prev_cpl_valid, prev_cpl_ready;
  bit [127:0] prev_cpl_data;
  bit prev_aw_valid, prev_aw_ready;
  bit [7:0] prev_awid, prev_awlen;
  bit [47:0] prev_awaddr;
  bit prev_w_valid, prev_w_ready, prev_wlast;
  bit [511:0] prev_wdata;
  bit [63:0] prev_wstrb;
  longint w_first_valid;

  tb_source source = new;

  typedef struct packed {
    bit [511:0] data;
    bit         last;
    bit [1:0]   user;
    bit [7:0]   gap;
  } rx_beat_t;
  rx_beat_t rx_queue[$];
  bit       rx_presenting;
  int       rx_gap_left;

  function automatic bit [511:0] random_beat();
    bit [511:0] value;
    for (int k = 0; k < 16; k++)
      value[32*k +: 32] = $urandom;
    return value;
  endfunction

  function automatic int urange(int low, int high);
    if (high <= low)
      return low;
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic bit [41:0] line_of(bit [47:0] addr);
    return addr[47:6];
  endfunction

  // MODEL RESETS
  function automatic void model_clear_records();
    foreach (index_frame[i]) begin
      index_frame[i] = null;
      frees_seen[i] = 8'd0;
      free_since[i] = -1000000;
    end
    last_index = -1;
    last_header_cycle = 0;
    last_tail_serial = -1;
    last_bound_serial = -1;
  endfunction

  function automatic void mark_unsure(tb_frame f);
    for (int k = 0; k < f.length; k++)
      memory_unsure[line_of(f.addr) + 42'(k)] = 1'b1;
  endfunction

  function automatic void model_kill_frames();
    foreach (all_frames[i]) begin
      if (!all_frames[i].completed && !all_frames[i].dead) begin
        all_frames[i].dead = 1'b1;
        mark_unsure(all_frames[i]);
      end
    end
    all_frames.delete();
    ackout_owed = 0;
    tail_live = 0;
    live.delete();
    foreach (chain_live[c])
      chain_live[c].delete();
    fwd_expect_frame.delete();
    fwd_expect_beat.delete();
    rx_state = 0;
    rx_frame = null;
  endfunction

  function automatic void model_clear_registers();
    for (int c = 0; c < CHAIN_COUNT; c++) begin
      ch_enable[c] = 1'b0;
      ch_tail[c] = 1'b0;
      ch_active[c] = 1'b0;
      ch_cause[c] = 2'd0;
      ch_expected[c] = 32'd0;
      ch_successor[c] = 16'd0;
      ch_base[c] = 48'd0;
      ch_quota[c] = 0;
      ch_accepted[c] = 0;
      ch_discarded[c] = 0;
      ch_digest[c] = 0;
    end
    bad_chain_count = 0;
    stray_count = 0;
    completion_count = 0;
    stale_min = 0;
    stale_max = 0;
    tick_period = 32'd0;
  endfunction

  function automatic void model_full_reset();
    model_kill_frames();
    model_clear_records();
    model_clear_registers();
    epoch = 8'd0;
    epoch_written = 1'b0;
    by_tag.delete();
    foreach (aw_expect[c])
      aw_expect[c].delete();
    w_pending.delete();
    foreach (b_done[i])
      b_done[i].delete();
    b_done_total = 0;
    aw_offered = null;
    outstanding_bursts = 0;
    succ_tag.delete();
    succ_due.delete();
    succ_frame.delete();
    succ_wait_b.delete();
    core_window = 1'b0;
    core_flushed = 1'b0;
  endfunction

  // CHAIN REGISTER MIRROR
  function automatic bit [31:0] merge_strobes(bit [31:0] old_value, bit [31:0] data, bit [3:0] strb);
    bit [31:0] value;
    value = old_value;
    for (int k = 0; k < 4; k++)
      if (strb[k])
        value[8*k +: 8] = data[8*k +: 8];
    return value;
  endfunction

  function automatic bit [31:0] model_ctrl(int c);
    return {26'd0, ch_cause[c], 1'b0, ch_active[c], ch_tail[c], ch_enable[c]};
  endfunction

  function automatic void model_reg_write(bit [11:0] addr, bit [31:0] data, bit [3:0] strb);
    int c;
    bit [31:0] value;
    addr[1:0] = 2'b00;
    if (addr == REG_TICK_PERIOD) begin
      tick_period = merge_strobes(tick_period, data, strb);
      return;
    end
    if (addr == REG_EPOCH) begin
      if (strb[0]) begin
        epoch = data[7:0];
        epoch_written = 1'b1;
        epoch_used = epoch;
      end
      return;
    end
    if (addr >= 12'h600 && addr < 12'h600 + 12'(4 * CHAIN_COUNT)) begin
      c = int'(addr - 12'h600) / 4;
      value = merge_strobes(32'(ch_quota[c]), data, strb);
      ch_quota[c] = int'(value[8:0]);
      return;
    end
    if (addr < 12'h100 || addr >= 12'h100 + 12'(32 * CHAIN_COUNT))
      return;
    c = int'(addr - 12'h100) / 32;
    case (addr[4:0])
      5'h00: begin
        if (strb[0]) begin
          ch_enable[c] = data[0];
          ch_tail[c] = data[1];
          ch_active[c] = data[2];
          ch_cause[c] = 2'd0;
        end
      end
      5'h04: ch_expected[c] = merge_strobes(ch_expected[c], data, strb);
      5'h08: begin
        value = merge_strobes({16'd0, ch_successor[c]}, data, strb);
        ch_successor[c] = value[15:0];
      end
      5'h0C: begin
        value = merge_strobes(ch_base[c][31:0], data, strb);
        ch_base[c][31:0] = {value[31:6], 6'd0};
      end
      5'h10: begin
        value = merge_strobes({16'd0, ch_base[c][47:32]}, data, strb);
        ch_base[c][47:32] = value[15:0];
      end
      default: ;
    endcase
  endfunction

  // INGRESS MODEL
  function automatic void add_forward(tb_frame f, int beat);
    fwd_expect_frame.push_back(f);
    fwd_expect_beat.push_back(beat);
  endfunction

  function automatic void frame_payload(tb_frame f, bit [511:0] data, bit pad, longint at);
    f.data.push_back(data);
    f.pad.push_back(pad);
    f.rx_cycle.push_back(at);
    if (f.data.size() == f.length)
      close_frame(f);
    if (!f.tail)
      add_forward(f, f.data.size());
  endfunction

  function automatic void close_frame(tb_frame f);
    bit [31:0] digest;
    digest = ~f.crc;
    if (digest != f.header[95:64])
      f.corrupt = 1'b1;
    if (f.poison)
      f.corrupt = 1'b1;
    f.closed = 1'b1;
    if (f.corrupt) begin
      ch_digest[f.chain]++;
      ch_active[f.chain] = 1'b0;
      ch_cause[f.chain] = 2'd1;
    end
    for (int k = 0; k < f.length; k++)
      if (!f.pad[k]) begin
        memory_expect[line_of(f.addr) + 42'(k)] = f.data[k];
      end
  endfunction

  function automatic void pad_frame(tb_frame f);
    f.corrupt = 1'b1;
    while (f.data.size() < f.length)
      frame_payload(f, '0, 1'b1, -1);
  endfunction

  function automatic void add_bursts(tb_frame f);
    tb_burst b;
    int first_beats;
    int room;
    room = (4096 - int'(f.addr[11:0])) / 64;
    first_beats = (f.length > room) ? room : f.length;
    b = new;
    b.frame = f;
    b.first_beat = 1;
    b.beats = first_beats;
    b.addr = f.addr;
    b.id = f.chain;
    aw_expect[f.chain].push_back(b);
    f.bursts = 1;
    if (first_beats < f.length) begin
      b = new;
      b.frame = f;
      b.first_beat = first_beats + 1;
      b.beats = f.length - first_beats;
      b.addr = f.addr + 48'(64 * first_beats);
      b.id = f.chain;
      aw_expect[f.chain].push_back(b);
      f.bursts = 2;
    end
  endfunction

  function automatic void model_header(bit [511:0] data, bit last, bit poison);
    int chain;
    int length;
    bit [31:0] seq;
    bit [47:0] offset;
    bit [49:0] end_addr;
    bit accept;
    tb_frame f;

    chain = int'(data[23:16]);
    length = int'(data[31:24]);
    seq = data[63:32];
    offset = data[143:96];
    accept = data[7:0] == 8'd1 && data[15:8] == 8'd1 && length >= 1 && length <= 64;
    accept = accept && chain < CHAIN_COUNT;
    if (chain < CHAIN_COUNT) begin
      end_addr = 50'(ch_base[chain]) + 50'(offset) + 50'(64 * length);
      accept = accept && ch_enable[chain] && ch_active[chain] && seq == ch_expected[chain];
      accept = accept && offset[5:0] == 6'd0 && end_addr <= 50'h1_0000_0000_0000;
    end

    if (!accept) begin
      if (chain < CHAIN_COUNT)
        ch_discarded[chain]++;
      else
        bad_chain_count++;
      rx_state = last ? 0 : 2;
      return;
    end

    ch_expected[chain]++;
    ch_accepted[chain]++;
    f = new;
    f.serial = frame_serial++;
    f.chain = chain;
    f.seq = seq;
    f.length = length;
    f.addr = ch_base[chain] + offset;
    f.sender_tag = data[223:160];
    f.header = data;
    f.tail = ch_tail[chain];
    f.successor = ch_successor[chain];
    f.epoch = epoch;
    f.header_cycle = cycle;
    f.crc = 32'hFFFF_FFFF;
    f.poison = poison;
    f.index = -1;
    if (plan_response.exists(f.sender_tag)) begin
      f.force_error = 1'b1;
      f.force_response = plan_response[f.sender_tag];
    end
    if (plan_drop_ack.exists(f.sender_tag))
      f.drop_ack = 1'b1;
    if (plan_ack_with_b.exists(f.sender_tag))
      f.ack_with_response = 1'b1;
    if (plan_slow_response.exists(f.sender_tag))
      f.slow_response = 1'b1;
    if (plan_hold_response.exists(f.sender_tag))
      f.hold_response = 1'b1;
    if (plan_hold_ack.exists(f.sender_tag))
      f.hold_ack = 1'b1;
    live[{8'(chain), seq}] = f;
    chain_live[chain].push_back(f);
    by_tag[f.sender_tag] = f;
    all_frames.push_back(f);
    add_bursts(f);
    if (f.tail) begin
      tail_live++;
      last_tail_serial = f.serial;
    end else
      add_forward(f, 0);
    if (last) begin
      pad_frame(f);
      rx_state = 0;
    end else begin
      rx_state = 1;
      rx_frame = f;
    end
  endfunction

  function automatic void model_rx_beat(bit [511:0] data, bit last, bit [1:0] user);
    if (user[0]) begin
      if (rx_state == 1) begin
        pad_frame(rx_frame);
        rx_frame = null;
      end
      rx_state = 0;
      model_header(data, last, user[1]);
      return;
    end
    case (rx_state)
      1: begin
        rx_frame.crc = crc32c_beat(rx_frame.crc, data);
        if (user[1])
          rx_frame.poison = 1'b1;
        if (rx_frame.data.size() + 1 == rx_frame.length) begin
          if (!last)
            rx_frame.corrupt = 1'b1;
          frame_payload(rx_frame, data, 1'b0, cycle);
          rx_state = last ? 0 : 2;
          rx_frame = null;
        end else begin
          frame_payload(rx_frame, data, 1'b0, cycle);
          if (last) begin
            pad_frame(rx_frame);
            rx_state = 0;
            rx_frame = null;
          end
        end
      end
      2: if (last) rx_state = 0;
      default: ;
    endcase
  endfunction

  // RECORD CHECKS
  // NULL HANDLES
  // A handle is tested for null in a statement of its own, never on the left
  // of && or || with a member on the right: the simulator may evaluate both
  // sides of such an expression and then dereference the null handle.
  function automatic bit frame_free(tb_frame f);
    if (f == null)
      return 1'b1;
    return f.completed;
  endfunction

  function automatic bit frame_forwarded(tb_frame f);
    if (f == null)
      return 1'b0;
    return f.forwarded_header;
  endfunction

  function automatic bit frame_on_chain(tb_frame f, int chain);
    if (f == null)
      return 1'b0;
    return f.chain == chain;
  endfunction

  function automatic bit frame_held_back(tb_frame f, int chain);
    if (f == null)
      return 1'b0;
    return f.chain == chain || f.hold_ack;
  endfunction

  function automatic bit frame_no_later(tb_frame held, tb_frame f);
    if (held == null)
      return 1'b1;
    return held.serial <= f.serial;
  endfunction

  // The frame of a tag, or null when the tag is unknown.
  function automatic tb_frame frame_of(bit [63:0] tag);
    if (!by_tag.exists(tag))
      return null;
    return by_tag[tag];
  endfunction

  function automatic bit frame_completed(tb_frame f);
    if (f == null)
      return 1'b0;
    return f.completed;
  endfunction

  function automatic bit definitely_held(tb_frame f);
    if (f == null)
      return 1'b0;
    if (f.completed || f.dead)
      return 1'b0;
    if (f.bursts_done < f.bursts)
      return 1'b1;
    if (!f.closed)
      return 1'b1;
    if (f.tail || f.corrupt || f.write_error || f.ack_taken || f.ack_unsure)
      return 1'b0;
    if (tick_period != 0)
      return 1'b0;
    return 1'b1;
  endfunction

  function automatic void check_header(tb_frame f, bit [511:0] data);
    bit [511:0] expect_data;
    bit [63:0] tag;
    int index;
    int held;
    int pending;
    string text;

    tag = data[223:160];
    expect_data = f.header;
    expect_data[159:144] = f.successor;
    expect_data[223:160] = tag;
    if (data !== expect_data) begin
      $sformat(text, "forwarded header of chain %0d seq %0d differs outside the tag: got %h expected %h",
               f.chain, f.seq, data[255:0], expect_data[255:0]);
      fail(text);
    end
    if (tag[47:40] != 8'(f.chain) || tag[39:32] != f.epoch || tag[31:0] != f.seq) begin
      $sformat(text, "forwarded tag %h of chain %0d seq %0d: expected chain, epoch %0d and sequence",
               tag, f.chain, f.seq, f.epoch);
      fail(text);
    end

    index = int'(tag[63:56]);
    if (f.bound && f.index != index) begin
      $sformat(text, "chain %0d seq %0d forwarded with record %0d, completed with %0d", f.chain, f.seq, index, f.index);
      fail(text);
    end
    // A corrupt frame retires after its local write alone, so behind a stalled
    // successor its completion can come before its header is forwarded.
    pending = 0;
    if (!frame_free(index_frame[index]))
      pending = 1;
    if (f.completed) begin
      if (8'(tag[55:48]) != 8'(f.free_generation)) begin
        $sformat(text, "record %0d forwarded with generation %0d after it completed with %0d", index, tag[55:48], f.free_generation);
        fail(text);
      end
    end else if (int'(8'(tag[55:48] - frees_seen[index])) < pending || int'(8'(tag[55:48] - frees_seen[index])) > pending + 6) begin
      $sformat(text, "record %0d allocated with generation %0d after %0d completions of it", index, tag[55:48], frees_seen[index]);
      fail(text);
    end
    if (!f.completed && definitely_held(index_frame[index])) begin
      $sformat(text, "record %0d given to chain %0d seq %0d while it still holds chain %0d seq %0d",
               index, f.chain, f.seq, index_frame[index].chain, index_frame[index].seq);
      fail(text);
    end

    // round robin from the last allocation, where no tail frame hides an allocation
    if (last_index >= 0 && tail_live == 0 && last_tail_serial < last_bound_serial) begin
      for (int i = (last_index + 1) % RECORDS; i != index; i = (i + 1) % RECORDS) begin
        if (!definitely_held(index_frame[i]) && frame_free(index_frame[i])
            && free_since[i] < last_header_cycle - 2) begin
          $sformat(text, "record %0d skipped: free since cycle %0d, allocation after %0d went to %0d",
                   i, free_since[i], last_index, index);
          fail(text);
          break;
        end
      end
    end

    // record share
    held = 0;
    for (int i = 0; i < chain_live[f.chain].size(); i++)
      if (chain_live[f.chain][i] != f && chain_live[f.chain][i].serial < f.serial
          && definitely_held(chain_live[f.chain][i]))
        held++;
    if (held >= ch_quota[f.chain]) begin
      $sformat(text, "chain %0d allocated beyond its share %0d (%0d records held)", f.chain, ch_quota[f.chain], held);
      fail(text);
    end

    f.bound = 1'b1;
    f.index = index;
    f.generation = int'(tag[55:48]);
    f.forwarded_header = 1'b1;
    f.forward_cycle = cycle;
    index_frame[index] = f;
    if (f.completed)
      free_since[index] = f.complete_cycle;
    last_index = index;
    last_bound_serial = f.serial;
    last_header_cycle = f.header_cycle;
  endfunction

  function automatic void schedule_ack(tb_frame f, bit [63:0] tag);
    longint due;
    bit wait_b;
    if (f.corrupt && !ack_poisoned)
      return;
    if (f.drop_ack)
      return;
    due = cycle + longint'(urange(ack_delay_min, ack_delay_max));
    wait_b = f.ack_with_response && f.bursts_done < f.bursts;
    succ_tag.push_back(tag);
    succ_due.push_back(due);
    succ_frame.push_back(f);
    succ_wait_b.push_back(wait_b);
    if (urange(1, 100) <= ack_dup_pct) begin
      succ_tag.push_back(tag);
      succ_due.push_back(due + longint'(urange(1, 40)));
      succ_frame.push_back(null);
      succ_wait_b.push_back(1'b0);
    end
    if (urange(1, 100) <= ack_stale_pct) begin
      succ_tag.push_back({tag[63:56], tag[55:48] - 8'd1, tag[47:0]});
      succ_due.push_back(due + longint'(urange(1, 40)));
      succ_frame.push_back(null);
      succ_wait_b.push_back(1'b0);
      succ_tag.push_back({tag[63:40], tag[39:32] + 8'd1, tag[31:0]});
      succ_due.push_back(due + longint'(urange(1, 40)));
      succ_frame.push_back(null);
      succ_wait_b.push_back(1'b0);
    end
  endfunction

  function automatic void model_ack(bit [63:0] tag);
    tb_frame f;
    int index;
    index = int'(tag[63:56]);
    f = index_frame[index];
    if (f == null) begin
      stale_min++;
      stale_max++;
      return;
    end
    if (f.dead || !f.forwarded_header || 8'(f.generation) != tag[55:48] || tag[39:32] != epoch
        || f.tail || f.corrupt || f.ack_taken || f.ack_unsure || f.completed) begin
      stale_min++;
      stale_max++;
      return;
    end
    if (f.write_error && f.bursts_done == f.bursts) begin
      stale_max++;
      f.ack_unsure = 1'b1;
      f.ack_cycle = cycle;
      return;
    end
    if (tick_period != 0 && f.bursts_done == f.bursts && f.closed
        && cycle - f.last_response_cycle >= 3 * longint'(tick_period)) begin
      stale_max++;
      f.ack_unsure = 1'b1;
      f.ack_cycle = cycle;
      return;
    end
    f.ack_taken = 1'b1;
    f.ack_cycle = cycle;
  endfunction

  function automatic void check_completion(bit [127:0] data);
    tb_frame f;
    int status;
    int index;
    bit ok;
    longint waited;
    string text;

    if (!live.exists(data[103:64])) begin
      $sformat(text, "completion %h matches no accepted frame", data);
      fail(text);
      return;
    end
    f = live[data[103:64]];
    status = int'(data[123:120]);
    index = int'(data[119:112]);
    if (data[63:0] != f.sender_tag || data[111:104] != 8'(f.length) || data[127:124] != 4'd0) begin
      $sformat(text, "completion of chain %0d seq %0d: got %h, expected tag %h length %0d",
               f.chain, f.seq, data, f.sender_tag, f.length);
      fail(text);
    end
    if (f.bound && f.index != index) begin
      $sformat(text, "completion of chain %0d seq %0d names record %0d, forwarded as %0d", f.chain, f.seq, index, f.index);
      fail(text);
    end
    if (!f.closed || f.bursts_done != f.bursts) begin
      $sformat(text, "chain %0d seq %0d retired with %0d of %0d write responses", f.chain, f.seq, f.bursts_done, f.bursts);
      fail(text);
    end

    waited = cycle - f.last_response_cycle;
    if (f.corrupt)
      ok = status == 1 || (status == 2 && f.write_error);
    else if (f.write_error)
      ok = status == 2;
    else if (f.tail)
      ok = status == 0;
    else if (f.ack_taken)
      ok = status == 0;
    else if (f.ack_unsure)
      ok = status == 0 || status == 3;
    else
      ok = status == 3 && tick_period != 0;
    if (status == 3 && waited - 4 * longint'(tick_period) > longint'(max_timeout_late))
      max_timeout_late = int'(waited - 4 * longint'(tick_period));
    if (status == 3 && (waited < 3 * longint'(tick_period) || waited > 4 * longint'(tick_period) + longint'(timeout_slack)))
      ok = 1'b0;
    if (!ok) begin
      $sformat(text, "completion of chain %0d seq %0d has status %0d (corrupt %0d, write error %0d, tail %0d, ack %0d, %0d cycles after its last response)",
               f.chain, f.seq, status, f.corrupt, f.write_error, f.tail, f.ack_taken, waited);
      fail(text);
    end

    if (!f.bound) begin
      f.bound = 1'b1;
      f.index = index;
    end
    if (f.forwarded_header && 8'(f.generation) != frees_seen[index]) begin
      $sformat(text, "chain %0d seq %0d ran with generation %0d, but record %0d had been freed %0d times",
               f.chain, f.seq, f.generation, index, frees_seen[index]);
      fail(text);
    end
    f.free_generation = int'(frees_seen[index]);
    frees_seen[index] = frees_seen[index] + 8'd1;
    if (f.tail)
      tail_live--;
    if (status != 0 && f.acked_out) begin
      $sformat(text, "chain %0d seq %0d acknowledged upstream but completed with status %0d", f.chain, f.seq, status);
      fail(text);
    end
    f.completed = 1'b1;
    f.complete_cycle = cycle;
    f.status = status;
    if (status == 0 && !f.acked_out)
      ackout_owed++;
    if (frame_no_later(index_frame[index], f)) begin
      index_frame[index] = f;
      free_since[index] = cycle;
    end
    live.delete(data[103:64]);
    for (int i = 0; i < chain_live[f.chain].size(); i++)
      if (chain_live[f.chain][i] == f) begin
        chain_live[f.chain].delete(i);
        break;
      end
    completion_count++;
    if (status == 0)
      record_outcomes[index][f.tail ? 1 : 0] = 1'b1;
    else
      record_outcomes[index][status + 1] = 1'b1;
    if (status == 2 || status == 3) begin
      ch_active[f.chain] = 1'b0;
      ch_cause[f.chain] = 2'(status);
    end
  endfunction

  function automatic void check_ack_out(bit [63:0] tag);
    tb_frame f;
    string text;

    if (!by_tag.exists(tag)) begin
      $sformat(text, "ack_out %h matches no accepted frame", tag);
      fail(text);
      return;
    end
    f = by_tag[tag];
    if (f.acked_out) begin
      $sformat(text, "chain %0d seq %0d acknowledged upstream twice", f.chain, f.seq);
      fail(text);
      return;
    end
    f.acked_out = 1'b1;
    if (f.completed && f.status == 0)
      ackout_owed--;
    if (f.dead || !f.closed || f.corrupt || f.write_error || f.bursts_done != f.bursts
        || !(f.tail || f.ack_taken || f.ack_unsure)) begin
      $sformat(text, "chain %0d seq %0d acknowledged upstream early or wrongly (closed %0d, corrupt %0d, write error %0d, responses %0d of %0d, tail %0d, ack %0d)",
               f.chain, f.seq, f.closed, f.corrupt, f.write_error, f.bursts_done, f.bursts, f.tail, f.ack_taken);
      fail(text);
      return;
    end
  endfunction

  // ACK RELAY
  // The monitor samples registered outputs one edge after the edge that
  // loaded them, so a beat first seen at edge k was loaded at edge k - 1.
  // While a downstream ready keeps a queue full the ports still take a
  // transfer every four cycles, so ready records pile up behind the stall.
  // At most 256 wait, and they drain at no less than one every two cycles
  // once both readies are high, so the bound is judged only for events
  // taken after both readies have been high for 520 edges.
  localparam longint RELAY_HISTORY = 520;
  function automatic void check_relay(bit [63:0] tag, longint loaded);
    tb_frame f;
    longint event_cycle;
    int latency;
    bit bound;
    string text;

    if (!by_tag.exists(tag))
      return;
    f = by_tag[tag];
    if (f.relay_cycles >= 0 || f.bursts_done != f.bursts)
      return;
    event_cycle = f.last_response_cycle;
    if (!f.tail && f.ack_cycle > event_cycle)
      event_cycle = f.ack_cycle;
    latency = int'(loaded - event_cycle);
    bound = ready_low_cycle < event_cycle - RELAY_HISTORY;
    f.relay_cycles = latency;
    f.relay_bound = bound;
    if (latency > max_relay_any)
      max_relay_any = latency;
    if (!bound) begin
      relays_free++;
      return;
    end
    relays_bound++;
    relay_histogram[(latency < 15) ? latency : 15]++;
    if (latency > max_ack_latency)
      max_ack_latency = latency;
    if (latency > 6) begin
      $sformat(text, "ack relay of chain %0d seq %0d record %0d took %0d cycles with both readies high (event at edge %0d)",
               f.chain, f.seq, f.index, latency, event_cycle);
      fail(text);
    end
  endfunction

  function automatic void report_relays();
    string text;
    text = "";
    for (int k = 0; k < 16; k++)
      if (relay_histogram[k] > 0)
        text = {text, $sformatf(" %0d:%0d", k, relay_histogram[k])};
    $display("ack relay: %0d relays with both readies high, worst %0d cycles (by cycles:%s); %0d with a ready low, worst overall %0d",
             relays_bound, max_ack_latency, text, relays_free, max_relay_any);
    $display("FIGURE ack_relay_cycles %0d", max_ack_latency);
  endfunction

  // MONITOR
  always @(posedge clk) begin
    cycle++;
    rx_hs = 1'b0;
    ackin_hs = 1'b0;
    b_hs = 1'b0;
    if (checks_on && !full_reset_active)
      monitor_edge();
    else
      clear_previous();
    if (cycle > watchdog_limit) begin
      $display("BENCH FAIL watchdog at cycle %0d in test %s", cycle, test_name);
      $finish;
    end
  end

  function automatic void clear_previous();
    prev_fwd_valid = 1'b0;
    prev_ackout_valid = 1'b0;
    prev_cpl_valid = 1'b0;
    prev_aw_valid = 1'b0;
    prev_w_valid = 1'b0;
    prev_fwd_ready = 1'b0;
    prev_ackout_ready = 1'b0;
    prev_cpl_ready = 1'b0;
    prev_aw_ready = 1'b0;
    prev_w_ready = 1'b0;
    take_cycle = -100;
    ready_low_cycle = cycle;
  endfunction

  task automatic monitor_edge();
    bit in_window;
    bit gated;
    bit exiting;
    string text;

    // core reset window
    exiting = 1'b0;
    if (!core_window && rst_n === 1'b0) begin
      core_window = 1'b1;
      reset_edge = cycle;
      core_flushed = 1'b0;
      take_cycle = -100;
    end
    if (core_window && core_flushed && rst_n === 1'b1 && (ack_in_tready === 1'b1 || rx_tready === 1'b1)) begin
      exiting = 1'b1;
      core_exit();
    end
    in_window = core_window;
    gated = core_window && cycle >= reset_edge + 3;

    if (gated) begin
      if (rx_tready !== 1'b0 || ack_in_tready !== 1'b0 || fwd_tvalid !== 1'b0
          || ack_out_tvalid !== 1'b0 || cpl_tvalid !== 1'b0)
        fail($sformatf("stream port valid or ready not low %0d edges into a core reset", cycle - reset_edge + 1));
    end else if (!in_window) begin
      monitor_pacing();
      if ($isunknown({rx_tready, fwd_tvalid, ack_out_tvalid, cpl_tvalid, axi_awvalid, axi_wvalid}))
        fail($sformatf("control output unknown: rx_tready %b fwd_tvalid %b ack_out_tvalid %b cpl_tvalid %b awvalid %b wvalid %b",
                       rx_tready, fwd_tvalid, ack_out_tvalid, cpl_tvalid, axi_awvalid, axi_wvalid));
    end

    // stream stability
    if (!in_window && !exiting) begin
      if (prev_fwd_valid && !prev_fwd_ready
          && (fwd_tvalid !== 1'b1 || fwd_tdata !== prev_fwd_data || fwd_tlast !== prev_fwd_last || fwd_tuser !== prev_fwd_user))
        fail("fwd_ beat changed or withdrawn before fwd_tready");
      if (prev_ackout_valid && !prev_ackout_ready && (ack_out_tvalid !== 1'b1 || ack_out_tdata !== prev_ackout_data))
        fail("ack_out_ beat changed or withdrawn before ack_out_tready");
      if (prev_cpl_valid && !prev_cpl_ready && (cpl_tvalid !== 1'b1 || cpl_tdata !== prev_cpl_data))
        fail("cpl_ beat changed or withdrawn before cpl_tready");
    end

    // AXI stability holds through a core reset
    if (prev_aw_valid && !prev_aw_ready
        && (axi_awvalid !== 1'b1 || axi_awid !== prev_awid || axi_awaddr !== prev_awaddr || axi_awlen !== prev_awlen))
      fail("AW changed or withdrawn before axi_awready");
    if (prev_w_valid && !prev_w_ready
        && (axi_wvalid !== 1'b1 || axi_wdata !== prev_wdata || axi_wstrb !== prev_wstrb || axi_wlast !== prev_wlast))
      fail("W changed or withdrawn before axi_wready");
    if (in_window && cycle >= reset_edge + 5 && axi_awvalid === 1'b1 && !(prev_aw_valid && !prev_aw_ready))
      fail("new AW offered during a core reset");

    // outputs first, so that nothing is credited to an input of the same edge
    // A full reset clears the model at once, while the block runs on for the
    // synchroniser's cycles, so nothing is credited until it has left reset.
    if ((!gated || exiting) && !full_reset_active) begin
      monitor_forward();
      monitor_relay();
      monitor_ack_out();
      monitor_completion();
    end
    if (!full_reset_active) begin
      monitor_aw();
      monitor_w();
      monitor_b();
    end
    if (!gated || exiting) begin
      if (ack_in_tvalid && ack_in_tready === 1'b1) begin
        ackin_hs = 1'b1;
        model_ack(ack_in_tdata);
      end
      if (rx_tvalid && rx_tready === 1'b1) begin
        rx_hs = 1'b1;
        if (rx_beats_counted == 0)
          rx_first_header = cycle;
        rx_last_beat = cycle;
        rx_beats_counted++;
        model_rx_beat(rx_tdata, rx_tlast, rx_tuser);
      end
    end

    if (core_window && !core_flushed && cycle >= reset_edge + 3)
      core_flush();

    // pacing and relay history
    if (ack_out_tready !== 1'b1 || cpl_tready !== 1'b1)
      ready_low_cycle = cycle;
    if (!in_window && (ackin_hs || b_hs)) begin
      take_cycle = cycle;
      paced_rose = 1'b0;
      takes_total++;
      if (ackin_hs && b_hs)
        pair_takes++;
    end

    // previous values
    prev_fwd_valid = fwd_tvalid === 1'b1;
    prev_fwd_ready = fwd_tready;
    prev_fwd_data = fwd_tdata;
    prev_fwd_last = fwd_tlast;
    prev_fwd_user = fwd_tuser;
    prev_ackout_valid = ack_out_tvalid === 1'b1;
    prev_ackout_ready = ack_out_tready;
    prev_ackout_data = ack_out_tdata;
    prev_cpl_valid = cpl_tvalid === 1'b1;
    prev_cpl_ready = cpl_tready;
    prev_cpl_data = cpl_tdata;
    prev_aw_valid = axi_awvalid === 1'b1;
    prev_aw_ready = axi_awready;
    prev_awid = axi_awid;
    prev_awaddr = axi_awaddr;
    prev_awlen = axi_awlen;
    prev_w_valid = axi_wvalid === 1'b1;
    prev_w_ready = axi_wready;
    prev_wdata = axi_wdata;
    prev_wstrb = axi_wstrb;
    prev_wlast = axi_wlast;
  endtask

  task automatic monitor_forward();
    tb_frame f;
    int beat;
    bit [511:0] expect_data;
    bit expect_last;
    bit [1:0] expect_user;
    int latency;
    longint from;
    string text;

    if (!(fwd_tvalid === 1'b1 && fwd_tready))
      return;
    if (fwd_expect_frame.size() == 0) begin
      $sformat(text, "fwd_ beat with nothing expected: user %b last %b data %h", fwd_tuser, fwd_tlast, fwd_tdata[255:0]);
      fail(text);
      return;
    end
    if (fwd_beats_counted == 0)
      fwd_first_beat = cycle;
    fwd_last_beat = cycle;
    fwd_beats_counted++;
    f = fwd_expect_frame.pop_front();
    beat = fwd_expect_beat.pop_front();
    if (beat == 0) begin
      if (fwd_tuser !== 2'b01 || fwd_tlast !== 1'b0) begin
        $sformat(text, "forwarded header of chain %0d seq %0d has user %b last %b", f.chain, f.seq, fwd_tuser, fwd_tlast);
        fail(text);
      end
      check_header(f, fwd_tdata);
      f.our_tag = fwd_tdata[223:160];
      from = f.header_cycle;
    end else begin
      expect_data = f.pad[beat - 1] ? '0 : f.data[beat - 1];
      expect_last = beat == f.length;
      expect_user = {expect_last && f.corrupt, 1'b0};
      if (fwd_tdata !== expect_data || fwd_tlast !== expect_last || fwd_tuser !== expect_user) begin
        $sformat(text, "forwarded beat %0d of %0d, chain %0d seq %0d: got last %b user %b data %h, expected last %b user %b data %h",
                 beat, f.length, f.chain, f.seq, fwd_tlast, fwd_tuser, fwd_tdata[127:0], expect_last, expect_user, expect_data[127:0]);
        fail(text);
      end
      from = f.rx_cycle[beat - 1];
      if (expect_last)
        schedule_ack(f, f.our_tag);
    end
    if (from >= 0) begin
      latency = int'(cycle - from);
      if (latency > max_forward_latency)
        max_forward_latency = latency;
      if (latency > 10 && from >= late_since) begin
        late_forward_beats++;
        if (latency > late_worst)
          late_worst = latency;
      end
      if (bound_forward_latency && latency > 10) begin
        $sformat(text, "beat %0d of chain %0d seq %0d forwarded %0d cycles after it was taken", beat, f.chain, f.seq, latency);
        fail(text);
      end
    end
  endtask

  task automatic monitor_ack_out();
    if (ack_out_tvalid === 1'b1 && ack_out_tready)
      check_ack_out(ack_out_tdata);
  endtask

  task automatic monitor_relay();
    if (ack_out_tvalid === 1'b1 && !(prev_ackout_valid && !prev_ackout_ready))
      check_relay(ack_out_tdata, cycle - 1);
  endtask

  // Relay pacing: axi_bready and ack_in_tready move together, stay low for
  // three cycles after a take on either port, and are high again by the
  // fifth cycle while both downstream readies are high.
  task automatic monitor_pacing();
    longint since;
    if (axi_bready !== ack_in_tready)
      fail($sformatf("axi_bready %b and ack_in_tready %b differ outside a core reset", axi_bready, ack_in_tready));
    since = cycle - take_cycle;
    if (since >= 1 && since <= 3 && (axi_bready !== 1'b0 || ack_in_tready !== 1'b0))
      fail($sformatf("axi_bready %b ack_in_tready %b in cycle %0d after a take", axi_bready, ack_in_tready, since));
    if (ack_in_tready === 1'b1 && axi_bready === 1'b1)
      paced_rose = 1'b1;
    if (since == 5 && !paced_rose && ready_low_cycle < take_cycle - RELAY_HISTORY)
      fail("axi_bready and ack_in_tready still low in the fifth cycle after a take, downstream readies high");
    if (since == 4 && queues_full && !paced_rose)
      fail("axi_bready and ack_in_tready still low in the fourth cycle after a take, completion queue full");
  endtask

  task automatic monitor_completion();
    if (cpl_tvalid === 1'b1 && cpl_tready)
      check_completion(cpl_tdata);
  endtask

  // A burst joins the W list when its AW is first offered, because W beats may
  // lead the AW handshake. Its response waits for the handshake.
  task automatic monitor_aw();
    tb_burst b;
    int id;
    string text;
    if (axi_awvalid !== 1'b1)
      return;
    if (!(prev_aw_valid && !prev_aw_ready)) begin
      id = int'(axi_awid);
      if (int'(axi_awaddr[11:0]) + 64 * (int'(axi_awlen) + 1) > 4096 || axi_awaddr[5:0] != 6'd0) begin
        $sformat(text, "AW address %h length %0d crosses 4 KB or is not aligned", axi_awaddr, axi_awlen);
        fail(text);
      end
      aw_offered = null;
      if (id >= CHAIN_COUNT || aw_expect[id].size() == 0) begin
        $sformat(text, "AW id %0d address %h length %0d matches no expected burst", id, axi_awaddr, axi_awlen);
        fail(text);
        return;
      end
      b = aw_expect[id].pop_front();
      if (axi_awaddr !== b.addr || int'(axi_awlen) != b.beats - 1) begin
        $sformat(text, "AW of chain %0d seq %0d: got address %h length %0d, expected %h length %0d",
                 b.frame.chain, b.frame.seq, axi_awaddr, axi_awlen, b.addr, b.beats - 1);
        fail(text);
      end
      b.response = 2'd0;
      if (b.frame.force_error && (b.first_beat == 1))
        b.response = b.frame.force_response;
      else if (urange(1, 100) <= b_error_pct)
        b.response = 2'd2;
      w_pending.push_back(b);
      aw_offered = b;
    end
    if (!axi_awready || aw_offered == null)
      return;
    aw_total++;
    if (core_window && core_flushed)
      aw_offered.drain = 1'b1;
    aw_offered.aw_done = 1'b1;
    outstanding_bursts++;
    aw_offered = null;
  endtask

  task automatic monitor_w();
    tb_burst b;
    tb_frame f;
    int beat;
    bit [511:0] expect_data;
    bit [63:0] expect_strb;
    bit zero_ok;
    bit data_ok;
    string text;

    if (axi_wvalid !== 1'b1)
      return;
    if (!(prev_w_valid && !prev_w_ready))
      w_first_valid = cycle;
    if (w_pending.size() == 0) begin
      fail("WVALID high with no AW offered");
      return;
    end
    if (!axi_wready)
      return;

    w_beats_total++;
    b = w_pending[0];
    f = b.frame;
    beat = b.first_beat + b.w_seen;
    if (axi_wlast !== (b.w_seen == b.beats - 1)) begin
      $sformat(text, "wlast %b on beat %0d of a %0d-beat burst (chain %0d seq %0d)", axi_wlast, b.w_seen + 1, b.beats, f.chain, f.seq);
      fail(text);
    end

    zero_ok = axi_wdata === '0 && axi_wstrb === '0;
    data_ok = 1'b0;
    if (beat <= f.data.size()) begin
      expect_data = f.pad[beat - 1] ? '0 : f.data[beat - 1];
      expect_strb = f.pad[beat - 1] ? '0 : '1;
      data_ok = axi_wdata === expect_data && axi_wstrb === expect_strb;
    end
    if (core_window && w_first_valid >= reset_edge + 6) begin
      if (!zero_ok) begin
        $sformat(text, "drain W beat %0d of chain %0d seq %0d not zero with WSTRB zero", beat, f.chain, f.seq);
        fail(text);
      end
    end else if (core_window && w_first_valid == reset_edge + 5) begin
      if (!zero_ok && !data_ok)
        fail("W beat at the core reset edge neither data nor drain");
    end else if (!data_ok) begin
      $sformat(text, "W beat %0d of chain %0d seq %0d: got strb %h data %h, expected strb %h data %h (payload beats known %0d)",
               beat, f.chain, f.seq, axi_wstrb, axi_wdata[127:0], expect_strb, expect_data[127:0], f.data.size());
      fail(text);
    end

    b.wdata.push_back(axi_wdata);
    b.wstrb.push_back(axi_wstrb);
    b.w_seen++;
    if (b.w_seen == b.beats) begin
      void'(w_pending.pop_front());
      b.due_cycle = cycle + longint'(urange(b_delay_min, b_delay_max));
      if (f.slow_response)
        b.due_cycle = cycle + longint'(slow_response_delay);
      b_done[b.id].push_back(b);
      b_done_total++;
    end
  endtask

  tb_burst b_current;
  bit      b_current_stray;

  task automatic monitor_b();
    tb_frame f;
    if (!(axi_bvalid && axi_bready === 1'b1))
      return;
    b_hs = 1'b1;
    b_total++;
    if (b_current_stray) begin
      stray_count++;
      return;
    end
    outstanding_bursts--;
    f = b_current.frame;
    if (b_current.drain || f.dead)
      return;
    f.bursts_done++;
    f.last_response_cycle = cycle;
    if (b_current.response != 2'd0)
      f.write_error = 1'b1;
  endtask

  // CORE RESET IN THE MODEL
  task automatic core_flush();
    core_flushed = 1'b1;
    model_kill_frames();
  endtask

  task automatic core_exit();
    string text;
    if (rst_n !== 1'b1)
      fail("core left reset while rst_n was low");
    if (outstanding_bursts != 0 || w_pending.size() != 0 || axi_awvalid === 1'b1) begin
      $sformat(text, "core left reset with the drain unfinished (%0d bursts without response, %0d owed W bursts)",
               outstanding_bursts, w_pending.size());
      fail(text);
    end
    foreach (aw_expect[c])
      aw_expect[c].delete();
    model_clear_records();
    model_clear_registers();
    epoch = epoch + 8'd1;
    epoch_written = 1'b0;
    core_window = 1'b0;
    core_exits++;
  endtask

  // DRIVERS
  int stall_left[6];

  function automatic bit ready_draw(int port, int pct);
    if (long_stalls && stall_left[port] == 0 && $urandom % 600 == 0)
      stall_left[port] = urange(100, 300);
    if (stall_left[port] > 0) begin
      stall_left[port]--;
      return 1'b0;
    end
    return urange(1, 100) <= pct;
  endfunction

  tb_frame ack_trigger;
  int      batch_target = 1;
  bit      batch_release;
  longint  batch_wait;

  always @(posedge clk) begin
    #(drive_delay);
    if (!full_reset_active) begin
      drive_rx();
      fwd_tready = ready_draw(0, fwd_ready_pct);
      ack_out_tready = ready_draw(1, ack_out_ready_pct);
      cpl_tready = ready_draw(2, cpl_ready_pct);
      axi_awready = ready_draw(3, awready_pct);
      axi_wready = ready_draw(4, wready_pct);
      drive_b();
      drive_ack();
    end
  end

  task automatic drive_rx();
    rx_beat_t beat;
    if (rx_hs) begin
      void'(rx_queue.pop_front());
      rx_presenting = 1'b0;
      if (rx_queue.size() > 0)
        rx_gap_left = int'(rx_queue[0].gap);
    end
    if (rx_presenting)
      return;
    if (rx_queue.size() == 0) begin
      rx_tvalid = 1'b0;
      return;
    end
    if (rx_gap_left > 0) begin
      rx_gap_left--;
      rx_tvalid = 1'b0;
      return;
    end
    beat = rx_queue[0];
    rx_tdata = beat.data;
    rx_tlast = beat.last;
    rx_tuser = beat.user;
    rx_tvalid = 1'b1;
    rx_presenting = 1'b1;
  endtask

  function automatic void commit_burst(tb_burst b);
    bit [41:0] line;
    bit [511:0] value;
    for (int k = 0; k < b.beats; k++) begin
      line = line_of(b.addr) + 42'(k);
      if (b.wstrb[k] == '1)
        memory[line] = b.wdata[k];
      else if (b.wstrb[k] != '0) begin
        value = memory.exists(line) ? memory[line] : '0;
        for (int n = 0; n < 64; n++)
          if (b.wstrb[k][n])
            value[8*n +: 8] = b.wdata[k][8*n +: 8];
        memory[line] = value;
      end
    end
  endfunction

  task automatic drive_b();
    int candidates[$];
    int pick;
    tb_burst b;
    tb_frame f;
    if (b_hs)
      axi_bvalid = 1'b0;
    ack_trigger = null;
    if (axi_bvalid)
      return;

    if (b_batch > 0 && !batch_release) begin
      if (b_done_total == 0)
        batch_wait = cycle;
      if (b_done_total >= batch_target || (b_done_total > 0 && cycle - batch_wait > 60))
        batch_release = 1'b1;
    end
    if (b_hold || (b_batch > 0 && !batch_release))
      return;

    for (int id = 0; id < 256; id++)
      if (b_done[id].size() > 0 && b_done[id][0].aw_done && (b_done[id][0].due_cycle <= cycle || b_batch > 0)
          && !b_done[id][0].frame.hold_response)
        candidates.push_back(id);
    if (candidates.size() == 0) begin
      if (b_batch > 0 && b_done_total == 0) begin
        batch_release = 1'b0;
        batch_target = urange(1, b_batch);
      end
      if (stray_pct > 0 && !core_window && urange(1, 1000) <= stray_pct) begin
        axi_bid = ($urandom % 2) ? 8'hF0 : 8'(CHAIN_COUNT - 2);
        if (aw_expect[CHAIN_COUNT - 2].size() == 0 && b_done[CHAIN_COUNT - 2].size() == 0) begin
          axi_bresp = 2'd0;
          axi_bvalid = 1'b1;
          b_current_stray = 1'b1;
        end
      end
      return;
    end
    pick = candidates[$urandom % candidates.size()];
    b = b_done[pick].pop_front();
    b_done_total--;
    commit_burst(b);
    axi_bid = 8'(b.id);
    axi_bresp = b.response;
    axi_bvalid = 1'b1;
    b_current = b;
    b_current_stray = 1'b0;
    f = b.frame;
    if (!b.drain && !f.dead && f.ack_with_response && b.first_beat + b.beats - 1 == f.length)
      ack_trigger = f;
  endtask

  task automatic drive_ack();
    int choice;
    int due_list[$];
    if (ackin_hs)
      ack_in_tvalid = 1'b0;
    if (ack_in_tvalid)
      return;

    choice = -1;
    if (ack_trigger != null)
      foreach (succ_frame[i])
        if (succ_frame[i] == ack_trigger) begin
          choice = i;
          break;
        end
    if (choice < 0 && !ack_hold) begin
      foreach (succ_tag[i]) begin
        if (succ_due[i] > cycle)
          continue;
        if (succ_wait_b[i] && cycle - succ_due[i] < 400)
          continue;
        if (frame_held_back(succ_frame[i], ack_hold_chain))
          continue;
        due_list.push_back(i);
        if (ack_in_order)
          break;
      end
      if (due_list.size() > 0)
        choice = due_list[$urandom % due_list.size()];
    end
    if (choice < 0)
      return;
    ack_in_tdata = succ_tag[choice];
    ack_in_tvalid = 1'b1;
    succ_tag.delete(choice);
    succ_due.delete(choice);
    succ_frame.delete(choice);
    succ_wait_b.delete(choice);
  endtask

  // APB MASTER
  realtime apb_drive = 1.0;
  bit      apb_aborted;

  bit        apb_request_write;
  bit [11:0] apb_request_addr;
  bit [31:0] apb_request_wdata;
  bit [3:0]  apb_request_strb;
  int        apb_request_mode;      // 0 raw, 1 write and mirror, 2 read and compare, 3 read
  bit [31:0] apb_request_expect;
  string     apb_request_name;
  bit [31:0] apb_response_data;
  bit        apb_response_error;
  int        apb_requests;
  int        apb_served;

  // One process drives the bus, so that callers stay small after inlining.
  initial forever begin
    int waited;
    wait (apb_requests != apb_served);
    apb_aborted = 1'b0;
    apb_response_data = '0;
    apb_response_error = 1'b1;
    @(posedge apb_clk);
    #(apb_drive);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = apb_request_write;
    apb_paddr = apb_request_addr;
    apb_pwdata = apb_request_write ? apb_request_wdata : $urandom;
    apb_pstrb = apb_request_write ? apb_request_strb : 4'd0;
    apb_pprot = 3'($urandom % 8);
    @(posedge apb_clk);
    #(apb_drive);
    apb_penable = 1'b1;
    waited = 0;
    forever begin
      @(posedge apb_clk);
      if (apb_rst_n !== 1'b1) begin
        apb_aborted = 1'b1;
        break;
      end
      if (apb_pready === 1'b1) begin
        if ($isunknown(apb_pslverr) || (!apb_request_write && !apb_pslverr && $isunknown(apb_prdata)))
          fail("APB response unknown");
        apb_response_data = apb_prdata;
        apb_response_error = apb_pslverr;
        break;
      end
      if (apb_pready !== 1'b0)
        fail("apb_pready unknown in an access phase");
      waited++;
      if (waited > 200) begin
        fail($sformatf("APB access to %h never completed", apb_request_addr));
        break;
      end
    end
    #(apb_drive);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_check_response();
    apb_served++;
  end

  function automatic void apb_check_response();
    if (apb_request_mode == 0 || apb_aborted)
      return;
    if (apb_response_error) begin
      fail($sformatf("APB %s of %h ended with PSLVERR", apb_request_write ? "write" : "read", apb_request_addr));
      return;
    end
    if (apb_request_mode == 1)
      model_reg_write(apb_request_addr, apb_request_wdata, apb_request_strb);
    else if (apb_request_mode == 2 && apb_response_data !== apb_request_expect)
      fail($sformatf("%s at %h reads %h, expected %h", apb_request_name, apb_request_addr,
                     apb_response_data, apb_request_expect));
  endfunction

  task automatic apb_request(int mode, bit write, bit [11:0] addr, bit [31:0] wdata, bit [3:0] strb,
                             bit [31:0] expect_data, string name);
    apb_request_mode = mode;
    apb_request_expect = expect_data;
    apb_request_name = name;
    apb_request_write = write;
    apb_request_addr = addr;
    apb_request_wdata = wdata;
    apb_request_strb = strb;
    apb_requests++;
    wait (apb_served == apb_requests);
  endtask

  task automatic apb_access(bit write, bit [11:0] addr, bit [31:0] wdata, bit [3:0] strb,
                            output bit [31:0] rdata, output bit error);
    apb_request_mode = 0;
    apb_request_write = write;
    apb_request_addr = addr;
    apb_request_wdata = wdata;
    apb_request_strb = strb;
    apb_requests++;
    wait (apb_served == apb_requests);
    rdata = apb_response_data;
    error = apb_response_error;
  endtask

  task automatic reg_write(bit [11:0] addr, bit [31:0] data, bit [3:0] strb = 4'hF);
    apb_request(1, 1'b1, addr, data, strb, 32'd0, "");
  endtask

  task automatic reg_read(bit [11:0] addr, output bit [31:0] data);
    apb_request(3, 1'b0, addr, 32'd0, 4'd0, 32'd0, "");
    data = apb_response_data;
  endtask

  task automatic reg_expect(bit [11:0] addr, bit [31:0] expect_data, string name);
    apb_request(2, 1'b0, addr, 32'd0, 4'd0, expect_data, name);
  endtask

  // TEST HELPERS
  function automatic bit [31:0] status_value(int free_records = RECORDS);
    return {14'd0, epoch_written, 9'(free_records), epoch};
  endfunction

  // Software keeps the last epoch it wrote and writes the next one after
  // every reset, so acknowledgments from before the reset are stale.
  task automatic write_epoch();
    reg_write(REG_EPOCH, {24'd0, epoch_used + 8'd1});
  endtask

  task automatic tick(int count = 1);
    repeat (count) @(posedge clk);
    #(drive_delay * 0.5);
  endtask

  task automatic wait_core_running(int limit = 2000, bit epoch_write = 1'b1);
    int waited;
    waited = 0;
    while (ack_in_tready !== 1'b1 || core_window) begin
      tick();
      waited++;
      if (waited > limit) begin
        fail("core did not leave reset");
        return;
      end
    end
    if (epoch_write)
      write_epoch();
  endtask

  task automatic full_reset(realtime length = 40.0);
    int waited;
    int edges;
    realtime start;
    full_reset_active = 1'b1;
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    rx_tvalid = 1'b0;
    ack_in_tvalid = 1'b0;
    axi_bvalid = 1'b0;
    rx_queue.delete();
    rx_presenting = 1'b0;
    rx_gap_left = 0;
    model_full_reset();
    image_valid = 1'b0;

    // axi_bready low once the reset has passed its synchronisers
    start = $realtime;
    edges = 0;
    while ($realtime + clk_period < start + length) begin
      @(posedge clk);
      edges++;
      if (edges >= 8 && axi_bready !== 1'b0) begin
        fail($sformatf("axi_bready %b %0d clk edges into a full reset", axi_bready, edges));
        break;
      end
    end
    #(start + length - $realtime);
    rst_n = 1'b1;
    apb_rst_n = 1'b1;
    waited = 0;
    while (ack_in_tready !== 1'b1 && waited < 200) begin
      tick();
      waited++;
    end
    if (waited >= 200)
      fail("core did not leave the full reset");
    full_reset_active = 1'b0;
    clear_previous();
  endtask

  task automatic configure_chain(int chain, bit tail, int quota, bit [47:0] base = 48'd0);
    bit [31:0] start;
    if (base == 48'd0)
      base = {4'd0, 4'(chain + 1), 16'(($urandom % 16) * 4), 24'h000000} + 48'(($urandom % 64) * 64);
    start = $urandom;
    reg_write(chain_reg(chain, CH_SUCCESSOR), 32'($urandom % 65536));
    reg_write(chain_reg(chain, CH_BASE_LO), base[31:0]);
    reg_write(chain_reg(chain, CH_BASE_HI), {16'd0, base[47:32]});
    reg_write(chain_reg(chain, CH_EXPECTED), start);
    reg_write(quota_reg(chain), 32'(quota));
    reg_write(chain_reg(chain, CH_CTRL), {29'd0, 1'b1, tail, 1'b1});
    source.next_seq[chain] = start;
  endtask

  task automatic restart_chain(int chain);
    reg_write(chain_reg(chain, CH_EXPECTED), source.next_seq[chain]);
    reg_write(chain_reg(chain, CH_CTRL), {29'd0, 1'b1, ch_tail[chain], 1'b1});
  endtask

  function automatic void take_source_beats();
    rx_beat_t beat;
    while (source.beat_data.size() > 0) begin
      beat.data = source.beat_data.pop_front();
      beat.last = source.beat_last.pop_front();
      beat.user = source.beat_user.pop_front();
      beat.gap = 8'(source.beat_gap.pop_front());
      rx_queue.push_back(beat);
    end
  endfunction

  function automatic bit [63:0] send(int chain, int length, bit [47:0] offset, int kind = K_GOOD,
                                     int gap_pct = 0, bit advance = 1'b1, int field_length = -1,
                                     int early_beats = -1);
    bit [63:0] tag;
    tag = source.build(chain, length, offset, kind, gap_pct, advance, field_length, early_beats);
    take_source_beats();
    return tag;
  endfunction

  function automatic void send_stray_beats(int count);
    source.stray(count);
    take_source_beats();
  endfunction

  task automatic wait_rx_empty(int limit = 50000);
    int waited;
    waited = 0;
    while (rx_queue.size() > 0) begin
      tick();
      waited++;
      if (waited > limit) begin
        fail($sformatf("rx stalled with %0d beats left", rx_queue.size()));
        return;
      end
    end
  endtask

  function automatic bit model_quiet();
    if (rx_queue.size() > 0 || fwd_expect_frame.size() > 0 || live.size() > 0)
      return 1'b0;
    if (w_pending.size() > 0 || b_done_total > 0 || axi_bvalid || outstanding_bursts > 0)
      return 1'b0;
    foreach (aw_expect[c])
      if (aw_expect[c].size() > 0)
        return 1'b0;
    return ackout_owed == 0;
  endfunction

  task automatic wait_quiet(int limit = 50000);
    int waited;
    waited = 0;
    while (!model_quiet()) begin
      tick();
      waited++;
      if (waited > limit) begin
        fail($sformatf("traffic did not finish: %0d rx beats, %0d forward beats, %0d records, %0d W bursts, %0d response bursts, %0d outstanding",
                       rx_queue.size(), fwd_expect_frame.size(), live.size(), w_pending.size(), b_done_total, outstanding_bursts));
        foreach (live[key]) begin
          $display("  open: chain %0d seq %0d closed %0d responses %0d/%0d ack %0d record %0d forwarded %0d",
                   live[key].chain, live[key].seq, live[key].closed, live[key].bursts_done, live[key].bursts,
                   live[key].ack_taken, live[key].index, live[key].forwarded_header);
          break;
        end
        return;
      end
    end
    tick(20);
  endtask

  task automatic wait_frame_done(bit [63:0] tag, int limit = 20000);
    int waited;
    waited = 0;
    while (!frame_completed(frame_of(tag))) begin
      tick();
      waited++;
      if (waited > limit) begin
        fail($sformatf("frame %h never completed", tag));
        return;
      end
    end
  endtask

  task automatic check_counters(int chains = CHAIN_COUNT);
    bit [11:0] addr[$];
    bit [31:0] value[$];
    string     name[$];
    bit [31:0] data;
    for (int c = 0; c < chains; c++) begin
      addr.push_back(chain_reg(c, CH_CTRL));
      value.push_back(model_ctrl(c));
      name.push_back($sformatf("CTRL of chain %0d", c));
      addr.push_back(chain_reg(c, CH_EXPECTED));
      value.push_back(ch_expected[c]);
      name.push_back($sformatf("EXPECTED of chain %0d", c));
      addr.push_back(chain_reg(c, CH_ACCEPTED));
      value.push_back(ch_accepted[c]);
      name.push_back($sformatf("ACCEPTED of chain %0d", c));
      addr.push_back(chain_reg(c, CH_DISCARDED));
      value.push_back(ch_discarded[c]);
      name.push_back($sformatf("DISCARDED of chain %0d", c));
      addr.push_back(chain_reg(c, CH_DIGEST));
      value.push_back(ch_digest[c]);
      name.push_back($sformatf("DIGEST_ERRORS of chain %0d", c));
      addr.push_back(quota_reg(c));
      value.push_back(32'(ch_quota[c]));
      name.push_back($sformatf("QUOTA of chain %0d", c));
    end
    addr.push_back(REG_BAD_CHAIN);
    value.push_back(bad_chain_count);
    name.push_back("BAD_CHAIN");
    addr.push_back(REG_STRAY);
    value.push_back(stray_count);
    name.push_back("STRAY_RESPONSES");
    addr.push_back(REG_COMPLETIONS);
    value.push_back(completion_count);
    name.push_back("COMPLETIONS");
    addr.push_back(REG_STATUS);
    value.push_back(status_value());
    name.push_back("STATUS");
    for (int i = 0; i < addr.size(); i++)
      reg_expect(addr[i], value[i], name[i]);
    reg_read(REG_STALE_ACKS, data);
    if (data < stale_min || data > stale_max)
      fail($sformatf("STALE_ACKS reads %0d, expected %0d to %0d", data, stale_min, stale_max));
  endtask

  task automatic check_image();
    int checked;
    if (!image_valid)
      return;
    checked = 0;
    foreach (memory_expect[line]) begin
      if (memory_unsure.exists(line))
        continue;
      checked++;
      if (!memory.exists(line) || memory[line] !== memory_expect[line]) begin
        fail($sformatf("memory line %h does not hold the last write of its chain", {line, 6'd0}));
        break;
      end
    end
    foreach (memory[line])
      if (!memory_expect.exists(line) && !memory_unsure.exists(line)) begin
        fail($sformatf("memory line %h written by no accepted frame", {line, 6'd0}));
        break;
      end
    $display("memory image: %0d lines checked", checked);
  endtask

  task automatic start_run();
    full_reset(60.0);
    checks_on = 1'b1;
    image_valid = 1'b1;
    memory.delete();
    memory_expect.delete();
    memory_unsure.delete();
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(REG_CHAINS, CHAIN_COUNT, "CHAINS");
    reg_expect(REG_STATUS, 32'h0001_0000, "STATUS");
    write_epoch();
    reg_expect(REG_STATUS, status_value(), "STATUS after the EPOCH write");
  endtask

  task automatic set_quiet_knobs();
    fwd_ready_pct = 100;
    ack_out_ready_pct = 100;
    cpl_ready_pct = 100;
    awready_pct = 100;
    wready_pct = 100;
    long_stalls = 1'b0;
    b_delay_min = 1;
    b_delay_max = 8;
    b_hold = 1'b0;
    b_batch = 0;
    b_error_pct = 0;
    stray_pct = 0;
    ack_delay_min = 2;
    ack_delay_max = 20;
    ack_in_order = 1'b0;
    ack_hold = 1'b0;
    ack_hold_chain = -1;
    ack_dup_pct = 0;
    ack_stale_pct = 0;
    ack_with_b_pct = 0;
    ack_poisoned = 1'b0;
  endtask

  // TESTS
  task automatic reset_measures();
    rx_beats_counted = 0;
    fwd_beats_counted = 0;
    max_forward_latency = 0;
  endtask

  function automatic bit [47:0] random_offset(int window_lines);
    return 48'(urange(0, window_lines - 1) * 64);
  endfunction

  task automatic test_workload();
    int frames;
    int per_write_rx;
    int per_write_fwd;

    for (int c = 0; c < 4; c++)
      configure_chain(c, 1'b0, 64);
    b_delay_min = 2;
    b_delay_max = 12;
    ack_delay_min = 4;
    ack_delay_max = 30;
    bound_forward_latency = 1'b1;
    tick(20);

    frames = 160;
    reset_measures();
    $display("FIGURE traffic_start_ns %0d", longint'($realtime));
    for (int k = 0; k < frames; k++)
      void'(send(k % 4, 64, 48'(((k / 4) % 16) * 4096)));
    wait_rx_empty();
    wait_quiet();
    $display("FIGURE traffic_end_ns %0d", longint'($realtime));

    per_write_rx = int'((rx_last_beat - rx_first_header + 1 + frames / 2) / frames);
    per_write_fwd = int'((fwd_last_beat - fwd_first_beat + 1 + frames / 2) / frames);
    if (per_write_fwd > per_write_rx)
      per_write_rx = per_write_fwd;
    $display("FIGURE cycles_per_write %0d", per_write_rx);
    $display("FIGURE forward_latency_cycles %0d", max_forward_latency);
    if (per_write_rx > 65)
      fail($sformatf("%0d cycles per 4 KB write, expected 65", per_write_rx));
    check_counters(4);
    check_image();
  endtask

  task automatic test_lengths();
    int beats;
    configure_chain(0, 1'b0, 128);
    configure_chain(1, 1'b0, 128);
    bound_forward_latency = 1'b1;
    tick(20);

    reset_measures();
    beats = 0;
    for (int length = 1; length <= 64; length++) begin
      void'(send(length % 2, length, random_offset(256)));
      beats += length + 1;
    end
    for (int length = 64; length >= 1; length -= 9) begin
      void'(send(length % 2, length, random_offset(256)));
      beats += length + 1;
    end
    wait_rx_empty();
    wait_quiet();

    if (rx_last_beat - rx_first_header + 1 != beats)
      fail($sformatf("rx took %0d cycles for %0d back-to-back beats", rx_last_beat - rx_first_header + 1, beats));
    if (fwd_last_beat - fwd_first_beat + 1 != beats)
      fail($sformatf("fwd_ took %0d cycles for %0d back-to-back beats", fwd_last_beat - fwd_first_beat + 1, beats));
    $display("lengths: %0d beats, forward latency at most %0d cycles", beats, max_forward_latency);
    check_counters(2);
    check_image();
  endtask

  // Expects rx held with beats waiting and no output offered, for the
  // given cycles.
  task automatic expect_held(int cycles, string phase);
    if (rx_queue.size() == 0) begin
      fail($sformatf("%s: no rx beat left waiting", phase));
      return;
    end
    for (int k = 1; k <= cycles; k++) begin
      tick();
      if (rx_tready !== 1'b0) begin
        fail($sformatf("%s: rx_tready %b %0d cycles into the hold, %0d beats waiting", phase, rx_tready, k, rx_queue.size()));
        return;
      end
      if (fwd_tvalid !== 1'b0 || axi_awvalid !== 1'b0 || axi_wvalid !== 1'b0
          || cpl_tvalid !== 1'b0 || ack_out_tvalid !== 1'b0) begin
        fail($sformatf("%s: output offered %0d cycles into the hold (fwd_tvalid %b awvalid %b wvalid %b cpl_tvalid %b ack_out_tvalid %b)",
                       phase, k, fwd_tvalid, axi_awvalid, axi_wvalid, cpl_tvalid, ack_out_tvalid));
        return;
      end
    end
  endtask

  task automatic wait_forwarded(bit [63:0] tag, int limit, string phase);
    int waited;
    waited = 0;
    while (!frame_forwarded(frame_of(tag))) begin
      tick();
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: header not forwarded %0d cycles on", phase, limit));
        return;
      end
    end
  endtask

  // every frame forwarded and written, acknowledgments aside
  function automatic bit all_written();
    if (rx_queue.size() > 0 || fwd_expect_frame.size() > 0 || w_pending.size() > 0
        || b_done_total > 0 || outstanding_bursts > 0)
      return 1'b0;
    foreach (aw_expect[c])
      if (aw_expect[c].size() > 0)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_written(int limit);
    int waited;
    waited = 0;
    while (!all_written()) begin
      tick();
      waited++;
      if (waited > limit) begin
        fail($sformatf("frames not forwarded and written %0d cycles on", limit));
        return;
      end
    end
  endtask

  // Lets the oldest held acknowledgment of a chain through.
  function automatic void release_one_ack(int chain);
    foreach (succ_frame[i])
      if (frame_on_chain(succ_frame[i], chain)) begin
        succ_frame[i] = null;
        succ_due[i] = cycle;
        return;
      end
    fail($sformatf("no held acknowledgment of chain %0d to release", chain));
  endfunction

  // SHARE OF ZERO
  // Chain 1 runs with QUOTA at its reset value. Its header waits for a
  // share no record can free, and holds chain 0 behind it.
  task automatic zero_share_holds();
    bit [63:0] waiting_tag;
    bit [63:0] behind_tag;
    string phase;

    phase = "chain 1 header at a share of 0";
    configure_chain(0, 1'b0, 4);
    source.next_seq[1] = $urandom;
    reg_write(chain_reg(1, CH_EXPECTED), source.next_seq[1]);
    reg_write(chain_reg(1, CH_CTRL), 32'h5);
    tick(20);

    waiting_tag = send(1, 1, random_offset(64));
    behind_tag = send(0, 8, random_offset(64));
    tick(40);
    fork
      expect_held(400, phase);
      begin
        reg_expect(chain_reg(0, CH_DISCARDED), 32'd0, "DISCARDED of chain 0 behind a share of 0");
        reg_expect(chain_reg(1, CH_DISCARDED), 32'd0, "DISCARDED of chain 1 at a share of 0");
        reg_expect(quota_reg(1), 32'd0, "QUOTA of chain 1 at a share of 0");
        reg_expect(REG_STATUS, status_value(), "STATUS behind a share of 0");
      end
    join

    // mirrored first, since the header can leave before the APB response
    model_reg_write(quota_reg(1), 32'd4, 4'hF);
    reg_write(quota_reg(1), 32'd4);
    wait_frame_done(waiting_tag, 2000);
    wait_frame_done(behind_tag, 2000);
    if (frame_forwarded(frame_of(waiting_tag)) && frame_forwarded(frame_of(behind_tag)))
      if (by_tag[behind_tag].forward_cycle <= by_tag[waiting_tag].forward_cycle)
        fail("chain 0 frame forwarded ahead of the chain 1 frame it queued behind");
    wait_rx_empty();
    wait_quiet();
    check_counters(2);
  endtask

  // SHARE FULL, ACKNOWLEDGMENTS HELD
  // The successor holds chain 0's acknowledgments. The header after its
  // share waits, not discarded, and holds chain 1 behind it until one
  // acknowledgment frees a record.
  task automatic full_share_holds();
    bit [63:0] waiting_tag;
    bit [63:0] behind_tag;
    string phase;

    phase = "chain 0 header after its share of 4";
    ack_hold_chain = 0;
    for (int n = 0; n < 4; n++)
      void'(send(0, 1, random_offset(64)));
    wait_written(2000);
    tick(20);
    reg_expect(quota_reg(0), 32'h0004_0004, "QUOTA of chain 0 at its share");

    waiting_tag = send(0, 1, random_offset(64));
    behind_tag = send(1, 8, random_offset(64));
    tick(40);
    fork
      expect_held(400, phase);
      begin
        reg_expect(chain_reg(0, CH_DISCARDED), ch_discarded[0], "DISCARDED of chain 0 after its share");
        reg_expect(chain_reg(1, CH_DISCARDED), ch_discarded[1], "DISCARDED of chain 1 behind it");
        reg_expect(quota_reg(0), 32'h0004_0004, "QUOTA of chain 0 with a header waiting");
        reg_expect(quota_reg(1), 32'h0000_0004, "QUOTA of chain 1 queued behind");
      end
    join

    release_one_ack(0);
    wait_forwarded(waiting_tag, 200, phase);
    wait_frame_done(behind_tag, 2000);
    reg_expect(quota_reg(0), 32'h0004_0004, "QUOTA of chain 0 back at its share");
    ack_hold_chain = -1;
    wait_rx_empty();
    wait_quiet();
  endtask

  task automatic test_stalls();
    int chain;
    zero_share_holds();
    configure_chain(0, 1'b0, 4);
    configure_chain(1, 1'b0, 4);
    configure_chain(2, 1'b0, 2);
    configure_chain(3, 1'b1, 3);
    fwd_ready_pct = 70;
    ack_out_ready_pct = 60;
    cpl_ready_pct = 50;
    awready_pct = 60;
    wready_pct = 70;
    long_stalls = 1'b1;
    b_delay_min = 1;
    b_delay_max = 40;
    ack_delay_min = 50;
    ack_delay_max = 200;
    tick(20);

    for (int k = 0; k < 160; k++) begin
      chain = urange(0, 3);
      if (urange(1, 100) <= 80)
        void'(send(chain, 1, random_offset(64), K_GOOD, 20));
      else
        void'(send(chain, urange(2, 16), random_offset(64), K_GOOD, 20));
    end
    wait_rx_empty(200000);
    wait_quiet(100000);
    set_quiet_knobs();
    full_share_holds();
    check_counters(4);
    check_image();
  endtask

  task automatic error_and_restart(int chain, int length, bit [47:0] offset, bit [1:0] response, bit with_ack);
    bit [63:0] tag;
    tag = send(chain, length, offset);
    plan_response[tag] = response;
    if (with_ack)
      plan_ack_with_b[tag] = 1'b1;
    wait_frame_done(tag);
    tick(10);
    reg_expect(chain_reg(chain, CH_CTRL), model_ctrl(chain), "CTRL after a write error");
    void'(send(chain, 2, offset, K_GOOD, 0, 1'b0));
    wait_rx_empty();
    tick(30);
    restart_chain(chain);
    void'(send(chain, 2, offset));
  endtask

  task automatic test_responses();
    bit [63:0] tag;
    configure_chain(0, 1'b0, 40);
    configure_chain(1, 1'b0, 40);
    configure_chain(2, 1'b1, 40);
    configure_chain(3, 1'b1, 40);
    b_batch = 8;
    cpl_ready_pct = 60;
    ack_delay_min = 1;
    ack_delay_max = 12;
    ack_dup_pct = 10;
    ack_stale_pct = 10;
    stray_pct = 5;
    tick(20);

    for (int k = 0; k < 150; k++) begin
      tag = send(urange(0, 3), urange(1, 8), random_offset(128));
      if (urange(1, 100) <= 40)
        plan_ack_with_b[tag] = 1'b1;
    end
    wait_rx_empty();
    wait_quiet();

    // write errors
    b_batch = 0;
    stray_pct = 0;
    cpl_ready_pct = 100;
    error_and_restart(0, 4, 48'h1000, 2'd2, 1'b1);
    error_and_restart(2, 3, 48'h2000, 2'd3, 1'b0);
    error_and_restart(1, 4, 48'h0FC0, 2'd2, 1'b1);
    ack_delay_min = 1;
    ack_delay_max = 2;
    b_delay_min = 30;
    b_delay_max = 40;
    error_and_restart(1, 1, 48'h3000, 2'd3, 1'b0);
    wait_rx_empty();
    wait_quiet();
    check_counters(4);
    check_image();
  endtask

  task automatic test_boundary();
    configure_chain(0, 1'b0, 64, 48'h0000_2000_0000);
    configure_chain(1, 1'b1, 64, 48'h0000_3000_07C0);
    configure_chain(2, 1'b0, 64, 48'hFFFF_FFFF_E000);
    tick(20);

    void'(send(0, 2, 48'h0FC0));
    void'(send(0, 64, 48'h0040));
    void'(send(0, 64, 48'h0000));
    void'(send(0, 1, 48'h0FC0));
    void'(send(0, 64, 48'h1FC0));
    for (int k = 0; k < 30; k++)
      void'(send(urange(0, 1), urange(1, 64), random_offset(256)));

    void'(send(2, 64, 48'h1000));
    void'(send(2, 64, 48'h1040, K_GOOD, 0, 1'b0));
    void'(send(2, 1, 48'hFFFF_FFFF_F000, K_GOOD, 0, 1'b0));
    void'(send(2, 2, 48'h1FC0, K_GOOD, 0, 1'b0));
    void'(send(2, 1, 48'h1FC0));
    wait_rx_empty();
    wait_quiet();
    check_counters(3);
    check_image();
  endtask

  task automatic pulse_core_reset(int clocks);
    rst_n = 1'b0;
    tick(clocks);
    rst_n = 1'b1;
  endtask

  task automatic test_core_reset();
    int w_before;
    int waited;
    bit [31:0] data;
    bit error;
    bit [63:0] tag;
    longint release_cycle;

    image_valid = 1'b0;

    // a core reset in each cycle of a 64-beat W burst, responses held
    for (int k = 0; k <= 66; k++) begin
      source.next_seq[0] = ch_expected[0];
      reg_write(quota_reg(0), 32'd8);
      reg_write(chain_reg(0, CH_CTRL), 32'h5);
      b_hold = 1'b1;
      w_before = w_beats_total;
      void'(send(0, 64, 48'h0));
      waited = 0;
      while (w_beats_total == w_before && waited < 400) begin
        tick();
        waited++;
      end
      if (waited >= 400)
        fail("no W beat for the reset frame");
      tick(k);
      pulse_core_reset(4);
      tick(urange(0, 12));
      b_hold = 1'b0;
      wait_core_running();
      wait_rx_empty();
      tick(8);
    end

    // random phases with traffic flowing
    for (int k = 0; k < 8; k++) begin
      configure_chain(0, 1'b0, 16);
      configure_chain(1, 1'b0, 16);
      for (int n = 0; n < 20; n++)
        void'(send(urange(0, 1), urange(1, 16), random_offset(64)));
      tick(urange(20, 300));
      #(clk_period * urange(0, 90) * 0.01);
      rst_n = 1'b0;
      tick(urange(4, 10));
      #(clk_period * urange(0, 90) * 0.01);
      rst_n = 1'b1;
      wait_core_running();
      wait_rx_empty();
      tick(30);
    end

    // a core reset with the last beat in each front-end stage
    for (int k = 0; k < 8; k++) begin
      configure_chain(0, 1'b0, 8);
      configure_chain(1, 1'b1, 8);
      void'(send(k % 2, 1 + k % 3, random_offset(64)));
      wait_rx_empty();
      tick(k);
      pulse_core_reset(4);
      wait_core_running();
      tick(30);
      if (fwd_tvalid === 1'b1 || axi_awvalid === 1'b1 || cpl_tvalid === 1'b1)
        fail($sformatf("output busy after a core reset %0d cycles behind the last beat", k));
    end

    // a core reset in each clk cycle of an APB access
    for (int k = 0; k < 60; k++) begin
      fork
        apb_access(k % 2, (k % 2) ? REG_TICK_PERIOD : REG_ID, 32'(1000 + k), 4'hF, data, error);
        begin
          tick(k);
          pulse_core_reset(4);
        end
      join
      wait_core_running();
      reg_read(REG_TICK_PERIOD, data);
      if (data != 32'd0 && data != 32'(1000 + k))
        fail($sformatf("TICK_PERIOD reads %h after a core reset during its write", data));
      if (data != 32'd0)
        reg_write(REG_TICK_PERIOD, 32'd0);
      reg_expect(REG_ID, ID_VALUE, "ID after a core reset");
    end

    // a beat and an APB access in the first cycle after the reset
    configure_chain(0, 1'b0, 8);
    rst_n = 1'b0;
    tick(6);
    tag = send(0, 1, 48'h0);
    tick(2);
    rst_n = 1'b1;
    release_cycle = cycle + 1;
    apb_access(1'b0, REG_ID, 32'd0, 4'd0, data, error);
    if (!error && data !== ID_VALUE)
      fail("ID read wrong in the first cycle after a core reset");
    wait_core_running();
    wait_rx_empty();
    if (rx_last_beat > release_cycle + 5)
      fail($sformatf("beat waiting through a core reset taken %0d edges after rst_n rose", rx_last_beat - release_cycle + 1));

    // the next frames run normally, and acknowledgments from before the reset are stale
    configure_chain(0, 1'b0, 8);
    configure_chain(1, 1'b1, 8);
    for (int n = 0; n < 12; n++)
      void'(send(urange(0, 1), urange(1, 8), random_offset(64)));
    wait_rx_empty();
    wait_quiet();
    check_counters(2);
  endtask

  task automatic corrupt_and_restart(int kind, int length);
    void'(send(0, length, random_offset(64), kind));
    void'(send(0, 2, random_offset(64), K_GOOD, 0, 1'b0));
    wait_rx_empty();
    wait_quiet();
    reg_expect(chain_reg(0, CH_CTRL), model_ctrl(0), "CTRL after a corrupt frame");
    restart_chain(0);
    void'(send(0, 3, random_offset(64)));
    wait_rx_empty();
    wait_quiet();
  endtask

  task automatic test_errors();
    bit [63:0] tag;
    tb_frame f;
    int cycled;

    reg_write(REG_TICK_PERIOD, 32'd16);
    configure_chain(0, 1'b0, 16);
    configure_chain(1, 1'b1, 16);
    configure_chain(2, 1'b0, 16);
    tick(20);

    // corrupt frames
    corrupt_and_restart(K_DIGEST, 4);
    ack_poisoned = 1'b1;
    corrupt_and_restart(K_POISON, 6);
    ack_poisoned = 1'b0;
    corrupt_and_restart(K_EARLY, 8);
    corrupt_and_restart(K_EARLY, 1);
    corrupt_and_restart(K_LATE, 5);
    corrupt_and_restart(K_LATE, 1);

    // truncation by a start of frame, of another chain and of its own
    void'(send(0, 6, random_offset(64), K_TRUNC));
    void'(send(2, 2, random_offset(64)));
    wait_rx_empty();
    wait_quiet();
    restart_chain(0);
    void'(send(0, 5, random_offset(64), K_TRUNC));
    void'(send(0, 2, random_offset(64), K_GOOD, 0, 1'b0));
    wait_rx_empty();
    wait_quiet();
    restart_chain(0);

    // order errors and stray beats
    send_stray_beats(3);
    void'(send(0, 2, random_offset(64), K_VERSION, 0, 1'b0));
    void'(send(0, 2, random_offset(64), K_OPCODE, 0, 1'b0));
    void'(send(0, 3, random_offset(64), K_GOOD, 0, 1'b0, 0));
    void'(send(0, 3, random_offset(64), K_GOOD, 0, 1'b0, 65));
    void'(send(0, 2, random_offset(64), K_SEQ, 0, 1'b0));
    void'(send(0, 2, random_offset(64), K_ALIGN, 0, 1'b0));
    void'(send(CHAIN_COUNT, 2, random_offset(64), K_GOOD, 0, 1'b0));
    void'(send(200, 1, random_offset(64), K_GOOD, 0, 1'b0));
    void'(send(5, 2, random_offset(64), K_GOOD, 0, 1'b0));
    void'(send(0, 2, random_offset(64)));
    void'(send(1, 2, random_offset(64)));
    wait_rx_empty();
    wait_quiet();

    // timeout, then a stale acknowledgment for the retired record
    tag = send(2, 2, random_offset(64));
    plan_drop_ack[tag] = 1'b1;
    wait_frame_done(tag);
    f = by_tag[tag];
    succ_tag.push_back(f.our_tag);
    succ_due.push_back(cycle);
    succ_frame.push_back(null);
    succ_wait_b.push_back(1'b0);
    tick(20);
    reg_expect(chain_reg(2, CH_CTRL), model_ctrl(2), "CTRL after a timeout");
    restart_chain(2);

    // tail chain
    for (int k = 0; k < 4; k++)
      void'(send(1, urange(1, 4), random_offset(64)));
    void'(send(2, 2, random_offset(64)));
    wait_rx_empty();
    wait_quiet();
    check_counters(6);

    // generation 255: one record cycles while 255 wait for their acknowledgments
    reg_write(REG_TICK_PERIOD, 32'd0);
    for (int c = 0; c < 3; c++)
      reg_write(quota_reg(c), 32'd0);
    configure_chain(3, 1'b0, 255);
    configure_chain(4, 1'b1, 1);
    ack_hold_chain = 3;
    for (int k = 0; k < 255; k++)
      void'(send(3, 1, random_offset(64)));
    wait_rx_empty();
    tick(100);
    reg_expect(quota_reg(3), 32'h00FF_00FF, "QUOTA of chain 3 holding 255 records");
    tag = send(4, 1, random_offset(64));
    wait_frame_done(tag);
    cycled = by_tag[tag].index;
    for (int k = 0; k < int'(8'(8'd255 - frees_seen[cycled])); k++)
      void'(send(4, 1, random_offset(64)));
    wait_rx_empty(100000);
    tick(100);
    reg_expect(REG_STATUS, status_value(1), "STATUS with one free record");
    reg_write(chain_reg(4, CH_CTRL), 32'h5);
    tag = send(4, 1, random_offset(64));
    wait_frame_done(tag);
    f = by_tag[tag];
    if (f.generation != 255)
      fail($sformatf("generation test reached generation %0d, not 255 (record %0d, forwarded %0d, tail %0d)", f.generation, f.index, f.forwarded_header, f.tail));
    succ_tag.push_back(f.our_tag);
    succ_due.push_back(cycle);
    succ_frame.push_back(null);
    succ_wait_b.push_back(1'b0);
    tag = send(4, 1, random_offset(64));
    wait_frame_done(tag);
    ack_hold_chain = -1;
    wait_quiet();
    check_counters(6);
  endtask

  task automatic apb_expect_error(bit write, bit [11:0] addr);
    bit [31:0] data;
    bit error;
    apb_access(write, addr, $urandom, 4'hF, data, error);
    if (!error)
      fail($sformatf("APB %s of %h did not end with PSLVERR", write ? "write" : "read", addr));
  endtask

  task automatic apb_reset_pulse(int start);
    repeat (start) @(posedge apb_clk);
    #(apb_drive);
    apb_rst_n = 1'b0;
    repeat (4) @(posedge apb_clk);
    #(apb_drive);
    apb_rst_n = 1'b1;
  endtask

  task automatic test_apb();
    bit [31:0] data;
    bit [31:0] value;
    bit error;
    bit [11:0] unmapped[$];

    // reset values and read-back with no traffic
    reg_expect(REG_TICK_PERIOD, 32'd0, "TICK_PERIOD");
    reg_expect(REG_STALE_ACKS, 32'd0, "STALE_ACKS");
    reg_expect(REG_STRAY, 32'd0, "STRAY_RESPONSES");
    reg_expect(REG_BAD_CHAIN, 32'd0, "BAD_CHAIN");
    reg_expect(REG_COMPLETIONS, 32'd0, "COMPLETIONS");
    for (int c = 0; c < CHAIN_COUNT; c++) begin
      for (int r = 0; r < 8; r++)
        reg_expect(chain_reg(c, 12'(4 * r)), 32'd0, $sformatf("chain %0d register %0d", c, r));
      reg_expect(quota_reg(c), 32'd0, $sformatf("QUOTA of chain %0d", c));
    end
    for (int c = 0; c < CHAIN_COUNT; c++) begin
      reg_write(chain_reg(c, CH_CTRL), {29'd0, 1'b1, 2'($urandom)});
      reg_write(chain_reg(c, CH_EXPECTED), $urandom);
      reg_write(chain_reg(c, CH_SUCCESSOR), $urandom);
      reg_write(chain_reg(c, CH_BASE_LO), $urandom);
      reg_write(chain_reg(c, CH_BASE_HI), $urandom);
      reg_write(quota_reg(c), (c == 3) ? 32'd256 : 32'($urandom % 17));
      reg_expect(chain_reg(c, CH_CTRL), model_ctrl(c), "CTRL read-back");
      reg_expect(chain_reg(c, CH_EXPECTED), ch_expected[c], "EXPECTED read-back");
      reg_expect(chain_reg(c, CH_SUCCESSOR), {16'd0, ch_successor[c]}, "SUCCESSOR read-back");
      reg_expect(chain_reg(c, CH_BASE_LO), ch_base[c][31:0], "BASE_LO read-back");
      reg_expect(chain_reg(c, CH_BASE_HI), {16'd0, ch_base[c][47:32]}, "BASE_HI read-back");
      reg_expect(quota_reg(c), 32'(ch_quota[c]), "QUOTA read-back");
    end
    reg_write(REG_TICK_PERIOD, 32'h0001_2345);
    reg_expect(REG_TICK_PERIOD, 32'h0001_2345, "TICK_PERIOD read-back");
    reg_write(REG_TICK_PERIOD, 32'd0);

    // strobes, read-only fields and the ignored address bits
    value = ch_expected[0];
    reg_write(chain_reg(0, CH_EXPECTED), 32'hA1B2_C3D4, 4'b0101);
    reg_expect(chain_reg(0, CH_EXPECTED), {value[31:24], 8'hB2, value[15:8], 8'hD4}, "EXPECTED after a strobed write");
    reg_write(REG_ID, 32'h0);
    reg_write(REG_CHAINS, 32'h0);
    reg_write(REG_STATUS, 32'h0);
    reg_write(REG_COMPLETIONS, 32'h55);
    reg_write(chain_reg(0, CH_ACCEPTED), 32'h55);
    reg_expect(REG_ID, ID_VALUE, "ID after a write");
    reg_expect(REG_CHAINS, CHAIN_COUNT, "CHAINS after a write");
    reg_expect(REG_STATUS, status_value(), "STATUS after a write");
    reg_expect(REG_COMPLETIONS, 32'h0, "COMPLETIONS after a write");
    reg_expect(chain_reg(0, CH_ACCEPTED), 32'h0, "ACCEPTED after a write");
    reg_expect(12'h003, ID_VALUE, "ID at byte address 3");
    test_register_bits();

    // unmapped addresses
    unmapped = '{12'h024, 12'h0FC, 12'h300, 12'h4FC, 12'h500, 12'h5FC, 12'h640, 12'h67C, 12'h700, 12'hFFC};
    foreach (unmapped[i]) begin
      apb_expect_error(1'b0, unmapped[i]);
      apb_expect_error(1'b1, unmapped[i]);
    end

    // both resets together, then an access in the first cycle after
    full_reset(40.0);
    apb_access(1'b0, REG_STATUS, 32'd0, 4'd0, data, error);
    if (error || data !== 32'h0001_0000)
      fail($sformatf("STATUS after a full reset reads %h (error %0d)", data, error));
    write_epoch();

    // APB reset alone in mid-traffic
    configure_chain(0, 1'b0, 16);
    configure_chain(1, 1'b1, 16);
    for (int n = 0; n < 30; n++)
      void'(send(urange(0, 1), urange(1, 16), random_offset(64)));
    tick(urange(50, 300));
    apb_reset_pulse(0);
    apb_access(1'b0, REG_ID, 32'd0, 4'd0, data, error);
    if (error || data !== ID_VALUE)
      fail("ID read wrong in the first cycle after an APB reset");
    wait_rx_empty();
    wait_quiet();
    check_counters(2);

    // APB reset in each cycle of a transfer
    for (int k = 0; k < 8; k++) begin
      value = 32'h100 + 32'(k);
      fork
        apb_access(k < 4, (k < 4) ? REG_TICK_PERIOD : REG_ID, value, 4'hF, data, error);
        apb_reset_pulse(k % 4 + (k >= 4 ? 1 : 0));
      join
      apb_access(1'b0, REG_TICK_PERIOD, 32'd0, 4'd0, data, error);
      if (error)
        fail("APB read ended with PSLVERR in the first cycle after an APB reset");
      else if (data !== tick_period && data !== value)
        fail($sformatf("TICK_PERIOD reads %h after an APB reset during its write", data));
      tick_period = data;
      reg_write(REG_TICK_PERIOD, 32'd0);
    end

    // APB reset under an open access
    for (int start = 0; start < 4; start++)
      apb_reset_under_access(start, 12);

    // In scan_mode the reset synchronisers are bypassed, and with both
    // resets high and scan_en low the block runs as in functional use.
    scan_mode = 1'b1;
    tick(8);
    reg_expect(REG_ID, ID_VALUE, "ID in scan_mode");
    reg_write(REG_TICK_PERIOD, 32'h0000_0321);
    reg_expect(REG_TICK_PERIOD, 32'h0000_0321, "TICK_PERIOD in scan_mode");
    reg_write(REG_TICK_PERIOD, 32'd0);
    scan_mode = 1'b0;
    tick(8);

    // core registers during a core reset
    rst_n = 1'b0;
    tick(20);
    apb_expect_error(1'b0, REG_ID);
    apb_expect_error(1'b1, REG_TICK_PERIOD);
    apb_expect_error(1'b0, chain_reg(0, CH_CTRL));
    rst_n = 1'b1;
    wait_core_running();
    reg_expect(REG_TICK_PERIOD, 32'd0, "TICK_PERIOD after a write during a core reset");

    // both resets from random states
    for (int k = 0; k < 3; k++) begin
      configure_chain(0, 1'b0, 8);
      configure_chain(1, 1'b0, 8);
      fwd_ready_pct = 60;
      awready_pct = 70;
      wready_pct = 70;
      cpl_ready_pct = 60;
      b_delay_max = 30;
      for (int n = 0; n < 20; n++)
        void'(send(urange(0, 1), urange(1, 16), random_offset(64), (n % 5 == 4) ? K_DIGEST : K_GOOD));
      tick(urange(30, 400));
      #(clk_period * urange(0, 90) * 0.01);
      full_reset(40.0);
      set_quiet_knobs();
      apb_access(1'b0, REG_STATUS, 32'd0, 4'd0, data, error);
      if (error || data !== 32'h0001_0000)
        fail($sformatf("STATUS after a full reset reads %h (error %0d)", data, error));
      memory.delete();
      memory_expect.delete();
      memory_unsure.delete();
      image_valid = 1'b1;
      check_counters(2);
      write_epoch();
      configure_chain(0, 1'b0, 8);
      for (int n = 0; n < 6; n++)
        void'(send(0, urange(1, 8), random_offset(64)));
      wait_rx_empty();
      wait_quiet();
      check_counters(1);
      check_image();
    end
  endtask

  task automatic test_idle();
    bit [31:0] data;
    configure_chain(0, 1'b0, 16);
    configure_chain(1, 1'b1, 16);
    $display("FIGURE traffic_start_ns %0d", longint'($realtime));
    for (int k = 0; k < 60; k++)
      reg_read(chain_reg(k % 2, CH_ACCEPTED + 12'(4 * (k % 3))), data);
    $display("FIGURE traffic_end_ns %0d", longint'($realtime));
    check_counters(2);
  endtask

  task automatic test_load25();
    for (int c = 0; c < 4; c++)
      configure_chain(c, 1'b0, 16);
    tick(20);
    $display("FIGURE traffic_start_ns %0d", longint'($realtime));
    for (int k = 0; k < 30; k++) begin
      void'(send(k % 4, 64, 48'(((k / 4) % 8) * 4096)));
      tick(260);
    end
    $display("FIGURE traffic_end_ns %0d", longint'($realtime));
    wait_quiet();
    check_counters(4);
    check_image();
  endtask

  task automatic test_ordering();
    int chain;
    configure_chain(0, 1'b0, 8);
    configure_chain(1, 1'b0, 6);
    configure_chain(2, 1'b0, 4);
    b_delay_min = 1;
    b_delay_max = 60;
    awready_pct = 80;
    wready_pct = 85;
    tick(20);

    // repeated writes of one chain to the same lines
    for (int r = 0; r < 72; r++) begin
      chain = r % 3;
      if ((r / 3) % 3 == 0)
        void'(send(chain, 2, 48'h0FC0));
      else
        void'(send(chain, urange(1, 4), 48'h0000));
    end
    wait_rx_empty();
    wait_quiet();
    check_image();

    // records held at the share while acknowledgments wait
    ack_hold = 1'b1;
    for (int n = 0; n < 12; n++)
      void'(send(0, 1, random_offset(16)));
    for (int n = 0; n < 4; n++)
      void'(send(1, 1, random_offset(16)));
    tick(400);
    reg_expect(quota_reg(0), 32'h0008_0008, "QUOTA of chain 0 at its share");
    reg_expect(REG_STATUS, status_value(248), "STATUS with chain 0 at its share");
    ack_hold = 1'b0;
    wait_rx_empty();
    wait_quiet();
    check_counters(3);
    check_image();
  endtask


  task automatic set_chain_role(int chain, bit tail);
    if (!ch_active[chain] || !ch_enable[chain] || ch_tail[chain] != tail)
      reg_write(chain_reg(chain, CH_CTRL), {29'd0, 1'b1, tail, 1'b1});
  endtask

  task automatic check_record_outcomes(bit [4:0] wanted, string phase);
    int missing;
    missing = 0;
    foreach (record_outcomes[i])
      if ((record_outcomes[i] & wanted) != wanted) begin
        if (missing == 0)
          fail($sformatf("%s: record %0d saw outcomes %b, wanted %b", phase, i, record_outcomes[i], wanted));
        missing++;
      end
    if (missing > 0)
      $display("%s: %0d records short of an outcome", phase, missing);
  endtask

  // Roles: 0 acknowledged, 1 tail, 2 corrupt, 3 write error, 4 timeout,
  // 5 acknowledged with its write response held past four ticks, 6 acknowledged.
  // Seven records a round move the round robin by seven, so 256 rounds give
  // every record every role.
  task automatic record_round(int round);
    bit [63:0] tag;
    int chain;
    int corrupt_kinds[4];

    corrupt_kinds = '{K_DIGEST, K_POISON, K_EARLY, K_LATE};
    for (int c = 0; c < CHAIN_COUNT; c++)
      set_chain_role(c, c == (1 + round) % CHAIN_COUNT);

    for (int role = 0; role < 7; role++) begin
      chain = (role + round) % CHAIN_COUNT;
      case (role)
        2: tag = send(chain, urange(1, 3), random_offset(64), corrupt_kinds[round % 4]);
        3: begin
          tag = send(chain, urange(1, 2), random_offset(64));
          plan_response[tag] = (round % 2 == 0) ? 2'd2 : 2'd3;
        end
        4: begin
          tag = send(chain, urange(1, 2), random_offset(64));
          plan_drop_ack[tag] = 1'b1;
        end
        5: begin
          tag = send(chain, 1, random_offset(64));
          plan_slow_response[tag] = 1'b1;
          plan_ack_with_b[tag] = 1'b1;
        end
        default: tag = send(chain, urange(1, 3), random_offset(64));
      endcase
    end

    // discards on the spare chain and out of range
    void'(send((7 + round) % CHAIN_COUNT, 1, random_offset(64), (round % 2 == 0) ? K_SEQ : K_ALIGN, 0, 1'b0));
    if (round % 16 == 0)
      void'(send(CHAIN_COUNT + round % 8, 1, random_offset(64), K_GOOD, 0, 1'b0));
    wait_rx_empty();
    wait_quiet();
  endtask

  task automatic held_completions(int frames);
    cpl_ready_pct = 0;
    for (int n = 0; n < frames; n++)
      void'(send(n % 2, 1, random_offset(64)));
    wait_rx_empty();
    tick(40);
    tick(8 * int'(tick_period));

    // A few tail frames wait for their share and take the first records
    // freed in the drain, so they retire while the drain is still running.
    for (int n = 0; n < 3; n++)
      void'(send(1, 1, random_offset(64)));
    cpl_ready_pct = 100;
    wait_quiet();
  endtask

  task automatic test_records();
    bit [63:0] tag;
    tb_frame f;
    int period;
    int chain;
    int waited;
    int phase;
    int shortest;
    int longest;
    int missing;

    // OUTCOME SWEEP
    period = 8;
    reg_write(REG_TICK_PERIOD, 32'(period));
    for (int c = 0; c < CHAIN_COUNT; c++)
      configure_chain(c, 1'b0, RECORDS / CHAIN_COUNT);
    slow_response_delay = 6 * period;
    foreach (record_outcomes[i])
      record_outcomes[i] = 5'd0;
    for (int round = 0; round < RECORDS; round++) begin
      record_round(round);
      if (round % 64 == 63)
        check_counters();
    end
    check_record_outcomes(5'b11111, "outcome sweep");

    // READY RECORDS BEHIND A STALLED COMPLETION PORT
    // The first few records of a pass are picked before the port stalls,
    // so a second pass starts 101 records on. Ticks are off, because relay
    // pacing keeps acknowledgments at the port while ready records wait, and
    // the records would time out behind the stall.
    reg_write(REG_TICK_PERIOD, 32'd0);
    for (int c = 0; c < CHAIN_COUNT; c++)
      reg_write(quota_reg(c), (c < 2) ? 32'(RECORDS / 2) : 32'd0);
    set_chain_role(0, 1'b0);
    set_chain_role(1, 1'b1);
    foreach (record_outcomes[i])
      record_outcomes[i] = 5'd0;
    held_completions(RECORDS);
    for (int n = 0; n < 101; n++)
      void'(send(n % 2, 1, random_offset(64)));
    wait_rx_empty();
    wait_quiet();
    held_completions(RECORDS);
    missing = 0;
    foreach (record_outcomes[i])
      if (record_outcomes[i][1:0] == 2'b00)
        missing++;
    if (missing > 0)
      fail($sformatf("stalled completions: %0d records never retired", missing));
    check_counters();

    // FINISHED RECORDS BEHIND A STALL WITH TICKS ON
    // Records that have their acknowledgment, or need none, must not age
    // while both output ports hold them back for six ticks. The first few
    // records of a stall are picked before it and cannot age, so the stall
    // takes 7 frames, which is prime to the 256 records handed out in turn:
    // each pass starts at another place in the records, and over three turns
    // through them every record comes at least once among the last three of
    // a stall.
    period = 32;
    reg_write(REG_TICK_PERIOD, 32'(period));
    for (int c = 0; c < 2; c++)
      reg_write(quota_reg(c), 32'd8);
    foreach (record_outcomes[i])
      record_outcomes[i] = 5'd0;
    for (int pass = 0; pass < (3 * RECORDS + 6) / 7; pass++) begin
      cpl_ready_pct = 0;
      ack_out_ready_pct = 0;
      for (int n = 0; n < 7; n++)
        void'(send(n % 2, 1, random_offset(64)));
      wait_rx_empty();
      tick(40 + 6 * period);
      cpl_ready_pct = 100;
      ack_out_ready_pct = 100;
      wait_quiet();
    end
    missing = 0;
    foreach (record_outcomes[i])
      if (record_outcomes[i][1:0] == 2'b00)
        missing++;
    if (missing > 0)
      fail($sformatf("finished records behind a stall: %0d records never completed in it", missing));
    else
      $display("finished records behind a stall: all %0d records completed in it", RECORDS);
    foreach (record_outcomes[i])
      if (record_outcomes[i][4:2] != 3'b000)
        fail($sformatf("finished records behind a stall: record %0d completed with outcomes %b", i, record_outcomes[i]));
    check_counters();

    // TIMEOUT ON THE FOURTH TICK
    // One record at a time, with the write response moved across the tick
    // phase. The completion must keep one phase against the ticks and come
    // 3 to 4 periods after the response, plus the relay.
    period = 24;
    reg_write(REG_TICK_PERIOD, 32'(period));
    for (int c = 0; c < CHAIN_COUNT; c++)
      reg_write(quota_reg(c), 32'd8);
    phase = -1;
    shortest = 1 << 30;
    longest = 0;
    for (int n = 0; n < 2 * period; n++) begin
      chain = n % CHAIN_COUNT;
      set_chain_role(chain, 1'b0);
      b_delay_min = 1 + n % period;
      b_delay_max = 1 + n % period;
      tag = send(chain, 1, random_offset(64));
      plan_drop_ack[tag] = 1'b1;
      wait_frame_done(tag);
      f = by_tag[tag];
      if (f.status != 3) begin
        fail($sformatf("timeout probe %0d completed with status %0d", n, f.status));
        continue;
      end
      waited = int'(f.complete_cycle - f.last_response_cycle);
      if (waited < shortest)
        shortest = waited;
      if (waited > longest)
        longest = waited;
      if (waited <= 3 * period || waited > 4 * period + 8)
        fail($sformatf("timeout %0d cycles after the last write response, tick period %0d", waited, period));
      if (phase < 0)
        phase = int'(f.complete_cycle % period);
      else if (int'(f.complete_cycle % period) != phase)
        fail($sformatf("timeout completion at tick phase %0d, earlier ones at %0d", f.complete_cycle % period, phase));
    end
    $display("timeouts: %0d to %0d cycles after the last write response, tick period %0d", shortest, longest, period);
    if (longest - shortest < period - 4)
      fail($sformatf("timeout delays span %0d cycles, less than the tick period %0d", longest - shortest, period));
    set_quiet_knobs();
    reg_write(REG_TICK_PERIOD, 32'd0);
    for (int c = 0; c < CHAIN_COUNT; c++)
      set_chain_role(c, 1'b0);
    wait_quiet();
    check_counters();

    // STRAY RESPONSES
    stray_pct = 1000;
    tick(40);
    stray_pct = 0;
    tick(20);
    if (stray_count == 0)
      fail("no stray write response was driven");
    check_counters();
  endtask

  task automatic test_register_bits();
    bit [31:0] patterns[4];
    bit [31:0] quota_patterns[5];
    bit [11:0] addr;

    patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hAAAA_AAAA, 32'h5555_5555};
    quota_patterns = '{32'h0000_00FF, 32'h0000_0100, 32'h0000_00AA, 32'h0000_0055, 32'h0000_0000};

    // WHOLE WORDS
    foreach (patterns[p]) begin
      reg_write(REG_TICK_PERIOD, patterns[p]);
      reg_expect(REG_TICK_PERIOD, tick_period, "TICK_PERIOD pattern");
      reg_write(REG_EPOCH, patterns[p]);
      reg_expect(REG_EPOCH, {24'd0, epoch}, "EPOCH pattern");
      reg_expect(REG_STATUS, status_value(), "STATUS after an EPOCH pattern");
      for (int c = 0; c < CHAIN_COUNT; c++) begin
        for (int r = 0; r < 5; r++) begin
          addr = chain_reg(c, 12'(4 * r));
          reg_write(addr, patterns[p] ^ ((r == 0) ? 32'd0 : 32'(c)));
        end
        reg_expect(chain_reg(c, CH_CTRL), model_ctrl(c), $sformatf("CTRL pattern of chain %0d", c));
        reg_expect(chain_reg(c, CH_EXPECTED), ch_expected[c], $sformatf("EXPECTED pattern of chain %0d", c));
        reg_expect(chain_reg(c, CH_SUCCESSOR), {16'd0, ch_successor[c]}, $sformatf("SUCCESSOR pattern of chain %0d", c));
        reg_expect(chain_reg(c, CH_BASE_LO), ch_base[c][31:0], $sformatf("BASE_LO pattern of chain %0d", c));
        reg_expect(chain_reg(c, CH_BASE_HI), {16'd0, ch_base[c][47:32]}, $sformatf("BASE_HI pattern of chain %0d", c));
      end
    end
    for (int c = 0; c < CHAIN_COUNT; c++)
      foreach (quota_patterns[p]) begin
        reg_write(quota_reg(c), quota_patterns[p]);
        reg_expect(quota_reg(c), 32'(ch_quota[c]), $sformatf("QUOTA pattern of chain %0d", c));
      end

    // ONE BYTE LANE AT A TIME
    for (int lane = 0; lane < 4; lane++) begin
      reg_write(REG_TICK_PERIOD, 32'h0);
      reg_write(REG_TICK_PERIOD, 32'hFFFF_FFFF, 4'(1 << lane));
      reg_expect(REG_TICK_PERIOD, tick_period, "TICK_PERIOD after a one-lane write");
      for (int r = 1; r < 5; r++) begin
        addr = chain_reg(lane, 12'(4 * r));
        reg_write(addr, 32'hFFFF_FFFF);
        reg_write(addr, 32'h0, 4'(1 << lane));
      end
      reg_expect(chain_reg(lane, CH_EXPECTED), ch_expected[lane], "EXPECTED after a one-lane write");
      reg_expect(chain_reg(lane, CH_SUCCESSOR), {16'd0, ch_successor[lane]}, "SUCCESSOR after a one-lane write");
      reg_expect(chain_reg(lane, CH_BASE_LO), ch_base[lane][31:0], "BASE_LO after a one-lane write");
      reg_expect(chain_reg(lane, CH_BASE_HI), {16'd0, ch_base[lane][47:32]}, "BASE_HI after a one-lane write");
      reg_write(quota_reg(lane), 32'h0000_0000);
      reg_write(quota_reg(lane), 32'h0000_01FF, 4'(1 << lane));
      reg_expect(quota_reg(lane), 32'(ch_quota[lane]), "QUOTA after a one-lane write");
    end
    reg_write(REG_TICK_PERIOD, 32'h0);
    for (int c = 0; c < CHAIN_COUNT; c++) begin
      reg_write(chain_reg(c, CH_CTRL), 32'h0);
      reg_write(quota_reg(c), 32'h0);
    end
  endtask

  // The master keeps an access open through an APB reset, as one on
  // another reset would. The slave must not complete it from the fifth
  // apb_clk edge of the reset, once the synchroniser has acted, until the
  // synchroniser has released it again.
  task automatic apb_reset_under_access(int start, int length);
    bit [31:0] data;
    bit error;

    @(posedge apb_clk);
    #(apb_drive);
    apb_rst_n = 1'b0;
    repeat (start) @(posedge apb_clk);
    #(apb_drive);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = REG_ID;
    apb_pstrb = 4'd0;
    @(posedge apb_clk);
    #(apb_drive);
    apb_penable = 1'b1;
    for (int edge_count = start + 2; edge_count <= length; edge_count++) begin
      @(posedge apb_clk);
      if (edge_count > 4 && apb_pready === 1'b1)
        fail($sformatf("APB access completed %0d apb_clk edges into an APB reset", edge_count));
    end
    #(apb_drive);
    apb_rst_n = 1'b1;
    for (int edge_count = 1; edge_count <= 2; edge_count++) begin
      @(posedge apb_clk);
      if (apb_pready === 1'b1)
        fail($sformatf("APB access completed %0d apb_clk edges after an APB reset", edge_count));
    end
    #(apb_drive);
    apb_psel = 1'b0;
    apb_penable = 1'b0;

    apb_access(1'b0, REG_ID, 32'd0, 4'd0, data, error);
    if (error || data !== ID_VALUE)
      fail($sformatf("ID reads %h (error %0d) after an APB reset under an open access", data, error));
    reg_expect(REG_TICK_PERIOD, tick_period, "TICK_PERIOD after an APB reset under an open access");
  endtask


  // EPOCH AFTER A FULL RESET
  // Frame P takes the first record after a full reset and still waits for
  // its acknowledgment at the next full reset. Frame Q then takes the same
  // record with the same generation, so only the epoch tells P's late
  // acknowledgment from Q's.
  task automatic test_epoch();
    bit [63:0] p_tag;
    bit [63:0] q_tag;
    bit [63:0] r_tag;
    bit [63:0] old_tag;
    tb_frame p;
    tb_frame q;
    tb_frame r;
    bit [31:0] data;
    bit error;
    bit [2:0] refused[4];
    int waited;

    set_quiet_knobs();
    full_reset(40.0);
    reg_expect(REG_STATUS, 32'h0001_0000, "STATUS after a full reset");
    write_epoch();
    configure_chain(0, 1'b0, 8);
    p_tag = send(0, 1, random_offset(64));
    plan_hold_ack[p_tag] = 1'b1;
    wait_written(2000);
    p = by_tag[p_tag];
    old_tag = p.our_tag;
    if (!p.forwarded_header || p.bursts_done != p.bursts)
      fail("epoch case: frame P not forwarded and written");

    // both resets at their minimum length
    full_reset(40.0);
    apb_access(1'b0, REG_STATUS, 32'd0, 4'd0, data, error);
    if (error || data !== 32'h0001_0000)
      fail($sformatf("STATUS after a full reset reads %h (error %0d), expected 00010000", data, error));
    reg_expect(REG_EPOCH, 32'd0, "EPOCH after a full reset");

    // enable and active are refused until EPOCH is written
    source.next_seq[0] = $urandom;
    reg_write(chain_reg(0, CH_SUCCESSOR), 32'($urandom % 65536));
    reg_write(chain_reg(0, CH_BASE_LO), 32'h0001_0000);
    reg_write(chain_reg(0, CH_BASE_HI), 32'h0000_0001);
    reg_write(chain_reg(0, CH_EXPECTED), source.next_seq[0]);
    reg_write(quota_reg(0), 32'd8);
    refused = '{3'b001, 3'b100, 3'b101, 3'b111};
    foreach (refused[i]) begin
      apb_access(1'b1, chain_reg(0, CH_CTRL), {29'd0, refused[i]}, 4'hF, data, error);
      if (!error)
        fail($sformatf("CTRL write %b before the EPOCH write did not end with PSLVERR", refused[i]));
    end
    reg_expect(chain_reg(0, CH_CTRL), 32'd0, "CTRL after refused writes");
    apb_access(1'b1, chain_reg(0, CH_CTRL), 32'h7, 4'b1110, data, error);
    if (error)
      fail("CTRL write without byte 0 before the EPOCH write ended with PSLVERR");
    apb_access(1'b1, REG_EPOCH, 32'hFF, 4'b1110, data, error);
    if (error)
      fail("EPOCH write without byte 0 ended with PSLVERR");
    reg_expect(chain_reg(0, CH_CTRL), 32'd0, "CTRL after a write without byte 0");
    reg_expect(REG_EPOCH, 32'd0, "EPOCH after a write without byte 0");
    reg_write(chain_reg(0, CH_CTRL), 32'h2);
    reg_expect(chain_reg(0, CH_CTRL), model_ctrl(0), "CTRL with tail alone before the EPOCH write");
    reg_write(chain_reg(0, CH_CTRL), 32'h0);
    reg_expect(REG_STATUS, 32'h0001_0000, "STATUS before the EPOCH write");

    write_epoch();
    reg_expect(REG_EPOCH, {24'd0, epoch}, "EPOCH after its write");
    reg_expect(REG_STATUS, status_value(), "STATUS after the EPOCH write");
    if (old_tag[39:32] == epoch)
      fail("epoch case: the new epoch equals the old one");
    reg_write(chain_reg(0, CH_CTRL), 32'h5);
    q_tag = send(0, 1, random_offset(64));
    plan_hold_ack[q_tag] = 1'b1;
    wait_written(2000);
    q = by_tag[q_tag];
    if (q.index != p.index || q.generation != p.generation)
      fail($sformatf("epoch case: Q has record %0d generation %0d, P had record %0d generation %0d",
                     q.index, q.generation, p.index, p.generation));

    // P's late acknowledgment
    succ_tag.push_back(old_tag);
    succ_due.push_back(cycle);
    succ_frame.push_back(null);
    succ_wait_b.push_back(1'b0);
    waited = 0;
    while ((succ_tag.size() > 0 || ack_in_tvalid) && waited < 200) begin
      tick();
      waited++;
    end
    tick(40);
    if (q.acked_out || q.completed)
      fail($sformatf("P's acknowledgment from the old epoch %0d retired Q (acknowledged upstream %0d, completed %0d)",
                     old_tag[39:32], q.acked_out, q.completed));
    reg_expect(REG_STALE_ACKS, 32'd1, "STALE_ACKS after P's late acknowledgment");
    reg_expect(REG_STATUS, status_value(RECORDS - 1), "STATUS with Q waiting");

    q.hold_ack = 1'b0;
    wait_frame_done(q_tag, 2000);
    if (q.status != 0 || !q.acked_out)
      fail($sformatf("Q completed with status %0d, acknowledged upstream %0d", q.status, q.acked_out));

    // a core reset clears the written mark and advances the epoch
    pulse_core_reset(4);
    wait_core_running(2000, 1'b0);
    reg_expect(REG_STATUS, status_value(), "STATUS after a core reset");
    reg_expect(REG_EPOCH, {24'd0, epoch}, "EPOCH after a core reset");
    reg_write(quota_reg(0), 32'd8);
    apb_access(1'b1, chain_reg(0, CH_CTRL), 32'h5, 4'hF, data, error);
    if (!error)
      fail("CTRL write setting enable after a core reset, before the EPOCH write, did not end with PSLVERR");
    reg_expect(chain_reg(0, CH_CTRL), 32'd0, "CTRL after a refused write");
    write_epoch();
    reg_expect(REG_STATUS, status_value(), "STATUS after the EPOCH write");
    configure_chain(0, 1'b0, 8);
    configure_chain(1, 1'b1, 8);
    for (int n = 0; n < 6; n++)
      void'(send(urange(0, 1), urange(1, 4), random_offset(64)));
    wait_rx_empty();
    wait_quiet();
    check_counters(2);

    // EPOCH refused while a record is allocated
    r_tag = send(0, 1, random_offset(64));
    plan_hold_ack[r_tag] = 1'b1;
    wait_written(2000);
    r = by_tag[r_tag];
    apb_access(1'b1, REG_EPOCH, {24'd0, epoch + 8'd1}, 4'hF, data, error);
    if (!error)
      fail("EPOCH write with a record allocated did not end with PSLVERR");
    reg_expect(REG_EPOCH, {24'd0, epoch}, "EPOCH after a refused write");
    reg_expect(REG_STATUS, status_value(RECORDS - 1), "STATUS after a refused EPOCH write");
    r.hold_ack = 1'b0;
    wait_frame_done(r_tag, 2000);
    if (r.status != 0 || !r.acked_out)
      fail($sformatf("record held over a refused EPOCH write completed with status %0d, acknowledged upstream %0d",
                     r.status, r.acked_out));
    for (int n = 0; n < 4; n++)
      void'(send(0, urange(1, 4), random_offset(64)));
    wait_rx_empty();
    wait_quiet();
    check_counters(2);
  endtask

  // RELAY BOUND
  task automatic wait_relay_setup(tb_frame frames[4], bit [3:0] ack_first, int limit);
    int waited;
    bit ready;
    waited = 0;
    forever begin
      ready = 1'b1;
      for (int k = 0; k < 4; k++) begin
        if (!frame_forwarded(frames[k]))
          ready = 1'b0;
        else if (ack_first[k] && !(frames[k].ack_taken && frames[k].bursts_done == 0 && w_pending.size() == 0))
          ready = 1'b0;
        else if (!ack_first[k] && frames[k].bursts_done != frames[k].bursts)
          ready = 1'b0;
      end
      if (ready)
        break;
      tick();
      waited++;
      if (waited > limit) begin
        fail("relay case: records did not reach their start state");
        return;
      end
    end
  endtask

  // Records a and c have their acknowledgments and wait for responses,
  // records b and d the reverse. The first pair is offered in one cycle and
  // the second pair the given number of cycles later.
  task automatic relay_two_pairs(int spacing, bit swap);
    bit [63:0] tags[4];
    tb_frame frames[4];
    bit [3:0] ack_first;
    string text;

    ack_first = swap ? 4'b1010 : 4'b0101;
    for (int k = 0; k < 4; k++) begin
      tags[k] = send(k, 1, random_offset(64));
      if (ack_first[k])
        plan_hold_response[tags[k]] = 1'b1;
      else
        plan_hold_ack[tags[k]] = 1'b1;
    end
    wait_rx_empty();
    for (int k = 0; k < 4; k++)
      frames[k] = by_tag.exists(tags[k]) ? by_tag[tags[k]] : null;
    wait_relay_setup(frames, ack_first, 2000);
    tick(12);

    // first pair in one cycle, second pair later
    frames[0].hold_response = 1'b0;
    frames[0].hold_ack = 1'b0;
    frames[1].hold_response = 1'b0;
    frames[1].hold_ack = 1'b0;
    tick(spacing);
    frames[2].hold_response = 1'b0;
    frames[2].hold_ack = 1'b0;
    frames[3].hold_response = 1'b0;
    frames[3].hold_ack = 1'b0;
    for (int k = 0; k < 4; k++)
      wait_frame_done(tags[k], 2000);

    for (int k = 0; k < 4; k++) begin
      if (frames[k].relay_cycles < 0 || !frames[k].relay_bound || frames[k].relay_cycles > 6) begin
        $sformat(text, "relay pair case (spacing %0d): record %0d relayed in %0d cycles (bound %0d)",
                 spacing, frames[k].index, frames[k].relay_cycles, frames[k].relay_bound);
        fail(text);
      end
    end
    $display("relay pairs, spacing %0d: events at %0d %0d %0d %0d, relays %0d %0d %0d %0d", spacing,
             relay_event(frames[0]) - relay_event(frames[0]), relay_event(frames[1]) - relay_event(frames[0]),
             relay_event(frames[2]) - relay_event(frames[0]), relay_event(frames[3]) - relay_event(frames[0]),
             frames[0].relay_cycles, frames[1].relay_cycles, frames[2].relay_cycles, frames[3].relay_cycles);
    if (relay_event(frames[0]) != relay_event(frames[1]))
      fail("relay pair case: the first pair was not taken in one cycle");
    if (spacing < 4 && relay_event(frames[2]) - relay_event(frames[0]) < 4)
      fail("relay pair case: the second pair was taken within three cycles of the first");
  endtask

  function automatic longint relay_event(tb_frame f);
    if (!f.tail && f.ack_cycle > f.last_response_cycle)
      return f.ack_cycle;
    return f.last_response_cycle;
  endfunction

  task automatic test_relay();
    bit [63:0] tag;
    bit [63:0] timed[$];
    int chain;
    int timeouts;
    int waited;
    int ready_count;
    int takes_before;

    // TWO PAIRS
    for (int c = 0; c < 4; c++)
      configure_chain(c, 1'b0, 16);
    tick(20);
    for (int spacing = 1; spacing <= 5; spacing++) begin
      relay_two_pairs(spacing, 1'b0);
      relay_two_pairs(spacing, 1'b1);
    end
    wait_quiet();
    check_counters(4);

    // RANDOM PAIRS ON EVERY CHAIN
    // Responses come in bursts and the successor offers an acknowledgment
    // in every cycle that it has one, so responses and acknowledgments of
    // different records meet at the ports.
    for (int c = 0; c < CHAIN_COUNT; c++)
      configure_chain(c, c >= CHAIN_COUNT - 2, 32);
    b_batch = 8;
    ack_delay_min = 1;
    ack_delay_max = 16;
    pair_takes = 0;
    for (int k = 0; k < 800; k++) begin
      tag = send(urange(0, CHAIN_COUNT - 1), urange(1, 3), random_offset(64));
      if (urange(1, 100) <= 25)
        plan_ack_with_b[tag] = 1'b1;
    end
    wait_rx_empty(100000);
    wait_quiet(100000);
    $display("random pairs: %0d edges took a response and an acknowledgment together", pair_takes);
    if (pair_takes < 50)
      fail($sformatf("random pairs: only %0d edges took both", pair_takes));
    check_counters();
    check_image();

    // TIMEOUTS WITH RELAYS PENDING
    // Records of chains 0 to 3 never get their acknowledgments and reach
    // their fourth tick while chains 4 to 7 keep responses and
    // acknowledgments coming. Timeouts wait for relays, so their delay past
    // the fourth tick has no fixed bound here.
    set_quiet_knobs();
    b_delay_min = 1;
    b_delay_max = 6;
    ack_delay_min = 1;
    ack_delay_max = 8;
    timeout_slack = 4000;
    for (int c = 0; c < CHAIN_COUNT; c++)
      set_chain_role(c, 1'b0);
    for (int round = 0; round < 3; round++) begin
      reg_write(REG_TICK_PERIOD, 32'(40 + 8 * round));
      for (int c = 0; c < 4; c++)
        if (!ch_active[c])
          restart_chain(c);
      timed.delete();
      for (int n = 0; n < 16; n++) begin
        tag = send(n % 4, 1, random_offset(64));
        plan_drop_ack[tag] = 1'b1;
        timed.push_back(tag);
      end
      for (int n = 0; n < 60; n++)
        void'(send(4 + n % 4, urange(2, 5), random_offset(64)));
      wait_rx_empty(20000);
      wait_quiet(20000);
      timeouts = 0;
      foreach (timed[i])
        if (frame_completed(frame_of(timed[i])))
          if (by_tag[timed[i]].status == 3)
            timeouts++;
      if (timeouts != timed.size())
        fail($sformatf("timeouts with relays pending: %0d of %0d records retired as timeouts", timeouts, timed.size()));
    end
    $display("timeouts with relays pending: at most %0d cycles past the fourth tick", max_timeout_late);
    reg_write(REG_TICK_PERIOD, 32'd0);
    timeout_slack = 16;
    check_counters();

    // PACING BEHIND A FULL COMPLETION QUEUE
    // Once more records are ready than the completion queue holds, the ports
    // must still take a transfer every four cycles.
    for (int c = 0; c < 4; c++)
      if (!ch_active[c])
        restart_chain(c);
    set_quiet_knobs();
    ack_delay_min = 1;
    ack_delay_max = 4;
    cpl_ready_pct = 0;
    timed.delete();
    for (int n = 0; n < 32; n++)
      timed.push_back(send(n % 4, 1, random_offset(64)));
    waited = 0;
    ready_count = 0;
    while (ready_count < 10 && waited < 2000) begin
      tick();
      waited++;
      ready_count = 0;
      foreach (timed[i])
        if (frame_of(timed[i]) != null)
          if (by_tag[timed[i]].ack_taken && by_tag[timed[i]].bursts_done == by_tag[timed[i]].bursts)
            ready_count++;
    end
    if (ready_count < 10)
      fail("full completion queue: records did not become ready");
    takes_before = takes_total;
    queues_full = 1'b1;
    tick(80);
    queues_full = 1'b0;
    $display("full completion queue: %0d takes in 80 cycles", takes_total - takes_before);
    if (takes_total - takes_before < 15)
      fail($sformatf("full completion queue: %0d takes in 80 cycles, expected one every four", takes_total - takes_before));
    cpl_ready_pct = 100;
    wait_rx_empty();
    wait_quiet();
    check_counters();
    check_image();
  endtask


  // CASE FAILURES
  // A sweep reports its first few failing cases in full and counts the rest.
  int case_failures;
  int case_messages;
  bit case_failed;
  localparam int CASES_SHOWN = 2;

  function automatic void case_begin();
    case_failed = 1'b0;
  endfunction

  function automatic void case_fail(string text);
    if (!case_failed)
      case_failures++;
    case_failed = 1'b1;
    case_messages++;
    if (case_messages <= CASES_SHOWN)
      fail(text);
    else
      $display("  also: %s", text);
  endfunction

  function automatic void case_summary(string name, int cases);
    if (case_messages > CASES_SHOWN)
      fail($sformatf("%s: %0d of %0d cases failed", name, case_failures, cases));
    else
      $display("%s: %0d of %0d cases failed", name, case_failures, cases);
  endfunction

  // One of two string literals is picked by statements, because ?: pads the
  // shorter one with spaces in the Verilator build.
  function automatic string pick(bit first, string if_first, string otherwise);
    if (first)
      return if_first;
    return otherwise;
  endfunction

  // Returns in the first clk cycle after an APB access has begun.
  task automatic wait_apb_start();
    wait (apb_psel === 1'b1);
    tick();
  endtask

  realtime clk_edge_time;
  always @(posedge clk)
    clk_edge_time = $realtime;

  // Returns on an apb_clk edge whose successor, where an access started now
  // begins, falls within a tenth of a clk period after the given phase. The
  // crossing to clk then takes the same number of cycles in every case, so a
  // sweep in whole cycles misses no cycle of a race.
  task automatic apb_phase(real phase);
    real next;
    forever begin
      @(posedge apb_clk);
      next = ($realtime + 10.0 - clk_edge_time) / clk_period;
      next = next - $floor(next);
      if (next >= phase && next < phase + 0.1)
        break;
    end
  endtask

  // Offers one write response outside the fabric model. A null burst makes
  // it a stray.
  task automatic offer_response(bit [7:0] id, tb_burst burst);
    int waited;
    if (burst != null)
      commit_burst(burst);
    axi_bid = id;
    axi_bresp = (burst == null) ? 2'd0 : burst.response;
    axi_bvalid = 1'b1;
    b_current = burst;
    b_current_stray = burst == null;
    waited = 0;
    do begin
      tick();
      waited++;
    end while (!b_hs && waited < 400);
    if (!b_hs)
      fail($sformatf("write response with BID %h never taken", id));
  endtask

  // The block judged the header against a value the model had not yet
  // applied and discarded it, so the frame leaves the model as a discard.
  function automatic void model_withdraw(tb_frame f);
    for (int i = fwd_expect_frame.size() - 1; i >= 0; i--)
      if (fwd_expect_frame[i] == f) begin
        fwd_expect_frame.delete(i);
        fwd_expect_beat.delete(i);
      end
    for (int i = aw_expect[f.chain].size() - 1; i >= 0; i--)
      if (aw_expect[f.chain][i].frame == f)
        aw_expect[f.chain].delete(i);
    for (int i = chain_live[f.chain].size() - 1; i >= 0; i--)
      if (chain_live[f.chain][i] == f)
        chain_live[f.chain].delete(i);
    live.delete({8'(f.chain), f.seq});
    mark_unsure(f);
    f.dead = 1'b1;
    ch_accepted[f.chain]--;
    ch_discarded[f.chain]++;
  endfunction

  // DISCARDED FRAMES THAT END EARLY
  // Every discard reason, with the frame cut by an early tlast or by the next
  // start of frame. A good chain 0 frame follows at once.
  task automatic test_discard_stall();
    string reasons[8];
    int chains[8];
    int kinds[8];
    bit [47:0] offsets[8];
    int received[3];
    int field_length;
    int cases;
    string form;

    reasons = '{"sequence", "stopped chain", "disabled chain", "bad offset", "address overflow",
                "chain out of range", "version", "opcode"};
    chains = '{1, 2, 3, 1, 4, CHAIN_COUNT + 3, 1, 1};
    kinds = '{K_SEQ, K_GOOD, K_GOOD, K_ALIGN, K_GOOD, K_GOOD, K_VERSION, K_OPCODE};
    offsets = '{48'h0, 48'h0, 48'h0, 48'h0, 48'hFC0, 48'h0, 48'h0, 48'h0};
    received = '{0, 1, 3};

    configure_chain(0, 1'b0, 64);
    configure_chain(1, 1'b0, 8);
    configure_chain(2, 1'b0, 8);
    reg_write(chain_reg(2, CH_CTRL), 32'h1);
    configure_chain(3, 1'b0, 8);
    reg_write(chain_reg(3, CH_CTRL), 32'h4);
    configure_chain(4, 1'b0, 8, 48'hFFFF_FFFF_F000);
    tick(20);

    case_failures = 0;
    case_messages = 0;
    cases = 0;
    foreach (reasons[r])
      for (int truncated = 0; truncated < 2; truncated++)
        foreach (received[n]) begin
          form = pick(truncated, "start of frame", "early tlast");
          field_length = (n == 2) ? urange(received[n] + 8, 64) : 30;
          case_begin();
          reset_measures();
          rx_stall_cycles = 0;
          void'(send(chains[r], received[n], offsets[r], kinds[r], 0, 1'b0, field_length));
          if (truncated)
            rx_queue[$].last = 1'b0;
          void'(send(0, 4, random_offset(64)));
          wait_rx_empty();
          wait_quiet();
          cases++;
          if (rx_stall_cycles > 2)
            case_fail($sformatf("discard stall: %s discard with length %0d cut by %s after %0d beats: rx_tready low for %0d cycles with a beat offered",
                                reasons[r], field_length, form, received[n], rx_stall_cycles));
          if (max_forward_latency > 10)
            case_fail($sformatf("discard stall: %s discard with length %0d cut by %s after %0d beats: next frame forwarded up to %0d cycles after its rx_ handshake",
                                reasons[r], field_length, form, received[n], max_forward_latency));
        end
    case_summary("discard stall", cases);
    check_counters(5);
    check_image();
  endtask

  // CORRUPT FRAMES ENDED EARLY WITH NOTHING BEHIND
  // A frame of chain 0 (not a tail) or chain 1 (a tail) ends early by tlast
  // after none, one or all but one of its payload beats, and the next header
  // of the chain follows after an idle gap of 0 to 20 cycles. The pad beats
  // close the frame, and its corrupt verdict must stop the chain with cause 1
  // and count a digest error whether or not a beat is in stage 3 behind the
  // pads, so the next header is discarded. With the longest gap the chain's
  // registers are read before that header is sent.
  task automatic test_early_idle();
    int lengths[4];
    int gaps[6];
    int beats[$];
    int chain;
    int idx;
    int cases;
    bit [31:0] data;

    lengths = '{1, 4, 17, 64};
    gaps = '{0, 1, 2, 4, 8, 20};
    configure_chain(0, 1'b0, 64);
    configure_chain(1, 1'b1, 64);
    tick(20);

    case_failures = 0;
    case_messages = 0;
    cases = 0;
    foreach (lengths[l]) begin
      beats = '{0};
      if (lengths[l] > 1)
        beats.push_back(1);
      if (lengths[l] > 2)
        beats.push_back(lengths[l] - 1);
      foreach (beats[b])
        foreach (gaps[g]) begin
          chain = cases % 2;
          case_begin();
          void'(send(chain, lengths[l], random_offset(64), K_EARLY, 0, 1'b1, -1, beats[b]));
          if (gaps[g] == 20) begin
            wait_rx_empty();
            tick(20);
            wait_quiet();
            reg_read(chain_reg(chain, CH_CTRL), data);
            if (data !== model_ctrl(chain))
              case_fail($sformatf("early tlast: chain %0d length %0d ended after %0d payload beats, idle: CTRL %h, expected %h",
                                  chain, lengths[l], beats[b], data, model_ctrl(chain)));
            reg_read(chain_reg(chain, CH_DIGEST), data);
            if (data !== ch_digest[chain])
              case_fail($sformatf("early tlast: chain %0d length %0d ended after %0d payload beats, idle: DIGEST_ERRORS %0d, expected %0d",
                                  chain, lengths[l], beats[b], data, ch_digest[chain]));
          end
          idx = rx_queue.size();
          void'(send(chain, 2, random_offset(64), K_GOOD, 0, 1'b0));
          if (gaps[g] < 20)
            rx_queue[idx].gap = 8'(gaps[g]);
          wait_rx_empty();
          wait_quiet();
          reg_read(chain_reg(chain, CH_DISCARDED), data);
          if (data !== ch_discarded[chain])
            case_fail($sformatf("early tlast: chain %0d length %0d ended after %0d payload beats, next header after %0d idle cycles: DISCARDED %0d, expected %0d",
                                chain, lengths[l], beats[b], gaps[g], data, ch_discarded[chain]));
          reg_read(chain_reg(chain, CH_CTRL), data);
          if (data !== model_ctrl(chain))
            case_fail($sformatf("early tlast: chain %0d length %0d ended after %0d payload beats, next header after %0d idle cycles: CTRL %h, expected %h",
                                chain, lengths[l], beats[b], gaps[g], data, model_ctrl(chain)));
          restart_chain(chain);
          cases++;
        end
    end
    case_summary("early tlast then idle", cases);
    check_counters(2);
    check_image();
  endtask

  // RESPONSES THAT BELONG TO NO BURST
  // Case A: strays taken while two responses are owed, then a core reset.
  // The core must stay in reset until both owed responses are in.
  task automatic drain_with_strays(bit [7:0] first_id, bit [7:0] second_id);
    int waited;
    int edges;
    bit left;

    case_begin();
    configure_chain(0, 1'b0, 8, 48'h0000_4000_0000);
    tick(20);
    b_hold = 1'b1;
    void'(send(0, 2, 48'h0000));
    void'(send(0, 2, 48'h0400));
    waited = 0;
    while (!(b_done_total == 2 && w_pending.size() == 0 && outstanding_bursts == 2) && waited < 2000) begin
      tick();
      waited++;
    end
    if (waited >= 2000)
      fail("drain: the two bursts were not written");
    tick(40);
    offer_response(first_id, null);
    tick(8);
    offer_response(second_id, null);
    reg_expect(REG_STRAY, stray_count, "STRAY_RESPONSES after two strays");

    rst_n = 1'b0;
    tick(6);
    rst_n = 1'b1;
    left = 1'b0;
    for (edges = 1; edges <= 200; edges++) begin
      tick();
      if (axi_bready !== 1'b1) begin
        fail($sformatf("drain: axi_bready %b %0d edges after rst_n rose with two responses owed", axi_bready, edges));
        break;
      end
      if (rx_tready === 1'b1 || ack_in_tready === 1'b1) begin
        left = 1'b1;
        break;
      end
    end
    if (!left) begin
      b_hold = 1'b0;
      wait_core_running();
      configure_chain(0, 1'b0, 8);
      void'(send(0, 2, random_offset(64)));
      wait_rx_empty();
      wait_quiet();
      check_counters(1);
      return;
    end

    case_fail($sformatf("drain: core left reset %0d edges after rst_n rose with both write responses owed (strays with BID %h and %h taken as owed)",
                        edges, first_id, second_id));
    tick(4);
    b_hold = 1'b0;
  endtask

  // Case B: a response taken before its AW is accepted. Nothing is owed
  // once the AW goes, so a core reset has no drain to wait for.
  task automatic drain_after_early_response(bit tail);
    tb_burst burst;
    bit [63:0] tag;
    int waited;
    int edges;

    case_begin();
    configure_chain(0, tail, 8, 48'h0000_4000_0000);
    tick(20);
    awready_pct = 0;
    b_hold = 1'b1;
    tag = send(0, 2, 48'h0000);
    waited = 0;
    while (b_done[0].size() == 0 && waited < 2000) begin
      tick();
      waited++;
    end
    if (b_done[0].size() == 0 || axi_awvalid !== 1'b1 || b_done[0][0].aw_done) begin
      fail("drain: W burst not complete with its AW waiting");
      awready_pct = 100;
      b_hold = 1'b0;
      return;
    end
    burst = b_done[0].pop_front();
    b_done_total--;
    offer_response(8'd0, burst);
    wait_frame_done(tag, 2000);
    tick(20);
    awready_pct = 100;
    waited = 0;
    while ((outstanding_bursts != 0 || axi_awvalid === 1'b1) && waited < 200) begin
      tick();
      waited++;
    end
    b_hold = 1'b0;
    tick(10);

    rst_n = 1'b0;
    tick(6);
    rst_n = 1'b1;
    for (edges = 1; edges <= 60; edges++) begin
      tick();
      if (rx_tready === 1'b1 && ack_in_tready === 1'b1)
        break;
    end
    if (edges > 6)
      case_fail($sformatf("drain: %s chain, response before its AW: stream readies %s %0d edges after rst_n rose with nothing owed (axi_bready %b)",
                          pick(tail, "tail", "forwarding"), pick(edges > 60, "still low", "rose"), (edges > 60) ? 60 : edges, axi_bready));
    if (edges > 60)
      return;
    wait_core_running();
    configure_chain(0, tail, 8);
    void'(send(0, 2, random_offset(64)));
    wait_rx_empty();
    wait_quiet();
    check_counters(1);
  endtask

  // Case C: three responses owed on one chain, the last two for a frame
  // split at a 4 KB boundary, held by the fabric across a core reset. Answered
  // traffic on the same chain goes first, so in the second round the counts
  // have moved since the first reset.
  task automatic drain_owed_on_chain(int chain, int round);
    localparam int OWED = 3;
    tb_burst burst;
    string where;
    int reset_edges;
    int waited;
    int edges;
    bit left;

    case_begin();
    where = $sformatf("chain %0d, %s core reset", chain, pick(round == 0, "first", "second"));
    reset_edges = (round == 0) ? 12 : 6;
    configure_chain(chain, 1'b0, 8, 48'h0000_4000_0000 + (48'(chain) << 24));
    tick(20);

    // answered traffic
    void'(send(chain, 2, 48'h2000));
    void'(send(chain, 3, 48'h2FC0));
    wait_rx_empty();
    wait_quiet();

    // held traffic
    b_hold = 1'b1;
    void'(send(chain, 1, 48'h0000));
    void'(send(chain, 2, 48'h0FC0));
    waited = 0;
    while (!(b_done[chain].size() == OWED && w_pending.size() == 0 && outstanding_bursts == OWED) && waited < 2000) begin
      tick();
      waited++;
    end
    if (waited >= 2000) begin
      case_fail($sformatf("drain: %s: the %0d held bursts were not written", where, OWED));
      b_hold = 1'b0;
      wait_quiet();
      return;
    end
    tick(10);

    // reset with every response owed
    rst_n = 1'b0;
    for (edges = 1; edges <= reset_edges; edges++) begin
      tick();
      if (edges >= 5 && axi_bready !== 1'b1) begin
        case_fail($sformatf("drain: %s: axi_bready %b %0d edges after rst_n fell with %0d responses owed",
                            where, axi_bready, edges, OWED));
        break;
      end
    end
    rst_n = 1'b1;
    left = 1'b0;
    for (edges = 1; edges <= 60 && !left; edges++) begin
      tick();
      if (axi_bready !== 1'b1) begin
        case_fail($sformatf("drain: %s: axi_bready %b %0d edges after rst_n rose with %0d responses owed",
                            where, axi_bready, edges, OWED));
        break;
      end
      left = rx_tready === 1'b1 || ack_in_tready === 1'b1;
    end
    if (left)
      case_fail($sformatf("drain: %s: core left reset %0d edges after rst_n rose with all %0d write responses of the chain owed",
                          where, edges - 1, OWED));

    // responses one at a time
    for (int n = 0; n < OWED && !left; n++) begin
      burst = b_done[chain].pop_front();
      b_done_total--;
      offer_response(8'(chain), burst);
      if (n == OWED - 1)
        break;
      for (edges = 1; edges <= 20 && !left; edges++) begin
        tick();
        left = rx_tready === 1'b1 || ack_in_tready === 1'b1;
      end
      if (left)
        case_fail($sformatf("drain: %s: core left reset with %0d of %0d write responses of the chain still owed",
                            where, OWED - 1 - n, OWED));
    end
    b_hold = 1'b0;
    wait_core_running();
    wait_quiet();
  endtask

  task automatic test_drain_count();
    int edges;

    // a core reset with nothing owed
    configure_chain(0, 1'b0, 8);
    void'(send(0, 2, random_offset(64)));
    wait_rx_empty();
    wait_quiet();
    rst_n = 1'b0;
    tick(6);
    rst_n = 1'b1;
    for (edges = 1; edges <= 60; edges++) begin
      tick();
      if (rx_tready === 1'b1 && ack_in_tready === 1'b1)
        break;
    end
    $display("drain: stream readies rose %0d edges after rst_n with nothing owed", edges);
    if (edges > 6)
      fail($sformatf("drain: stream readies rose %0d edges after rst_n with nothing owed", edges));
    wait_core_running();

    case_failures = 0;
    case_messages = 0;
    drain_with_strays(8'hF0, 8'h9C);
    start_run();
    drain_with_strays(8'(CHAIN_COUNT - 1), 8'(CHAIN_COUNT - 2));
    start_run();
    drain_after_early_response(1'b1);
    start_run();
    drain_after_early_response(1'b0);
    case_summary("drain", 4);

    // owed responses on every chain
    start_run();
    case_failures = 0;
    case_messages = 0;
    for (int c = 0; c < CHAIN_COUNT; c++) begin
      drain_owed_on_chain(c, 0);
      drain_owed_on_chain(c, 1);
      configure_chain(c, 1'b0, 8);
      void'(send(c, 2, random_offset(64)));
      wait_rx_empty();
      wait_quiet();
      check_counters();
    end
    check_image();
    case_summary("drain on every chain", 2 * CHAIN_COUNT);
  endtask

  // BEATS TAKEN WHILE THE LOCAL WRITE IS HELD
  // Frames at line rate against AW and W stalls. Long stalls meet 64-beat
  // frames with the placement buffer empty. Short ones meet 8-beat frames
  // once an earlier stall has filled the placement buffer (W) or the local
  // write queue (AW), and only beats taken after that stall ended are judged.
  // The queue empties within a few cycles of AWREADY rising, so the short AW
  // stall follows two cycles later. There are no pad beats and no record or
  // share waits, so every judged beat must leave within 10 cycles.
  task automatic hold_port(bit on_w, int cycles);
    if (on_w)
      wready_pct = 0;
    else
      awready_pct = 0;
    tick(cycles);
    awready_pct = 100;
    wready_pct = 100;
  endtask

  task automatic room_case(bit on_w, int stall, bit filled);
    int waited;
    string text;

    case_begin();
    reset_measures();
    late_forward_beats = 0;
    late_worst = 0;
    late_since = 0;
    if (filled)
      for (int k = 0; k < 80; k++)
        void'(send(0, 8, random_offset(64)));
    else
      for (int k = 0; k < 6; k++)
        void'(send(0, 64, 48'(k * 4096)));
    waited = 0;
    while (rx_beats_counted == 0 && waited < 200) begin
      tick();
      waited++;
    end
    if (filled) begin
      late_since = longint'(1) << 62;
      hold_port(on_w, 300);
      late_since = cycle;
      tick(on_w ? 20 : 2);
    end
    hold_port(on_w, stall);
    wait_rx_empty();
    wait_quiet();
    late_since = 0;
    text = $sformatf("%s low for %0d cycles", pick(on_w, "WREADY", "AWREADY"), stall);
    if (filled)
      text = {text, pick(on_w, " with the placement buffer full", " with the local write queue full")};
    if (late_forward_beats > 0)
      case_fail($sformatf("room: %s: %0d beats forwarded more than 10 cycles after their rx_ handshake (worst %0d)",
                          text, late_forward_beats, late_worst));
    else
      $display("room: %s: no judged beat late", text);
  endtask

  task automatic test_room();
    int long_stalls[5];
    int short_stalls[5];
    int cases;

    long_stalls = '{600, 240, 200, 160, 130};
    short_stalls = '{60, 30, 20, 12, 6};
    configure_chain(0, 1'b0, 128);
    tick(20);
    case_failures = 0;
    case_messages = 0;
    cases = 0;
    for (int on_w = 0; on_w < 2; on_w++) begin
      foreach (long_stalls[i]) begin
        room_case(on_w, long_stalls[i], 1'b0);
        cases++;
      end
      foreach (short_stalls[i]) begin
        room_case(on_w, short_stalls[i], 1'b1);
        cases++;
      end
    end
    case_summary("room", cases);
    check_counters(1);
    check_image();
  endtask

  // ACKNOWLEDGMENT ACROSS THE FOURTH TICK
  // Every write response is taken at the same tick phase, so the fourth tick
  // falls at one fixed distance from it, and the acknowledgment is moved one
  // cycle at a time across that distance.
  task automatic test_stale_edge();
    int period;
    int chain;
    int cases;
    int waited;
    longint response;
    longint taken;
    bit [31:0] stale_before;
    bit [31:0] stale_after;
    bit [63:0] tag;
    tb_frame f;
    string outcomes;
    bit saw_taken;
    bit saw_timeout;

    period = 8;
    reg_write(REG_TICK_PERIOD, 32'(period));
    for (int c = 0; c < 4; c++)
      configure_chain(c, 1'b0, 8);
    tick(20);
    case_failures = 0;
    case_messages = 0;
    cases = 0;
    outcomes = "";
    saw_taken = 1'b0;
    saw_timeout = 1'b0;
    for (int distance = 3 * period - 3; distance <= 4 * period + 3; distance++) begin
      chain = cases % 4;
      case_begin();
      if (!ch_active[chain])
        restart_chain(chain);
      reg_read(REG_STALE_ACKS, stale_before);
      b_hold = 1'b1;
      tag = send(chain, 1, random_offset(64));
      plan_drop_ack[tag] = 1'b1;
      waited = 0;
      while (!(b_done[chain].size() > 0 && b_done[chain][0].aw_done && b_done[chain][0].due_cycle < cycle) && waited < 2000) begin
        tick();
        waited++;
      end

      // response at a fixed tick phase
      while ((cycle + 1) % period != 0)
        tick();
      b_hold = 1'b0;
      tick();
      b_hold = 1'b1;
      waited = 0;
      while (!b_hs && waited < 100) begin
        tick();
        waited++;
      end
      f = frame_of(tag);
      if (f == null || f.bursts_done != f.bursts) begin
        fail($sformatf("stale edge: write response of chain %0d not taken", chain));
        b_hold = 1'b0;
        continue;
      end
      response = f.last_response_cycle;
      if (response % period != 0)
        $display("stale edge: response taken at tick phase %0d, not 0", response % period);

      // acknowledgment taken at the response plus the distance
      while (cycle < response + distance - 1)
        tick();
      succ_tag.push_back(f.our_tag);
      succ_due.push_back(cycle);
      succ_frame.push_back(null);
      succ_wait_b.push_back(1'b0);
      taken = -1;
      waited = 0;
      while (taken < 0 && waited < 100) begin
        tick();
        waited++;
        if (ackin_hs)
          taken = cycle;
      end
      b_hold = 1'b0;
      wait_frame_done(tag, 2000);
      tick(10);
      reg_read(REG_STALE_ACKS, stale_after);
      cases++;

      if (f.status == 3) begin
        outcomes = {outcomes, "T"};
        saw_timeout = 1'b1;
      end else if (f.status == 0) begin
        outcomes = {outcomes, "A"};
        saw_taken = 1'b1;
      end else
        outcomes = {outcomes, "?"};
      if (taken != response + distance)
        $display("stale edge: acknowledgment planned %0d cycles after the response, taken after %0d", distance, taken - response);
      if (f.status == 3 && stale_after != stale_before + 32'd1)
        case_fail($sformatf("stale edge: acknowledgment taken %0d cycles after the last write response (tick period %0d): record %0d retired with status timeout and STALE_ACKS went from %0d to %0d, expected %0d",
                            taken - response, period, f.index, stale_before, stale_after, stale_before + 32'd1));
      if (f.status == 0 && (stale_after != stale_before || !f.acked_out))
        case_fail($sformatf("stale edge: acknowledgment taken %0d cycles after the last write response: record retired good, acknowledged upstream %0d, STALE_ACKS went from %0d to %0d",
                            taken - response, f.acked_out, stale_before, stale_after));
      if (f.status != 0 && f.status != 3)
        case_fail($sformatf("stale edge: record completed with status %0d", f.status));
    end
    $display("stale edge: outcomes by distance from %0d (A taken, T timeout): %s", 3 * period - 3, outcomes);
    if (!saw_taken || !saw_timeout)
      fail("stale edge: the sweep did not cross the fourth tick");
    case_summary("stale edge", cases);
    set_quiet_knobs();
    reg_write(REG_TICK_PERIOD, 32'd0);
    for (int c = 0; c < 4; c++)
      if (!ch_active[c])
        restart_chain(c);
    wait_quiet();
    check_counters(4);
  endtask

  // EXPECTED WRITE AGAINST A HEADER
  // The header is judged against the old or the written value. EXPECTED
  // reads the written value afterwards either way, since it differs from the
  // header's sequence and its successor. The write bypasses the model, which
  // takes the block's choice from the forward port.
  task automatic expected_race_case(int chain, int offset, real phase, bit share_wait, string name, inout string outcomes);
    bit [31:0] start;
    bit [31:0] written;
    bit [31:0] value;
    bit [31:0] data;
    bit error;
    bit [63:0] tag;
    tb_frame f;
    int waited;

    case_begin();
    start = source.next_seq[chain];
    written = start + 32'd100;
    if (share_wait) begin
      ack_hold_chain = chain;
      for (int n = 0; n < 2; n++)
        void'(send(chain, 1, random_offset(64)));
      wait_written(2000);
    end
    start = source.next_seq[chain];
    written = start + 32'd100;

    if (share_wait) begin
      tag = send(chain, 1, random_offset(64));
      wait_rx_empty();
      tick(20);
      if (frame_forwarded(frame_of(tag)))
        fail($sformatf("%s: header forwarded beyond its share", name));
      apb_phase(phase);
      fork
        apb_access(1'b1, chain_reg(chain, CH_EXPECTED), written, 4'hF, data, error);
        begin
          wait_apb_start();
          tick(offset);
          release_one_ack(chain);
        end
      join
    end else begin
      apb_phase(phase);
      fork
        apb_access(1'b1, chain_reg(chain, CH_EXPECTED), written, 4'hF, data, error);
        begin
          wait_apb_start();
          tick(offset);
          tag = send(chain, 1, random_offset(64));
        end
      join
      wait_rx_empty();
    end
    if (error)
      fail($sformatf("%s: EXPECTED write ended with PSLVERR", name));

    f = frame_of(tag);
    waited = 0;
    while (!frame_forwarded(f) && waited < 150) begin
      tick();
      waited++;
    end
    if (f != null && !f.forwarded_header)
      model_withdraw(f);
    outcomes = {outcomes, pick(frame_forwarded(f), "A", "D")};
    ch_expected[chain] = written;
    ack_hold_chain = -1;
    wait_quiet();

    reg_read(chain_reg(chain, CH_EXPECTED), value);
    if (value != written) begin
      outcomes = {outcomes.substr(0, outcomes.len() - 2), pick(frame_forwarded(f), "a", "d")};
      case_fail($sformatf("%s: EXPECTED of chain %0d reads %h after a write of %h met header seq %h %0d cycles into the access (header %s)",
                          name, chain, value, written, start, offset, pick(frame_forwarded(f), "accepted", "discarded")));
      ch_expected[chain] = value;
    end
    source.next_seq[chain] = ch_expected[chain];
  endtask

  task automatic test_expected_race();
    int cases;
    string outcomes;
    configure_chain(0, 1'b0, 8);
    configure_chain(1, 1'b0, 2);
    tick(20);
    case_failures = 0;
    case_messages = 0;
    cases = 0;
    for (int pass = 0; pass < 4; pass++) begin
      outcomes = "";
      for (int offset = 0; offset < 40; offset++) begin
        expected_race_case(0, offset, 0.25 * pass, 1'b0, "EXPECTED race", outcomes);
        cases++;
      end
      $display("EXPECTED race, phase %0.2f: outcomes by offset (A accepted, D discarded, lower case EXPECTED wrong): %s", 0.25 * pass, outcomes);
    end
    for (int pass = 0; pass < 2; pass++) begin
      outcomes = "";
      for (int offset = 0; offset < 40; offset++) begin
        expected_race_case(1, offset, 0.5 * pass, 1'b1, "EXPECTED race at a full share", outcomes);
        cases++;
      end
      $display("EXPECTED race at a full share, phase %0.2f: outcomes by offset: %s", 0.5 * pass, outcomes);
    end
    case_summary("EXPECTED race", cases);
    check_counters(2);
    check_image();
  endtask

  // CORE RESET DURING A REGISTER WRITE
  // rst_n falls in each clk cycle of the access. A write that ended with
  // PSLVERR must have had no effect. Only the epoch outlives a core reset, so
  // for other registers only that direction can be seen.
  task automatic epoch_reset_case(int offset, bit half_cycle);
    bit [7:0] old_epoch;
    bit [7:0] new_epoch;
    bit [7:0] now_epoch;
    bit [31:0] data;
    bit [31:0] status;
    bit error;
    bit marked;
    bit ok;

    case_begin();
    old_epoch = epoch;
    new_epoch = old_epoch + 8'h40;
    apb_phase(half_cycle ? 0.5 : 0.0);
    fork
      apb_access(1'b1, REG_EPOCH, {24'd0, new_epoch}, 4'hF, data, error);
      begin
        wait_apb_start();
        tick(offset);
        if (half_cycle)
          #(clk_period * 0.5);
        pulse_core_reset(4);
      end
    join
    wait_core_running(2000, 1'b0);
    reg_read(REG_STATUS, status);
    now_epoch = status[7:0];
    marked = status[17];
    if (error)
      ok = now_epoch == old_epoch + 8'd1 && !marked;
    else
      ok = (now_epoch == new_epoch && marked) || (now_epoch == new_epoch + 8'd1 && !marked);
    if (!ok)
      case_fail($sformatf("epoch reset: EPOCH write of %h at epoch %h, rst_n falling %0d cycles into the access, ended %s; STATUS then reads epoch %h written mark %0d (expected %s)",
                          new_epoch, old_epoch, offset, pick(error, "with PSLVERR", "normally"), now_epoch, marked,
                          error ? $sformatf("%h and no mark, as the write had no effect", old_epoch + 8'd1)
                                : $sformatf("%h with the mark or %h without", new_epoch, new_epoch + 8'd1)));
    epoch = now_epoch;
    epoch_written = marked;
    if (now_epoch == new_epoch || now_epoch == new_epoch + 8'd1)
      epoch_used = new_epoch;
  endtask

  task automatic register_reset_case(bit [11:0] addr, int offset, string name);
    bit [31:0] written;
    bit [31:0] data;
    bit [31:0] value;
    bit error;

    case_begin();
    written = 32'h100 + 32'($urandom % 4096);
    apb_phase(0.0);
    fork
      apb_access(1'b1, addr, written, 4'hF, data, error);
      begin
        wait_apb_start();
        tick(offset);
        pulse_core_reset(4);
      end
    join
    wait_core_running(2000, 1'b0);
    reg_read(addr, value);
    if (error ? value != 32'd0 : (value != 32'd0 && value != written))
      case_fail($sformatf("epoch reset: %s write of %h, rst_n falling %0d cycles into the access, ended %s and reads %h after the reset",
                          name, written, offset, pick(error, "with PSLVERR", "normally"), value));
    if (value != 32'd0)
      reg_write(addr, 32'd0);
  endtask

  task automatic test_epoch_reset();
    int cases;
    case_failures = 0;
    case_messages = 0;
    cases = 0;
    for (int pass = 0; pass < 2; pass++)
      for (int offset = 0; offset < 70; offset++) begin
        epoch_reset_case(offset, pass == 1);
        cases++;
      end
    for (int offset = 0; offset < 70; offset++) begin
      register_reset_case(REG_TICK_PERIOD, offset, "TICK_PERIOD");
      register_reset_case(chain_reg(0, CH_EXPECTED), offset, "EXPECTED of chain 0");
      cases += 2;
    end
    case_summary("epoch reset", cases);
    write_epoch();
    check_counters(1);
  endtask

  // EPOCH WRITE AGAINST AN ARRIVING FRAME
  // fwd_tready is held low until the write has ended, so the header's tag
  // can be read before the model takes the beat. The write is refused with no
  // effect, or the record carries the new epoch, and the record must
  // complete when its successor echoes the tag.
  task automatic test_epoch_race();
    bit [7:0] old_epoch;
    bit [7:0] now_epoch;
    bit [7:0] tag_epoch;
    bit [31:0] data;
    bit error;
    bit [63:0] tag;
    tb_frame f;
    int waited;
    int cases;

    configure_chain(0, 1'b0, 8);
    tick(20);
    case_failures = 0;
    case_messages = 0;
    cases = 0;
    for (int pass = 0; pass < 2; pass++)
      for (int offset = 0; offset < 80; offset++) begin
        old_epoch = epoch;
        case_begin();
        fwd_ready_pct = 0;
        apb_phase(0.5 * pass);
        fork
          apb_access(1'b1, REG_EPOCH, {24'd0, old_epoch + 8'd1}, 4'hF, data, error);
          begin
            wait_apb_start();
            tick(offset);
            tag = send(0, 1, random_offset(64));
          end
        join
        waited = 0;
        while (fwd_tvalid !== 1'b1 && waited < 200) begin
          tick();
          waited++;
        end
        f = frame_of(tag);
        if (f == null || fwd_tvalid !== 1'b1) begin
          fail($sformatf("epoch race: frame at offset %0d not forwarded", offset));
          fwd_ready_pct = 100;
          break;
        end
        tag_epoch = fwd_tdata[199:192];
        reg_read(REG_EPOCH, data);
        now_epoch = data[7:0];
        cases++;
        if (error ? (now_epoch != old_epoch || tag_epoch != old_epoch) : (now_epoch != old_epoch + 8'd1 || tag_epoch != old_epoch + 8'd1))
          case_fail($sformatf("epoch race: EPOCH write of %h started %0d cycles before the header of chain 0 seq %h ended %s; EPOCH reads %h and the record is forwarded with epoch %h",
                              old_epoch + 8'd1, offset, f.seq, pick(error, "with PSLVERR", "normally"), now_epoch, tag_epoch));

        // model takes the block's order
        if (tag_epoch == old_epoch || tag_epoch == old_epoch + 8'd1)
          f.epoch = tag_epoch;
        epoch = now_epoch;
        if (!error) begin
          epoch_written = 1'b1;
          epoch_used = now_epoch;
        end
        fwd_ready_pct = 100;

        waited = 0;
        while (!f.completed && waited < 600) begin
          tick();
          waited++;
        end
        if (!f.completed) begin
          case_fail($sformatf("epoch race: record %0d of chain 0 seq %h, forwarded with epoch %h, not complete 600 cycles after its successor echoed its tag (EPOCH %h)",
                              f.index, f.seq, tag_epoch, now_epoch));
          start_run();
          configure_chain(0, 1'b0, 8);
          tick(20);
          continue;
        end
        if (f.status != 0 || !f.acked_out)
          case_fail($sformatf("epoch race: record of chain 0 seq %h completed with status %0d, acknowledged upstream %0d",
                              f.seq, f.status, f.acked_out));
        wait_quiet();
      end
    case_summary("epoch race", cases);
    check_counters(1);
  endtask


  // TEST LIST
  // A run may name several tests, separated by commas, since the bench is
  // held to twelve runs. Each later test starts as if it had a run of its
  // own: the random stream is seeded again, the knobs take their first
  // values and both resets are applied.
  string test_list;
  string test_names[$];

  function automatic void split_tests(string text);
    int from;
    from = 0;
    for (int k = 0; k <= text.len(); k++)
      if (k == text.len() || text[k] == ",") begin
        test_names.push_back(text.substr(from, k - 1));
        from = k + 1;
      end
  endfunction

  task automatic restart_for_test();
    watchdog_limit = cycle + 400000;
    void'($urandom(seed));
    void'($urandom);
    set_quiet_knobs();
    bound_forward_latency = 1'b0;
    timeout_slack = 16;
    slow_response_delay = 100;
    queues_full = 1'b0;
    foreach (stall_left[i])
      stall_left[i] = 0;
    batch_release = 1'b0;
    batch_target = 1;
    plan_response.delete();
    plan_drop_ack.delete();
    plan_ack_with_b.delete();
    plan_slow_response.delete();
    plan_hold_response.delete();
    plan_hold_ack.delete();
    epoch_used = 8'($urandom);
    start_run();
  endtask

  task automatic run_test();
    case (test_name)
      "workload":   test_workload();
      "lengths":    test_lengths();
      "stalls":     begin
        test_stalls();
        void'($urandom(seed + 1));
        start_run();
        test_stalls();
      end
      "responses":  test_responses();
      "boundary":   test_boundary();
      "core_reset": begin
        test_core_reset();
        test_epoch();
      end
      "errors":     begin
        test_errors();
        test_records();
      end
      "apb":        test_apb();
      "idle":       test_idle();
      "load25":     test_load25();
      "ordering":   test_ordering();
      "relay":      test_relay();
      "discard_stall": test_discard_stall();
      "drain_count":   test_drain_count();
      "room":          test_room();
      "stale_edge":    test_stale_edge();
      "expected_race": test_expected_race();
      "epoch_reset":   test_epoch_reset();
      "epoch_race":    test_epoch_race();
      "early_idle":    test_early_idle();
      default:      fail({"unknown test ", test_name});
    endcase
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_list))
      test_list = "workload";
    split_tests(test_list);
    set_quiet_knobs();
    #1;
    epoch_used = 8'($urandom);
    start_run();
    foreach (test_names[t]) begin
      test_name = test_names[t];
      if (t > 0)
        restart_for_test();
      run_test();
    end
    tick(10);
    report_relays();
    if (errors == 0) begin
      $display("test %s: %0d cycles, %0d AW, %0d W beats, %0d responses, %0d core resets",
               test_list, cycle, aw_total, w_beats_total, b_total, core_exits);
      $display("BENCH PASS");
    end else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
