// Placement buffer and AXI4 write master for the local copy of each frame.
module crf_pbuf #(
  parameter int CHAIN_COUNT = 16
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         full_reset,
  input  logic         scan_en,

  // BEAT STREAM
  input  logic         beat_valid,
  input  logic [511:0] beat_data,
  input  logic         beat_header,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         beat_last,      // bursts are framed by the commands
  input  logic         beat_poison,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         beat_pad,
  output logic [7:0]   pbuf_free,

  // WRITE COMMANDS
  input  logic         cmd_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0]  cmd_addr,       // 64-byte aligned
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [6:0]   cmd_beats,
  input  logic [7:0]   cmd_chain,
  output logic [3:0]   cmd_free,

  // AXI4 WRITE MASTER
  output logic [7:0]   axi_awid,
  output logic [47:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [511:0] axi_wdata,
  output logic [63:0]  axi_wstrb,
  output logic         axi_wlast,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  input  logic [7:0]   axi_bid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   axi_bresp,      // bit 1 marks SLVERR and DECERR
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic         relay_open,     // pacing flop of the record manager, high in a core reset

  // RESPONSES AND DRAIN
  output logic         resp_valid,
  output logic [7:0]   resp_chain,
  output logic         resp_error,
  output logic         drain_busy
);

  // UNGATED FLOPS
  // The phase runs on the free clock so that both buffers stay in step through gated idle periods.
  logic read_slot;
  logic reset_held;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_slot <= 1'b0;
    end else begin
      read_slot <= !read_slot;
    end
  end

  always_ff @(posedge clk) begin
    reset_held <= reset || full_reset;
  end

  // CLOCK GATE
  logic buffer_busy;
  logic queue_busy;
  logic issue_busy;
  logic gated_clk;

  crf_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (buffer_busy || queue_busy || issue_busy || beat_valid || cmd_valid || axi_bvalid || reset_held),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // LINE BUFFER
  logic         head_valid;
  logic [511:0] head_data;
  logic         head_pad;
  logic         head_take;

  crf_line_buffer #(
    .SIDE_WIDTH (1)
  ) u_line_buffer (
    .clk       (gated_clk),
    .reset     (reset),
    .read_slot (read_slot),
    .in_valid  (beat_valid && !beat_header),
    .in_data   (beat_data),
    .in_side   (beat_pad),
    .free      (pbuf_free),
    .out_valid (head_valid),
    .out_data  (head_data),
    .out_side  (head_pad),
    .out_take  (head_take),
    .busy      (buffer_busy)
  );

  // COMMAND QUEUE
  logic [41:0] queue_line [8];    // address in 64-byte lines
  logic [6:0]  queue_beats [8];
  logic [7:0]  queue_chain [8];
  logic [2:0]  queue_head;
  logic [2:0]  queue_tail;
  logic        queue_pop;
  logic        second_pending;    // head's first burst is out, the part past 4 KB remains

  always_ff @(posedge gated_clk) begin
    if (cmd_valid) begin
      queue_line[queue_tail] <= cmd_addr[47:6];
      queue_beats[queue_tail] <= cmd_beats;
      queue_chain[queue_tail] <= cmd_chain;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      queue_head <= '0;
      queue_tail <= '0;
      cmd_free <= 4'd8;
    end else begin
      if (cmd_valid) begin
        queue_tail <= queue_tail + 3'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 3'd1;
      end
      if (cmd_valid && !queue_pop) begin
        cmd_free <= cmd_free - 4'd1;
      end else if (!cmd_valid && queue_pop) begin
        cmd_free <= cmd_free + 4'd1;
      end
    end
  end

  assign queue_busy = cmd_free != 4'd8;

  // 4 KB SPLIT
  logic [41:0] head_line;
  logic [6:0]  head_beats;
  logic [6:0]  to_boundary;
  logic        head_split;
  logic [47:0] burst_addr;
  logic [6:0]  burst_beats;

  assign head_line = queue_line[queue_head];
  assign head_beats = queue_beats[queue_head];
  assign to_boundary = 7'd64 - {1'b0, head_line[5:0]};
  assign head_split = head_beats > to_boundary;
  assign burst_addr = second_pending ? {head_line[41:6] + 36'd1, 12'd0} : {head_line, 6'd0};
  assign burst_beats = second_pending ? head_beats - to_boundary : (head_split ? to_boundary : head_beats);

  // AW CHANNEL
  // Issue state below is cleared only by the full reset, so a core reset cannot cut a transfer.
  logic [3:0] burst_count;    // offered bursts with W beats still to load
  logic       aw_load;

  assign aw_load = (!axi_awvalid || axi_awready) && queue_busy && !reset && burst_count < 4'd8;
  assign queue_pop = aw_load && (second_pending || !head_split);

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      second_pending <= 1'b0;
    end else if (aw_load) begin
      second_pending <= !second_pending && head_split;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (full_reset) begin
      axi_awvalid <= 1'b0;
    end else if (aw_load) begin
      axi_awvalid <= 1'b1;
    end else if (axi_awready) begin
      axi_awvalid <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (aw_load) begin
      axi_awid <= queue_chain[queue_head];
      axi_awaddr <= burst_addr;
      axi_awlen <= {1'b0, burst_beats - 7'd1};
    end
  end

  // OFFERED BURSTS
  // A burst joins this list when its AW is offered, so W beats never wait for AWREADY,
  // which a slave may hold until it sees WVALID.
  logic [5:0] burst_last [8];    // AWLEN of each offered burst
  logic [2:0] burst_head;
  logic [2:0] burst_tail;
  logic [5:0] w_count;           // beats of the head burst already loaded
  logic       w_load;
  logic       w_final;
  logic       burst_done;

  assign w_final = w_count == burst_last[burst_head];

  always_ff @(posedge gated_clk) begin
    if (aw_load) begin
      burst_last[burst_tail] <= burst_beats[5:0] - 6'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (full_reset) begin
      burst_head <= '0;
      burst_tail <= '0;
      burst_count <= '0;
      w_count <= '0;
    end else begin
      if (aw_load) begin
        burst_tail <= burst_tail + 3'd1;
      end
      if (burst_done) begin
        burst_head <= burst_head + 3'd1;
      end
      // AWREADY and WREADY arrive late, so they only choose between counts formed from registers.
      if (aw_load && !burst_done) begin
        burst_count <= burst_count + 4'd1;
      end else if (!aw_load && burst_done) begin
        burst_count <= burst_count - 4'd1;
      end
      if (w_load) begin
        w_count <= w_final ? 6'd0 : w_count + 6'd1;
      end
    end
  end

  // W CHANNEL
  // In a core reset the buffer is gone, and every beat still owed goes out as zero data with no strobes.
  logic w_able;

  assign w_able = burst_count != 4'd0 && (head_valid || reset);
  assign w_load = (!axi_wvalid || axi_wready) && w_able;
  assign burst_done = w_load && w_final;
  assign head_take = w_load && !reset;

  always_ff @(posedge gated_clk) begin
    if (full_reset) begin
      axi_wvalid <= 1'b0;
      axi_wlast <= 1'b0;
      axi_wstrb <= '0;
    end else if (w_load) begin
      axi_wvalid <= 1'b1;
      axi_wlast <= w_final;
      // One flop a strobe bit, so each port has its own driver.
      axi_wstrb <= {64{!reset && !head_pad}};
    end else if (axi_wready) begin
      axi_wvalid <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (w_load) begin
      axi_wdata <= reset ? '0 : head_data;
    end
  end


  // B CHANNEL
  logic b_taken;

  // A full reset clears the drain too, so no response is taken while it lasts.
  assign axi_bready = relay_open && !full_reset;

  always_ff @(posedge gated_clk) begin
    if (full_reset) begin
      b_taken <= 1'b0;
      resp_valid <= 1'b0;
    end else begin
      b_taken <= axi_bvalid && axi_bready;
      resp_valid <= axi_bvalid && axi_bready && !reset;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (axi_bvalid && axi_bready) begin
      resp_chain <= axi_bid;
      resp_error <= axi_bresp[1];
    end
  end

  // OWED RESPONSES
  // Each chain counts its owed responses from the command on, as its records do. A response that
  // comes before its AW is accepted then answers that burst, and one for a chain owed nothing is a
  // stray that leaves every count alone. A core reset takes off the bursts it drops before offering.
  // The queued counts see an offer one edge late, from axi_awid, which keeps AWREADY off them.
  logic                   cmd_split;
  logic                   aw_loaded;    // an AW was loaded at the last edge
  logic [CHAIN_COUNT-1:0] owed_any;

  assign cmd_split = 7'(cmd_addr[11:6]) + cmd_beats > 7'd64;

  always_ff @(posedge gated_clk) begin
    if (full_reset) begin
      aw_loaded <= 1'b0;
    end else begin
      aw_loaded <= aw_load;
    end
  end

  for (genvar c = 0; c < CHAIN_COUNT; c++) begin : g_owed
    logic [1:0]  added;
    logic        offered;
    logic        answered;
    logic [9:0]  owed;       // bursts commanded and not answered
    logic [4:0]  queued;     // bursts commanded and not offered before the last edge
    logic [10:0] kept;       // owed once the queued bursts are dropped, negative when they were answered early

    assign added = cmd_valid && cmd_chain == 8'(c) ? (cmd_split ? 2'd2 : 2'd1) : 2'd0;
    assign offered = aw_loaded && axi_awid == 8'(c);
    assign answered = b_taken && resp_chain == 8'(c) && owed != 10'd0;
    assign kept = {1'b0, owed} - {6'd0, queued} + {10'd0, offered} - {10'd0, answered};

    always_ff @(posedge gated_clk) begin
      if (full_reset) begin
        owed <= '0;
        queued <= '0;
      end else if (reset) begin
        owed <= kept[10] ? 10'd0 : kept[9:0];
        queued <= '0;
      end else begin
        owed <= owed + {8'd0, added} - {9'd0, answered};
        queued <= queued + {3'd0, added} - {4'd0, offered};
      end
    end

    assign owed_any[c] = owed != 10'd0;
  end

  // DRAIN
  logic issue_work;

  assign issue_work = axi_awvalid || axi_wvalid || burst_count != 4'd0 || (|owed_any);
  assign issue_busy = axi_awvalid || axi_wvalid || b_taken || resp_valid;

  always_ff @(posedge gated_clk) begin
    if (full_reset) begin
      drain_busy <= 1'b0;
    end else begin
      drain_busy <= reset && issue_work;
    end
  end

  // CHECKS
  always_ff @(posedge gated_clk) begin
    if (!full_reset) begin
      assert (!(aw_load && burst_count == 4'd8));
      assert (!head_take || head_valid);
      assert (!(cmd_valid && cmd_free == 4'd0 && !reset));
    end
  end

endmodule
