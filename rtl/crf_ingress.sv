// Receive skid buffer, framing and the four front-end pipeline stages.
module crf_ingress #(
  parameter int CHAIN_COUNT = 16
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   port_run,

  // RX STREAM
  input  logic [511:0]           rx_tdata,
  input  logic                   rx_tvalid,
  input  logic                   rx_tlast,
  input  logic [1:0]             rx_tuser,
  output logic                   rx_ready,

  // ROOM AND RECORDS
  input  logic [7:0]             fbuf_free,
  input  logic [7:0]             pbuf_free,
  input  logic [3:0]             cmd_free,
  input  logic                   free_ok,
  input  logic [CHAIN_COUNT-1:0] quota_ok,
  input  logic [7:0]             next_index,
  input  logic [7:0]             next_generation,
  input  logic [7:0]             epoch,

  // CHAIN CONTEXT
  output logic [7:0]             lookup_chain,
  input  logic                   lookup_enable,
  input  logic                   lookup_tail,
  input  logic [15:0]            lookup_successor,
  input  logic [41:0]            lookup_base,
  output logic [CHAIN_COUNT-1:0] match_select,
  output logic [31:0]            match_sequence,
  input  logic                   sequence_match,
  output logic                   stage3_valid,
  output logic [CHAIN_COUNT-1:0] check_select,
  output logic [31:0]            check_sequence,
  input  logic                   check_ok,
  output logic                   header_accept,
  output logic                   header_reject,
  output logic                   header_bad_chain,
  output logic                   corrupt_valid,
  output logic [CHAIN_COUNT-1:0] corrupt_select,

  // CRC
  output logic                   stage1_valid,
  output logic                   stage1_load,
  output logic [511:0]           stage1_data,
  output logic                   stage2_valid,
  output logic                   stage2_load,
  output logic                   stage2_header,
  output logic [31:0]            stage2_digest,
  input  logic                   crc_mismatch,

  // BEATS TO THE BUFFERS
  output logic                   beat_valid,
  output logic [511:0]           beat_data,
  output logic                   beat_header,
  output logic                   beat_last,
  output logic                   beat_poison,
  output logic                   beat_pad,
  output logic                   beat_forward,

  // LOCAL WRITE COMMAND
  output logic                   cmd_valid,
  output logic [47:0]            cmd_addr,
  output logic [6:0]             cmd_beats,
  output logic [7:0]             cmd_chain,

  // RECORD ALLOCATION
  output logic                   alloc_valid,
  output logic [7:0]             alloc_chain,
  output logic [31:0]            alloc_seq,
  output logic [6:0]             alloc_length,
  output logic [63:0]            alloc_tag,
  output logic                   alloc_tail,
  output logic [1:0]             alloc_bursts,

  // VERDICT
  output logic                   verdict_valid,
  output logic [7:0]             verdict_record,
  output logic                   verdict_corrupt
);

  // CLOCK GATE
  logic reset_copy;
  logic unit_busy;
  logic gated_clk;

  always_ff @(posedge clk) begin
    reset_copy <= reset;
  end

  crf_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (unit_busy | rx_tvalid | reset_copy),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // SKID BUFFER
  logic [511:0] skid_data [2];
  logic [1:0]   skid_last;
  logic [1:0]   skid_start;
  logic [1:0]   skid_poison;
  logic         skid_write_pointer;
  logic         skid_read_pointer;
  logic [1:0]   skid_count;
  logic [1:0]   skid_count_next;
  logic         push;
  logic         pop;

  assign push = rx_tvalid & rx_ready & port_run;

  always_ff @(posedge gated_clk) begin
    if (push) begin
      skid_data[skid_write_pointer] <= rx_tdata;
      skid_last[skid_write_pointer] <= rx_tlast;
      skid_start[skid_write_pointer] <= rx_tuser[0];
      skid_poison[skid_write_pointer] <= rx_tuser[1];
    end
  end

  assign skid_count_next = skid_count + 2'(push) - 2'(pop);

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      skid_count <= '0;
      skid_write_pointer <= 1'b0;
      skid_read_pointer <= 1'b0;
      rx_ready <= 1'b1;
    end else begin
      skid_count <= skid_count_next;
      rx_ready <= (skid_count_next != 2'd2) & (push ? room_after_push : room_without_push);
      if (push) begin
        skid_write_pointer <= ~skid_write_pointer;
      end
      if (pop) begin
        skid_read_pointer <= ~skid_read_pointer;
      end
    end
  end

  // SKID HEAD
  logic [511:0] head_data;
  logic         head_valid;
  logic         head_last;
  logic         head_start;
  logic         head_poison;
  logic [7:0]   head_length;
  logic         head_format_ok;

  assign head_data = skid_data[skid_read_pointer];
  assign head_valid = skid_count != 2'd0;
  assign head_last = skid_last[skid_read_pointer];
  assign head_start = skid_start[skid_read_pointer];
  assign head_poison = skid_poison[skid_read_pointer];
  assign head_length = head_data[31:24];
  assign head_format_ok = (head_data[7:0] == 8'd1) & (head_data[15:8] == 8'd1) & (head_length != 8'd0) & (head_length <= 8'd64);

  // ROOM
  logic       hold;
  logic       advance;
  logic [2:0] beats_in_flight;
  logic [1:0] headers_in_flight;
  logic [1:0] skid_headers;
  logic [2:0] beats_held;
  logic [3:0] beats_reserved;
  logic [2:0] headers_held;
  logic       buffer_room;
  logic       command_room;
  logic       pad_room;
  logic       room_without_push;
  logic       room_after_push;
  logic       stage1_header;
  logic       stage3_header;
  logic       stage4_valid;
  logic       pad_pending;

  assign advance = ~hold;

  // Every beat in stages 1 to 4 is counted against both buffers, including
  // headers and beats of frames that will be discarded.
  assign beats_in_flight = 3'(stage1_valid) + 3'(stage2_valid) + 3'(stage3_valid) + 3'(stage4_valid);
  assign headers_in_flight = 2'(stage1_valid & stage1_header) + 2'(stage2_valid & stage2_header) + 2'(stage3_valid & stage3_header);
  assign buffer_room = (fbuf_free > 8'(beats_in_flight)) & (pbuf_free > 8'(beats_in_flight));
  assign command_room = cmd_free > 4'(headers_in_flight);

  // The free counts fall only as stage 4 hands a beat over, and that beat
  // leaves the count of beats held at the same edge. So rx_ready is raised
  // only while the counts cover every beat held, a pad about to be made, the
  // beat taken at this edge and one more, which may be a header. Every beat
  // taken then moves on from the skid buffer in the next cycle.
  assign skid_headers = 2'(skid_count != 2'd0 & skid_start[skid_read_pointer]) + 2'(skid_count == 2'd2 & skid_start[~skid_read_pointer]);
  assign beats_held = beats_in_flight + 3'(skid_count);
  assign beats_reserved = 4'(beats_held) + 4'(pad_pending);
  assign headers_held = 3'(headers_in_flight) + 3'(skid_headers);
  assign pad_room = (fbuf_free > 8'(beats_held)) & (pbuf_free > 8'(beats_held));
  assign room_without_push = (fbuf_free > 8'(beats_reserved)) & (pbuf_free > 8'(beats_reserved)) & (cmd_free > 4'(headers_held));
  assign room_after_push = (fbuf_free > 8'(beats_reserved) + 8'd1) & (pbuf_free > 8'(beats_reserved) + 8'd1) & (cmd_free > 4'(headers_held) + 4'(rx_tuser[0]));

  // FRAMING
  // A frame that ends early (tlast before its length, or a start of frame
  // inside the body) is closed here without pad beats. The count of beats
  // missing rides with the beat that showed the end, and stage 3 makes the
  // pad beats only if the frame was accepted.
  logic       frame_body;
  logic [6:0] frame_remaining;
  logic       frame_poison;
  logic       final_beat;
  logic       start_header;
  logic       drop_beat;
  logic       body_beat;
  logic       early_last;
  logic       stage1_take;
  logic [6:0] pads_before;
  logic [6:0] pads_after;

  assign final_beat = frame_remaining == 7'd1;
  assign start_header = head_valid & head_start;
  assign drop_beat = ~frame_body & head_valid & ~head_start;
  assign body_beat = frame_body & head_valid & ~head_start;
  assign early_last = body_beat & head_last & ~final_beat;

  assign stage1_take = (start_header | body_beat) & buffer_room & (command_room | ~start_header) & advance;
  assign pop = drop_beat | stage1_take;

  assign pads_before = (start_header & frame_body) ? frame_remaining : 7'd0;
  assign pads_after = start_header ? ((head_format_ok & head_last) ? head_length[6:0] : 7'd0) : (early_last ? frame_remaining - 7'd1 : 7'd0);

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      frame_body <= 1'b0;
    end else if (stage1_take) begin
      if (start_header) begin
        frame_body <= head_format_ok & ~head_last;
      end else if (final_beat | head_last) begin
        frame_body <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (stage1_take) begin
      if (start_header) begin
        frame_remaining <= head_length[6:0];
        frame_poison <= head_poison;
      end else begin
        frame_remaining <= frame_remaining - 7'd1;
        frame_poison <= frame_poison | head_poison;
      end
    end
  end

  // STAGE 1
  logic       stage1_last;
  logic       stage1_poison;
  logic [6:0] stage1_pads_before;
  logic [6:0] stage1_pads_after;
  logic       stage1_format_ok;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      stage1_valid <= 1'b0;
    end else if (advance) begin
      stage1_valid <= stage1_take;
    end
  end

  // Only a frame's last beat carries poison. A late tlast poisons the beat
  // that completes the length, and a last pad beat is always poisoned.
  always_ff @(posedge gated_clk) begin
    if (stage1_take) begin
      stage1_data <= head_data;
      stage1_header <= start_header;
      stage1_last <= ~start_header & final_beat;
      stage1_poison <= ~start_header & final_beat & (frame_poison | head_poison | ~head_last);
      stage1_pads_before <= pads_before;
      stage1_pads_after <= pads_after;
      stage1_format_ok <= head_format_ok;
    end
  end

  assign stage1_load = stage1_valid & advance;
  assign lookup_chain = stage1_data[23:16];

  // STAGE 2
  logic [511:0] stage2_data;
  logic         stage2_last;
  logic         stage2_poison;
  logic [6:0]   stage2_pads_before;
  logic [6:0]   stage2_pads_after;
  logic         stage2_format_ok;
  logic         stage2_in_range;
  logic         stage2_offset_ok;
  logic         stage2_enable;
  logic         stage2_tail;
  logic [15:0]  stage2_successor;
  logic [41:0]  stage2_base;     // line address

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      stage2_valid <= 1'b0;
    end else if (advance) begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (stage1_load) begin
      stage2_data <= stage1_data;
      stage2_header <= stage1_header;
      stage2_last <= stage1_last;
      stage2_poison <= stage1_poison;
      stage2_pads_before <= stage1_pads_before;
      stage2_pads_after <= stage1_pads_after;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (stage1_load & stage1_header) begin
      stage2_format_ok <= stage1_format_ok;
      stage2_in_range <= 32'(lookup_chain) < CHAIN_COUNT;
      stage2_offset_ok <= stage1_data[101:96] == 6'd0;
      stage2_enable <= lookup_enable;
      stage2_tail <= lookup_tail;
      stage2_successor <= lookup_successor;
      stage2_base <= lookup_base;
    end
  end

  assign stage2_load = stage2_valid & advance;
  assign stage2_digest = stage2_data[95:64];

  // ADDRESS
  logic [6:0]       stage2_length;
  logic [47:6]      address_lines;
  logic [49:6]      end_lines;
  logic             overflow;
  logic             crosses_page;
  logic             static_ok;
  logic [CHAIN_COUNT-1:0] stage2_select;

  assign stage2_length = stage2_data[30:24];
  assign address_lines = stage2_base + stage2_data[143:102];
  assign end_lines = 44'(stage2_base) + 44'(stage2_data[143:102]) + 44'(stage2_length);
  assign overflow = end_lines > 44'h400_0000_0000;
  assign crosses_page = (7'(address_lines[11:6]) + stage2_length) > 7'd64;
  assign static_ok = stage2_format_ok & stage2_in_range & stage2_offset_ok & stage2_enable & ~overflow;

  always_comb begin
    for (int c = 0; c < CHAIN_COUNT; c++) begin
      stage2_select[c] = stage2_data[23:16] == 8'(c);
    end
  end

  // STAGE 3
  logic [511:0]           stage3_data;
  logic                   stage3_last;
  logic                   stage3_poison;
  logic [6:0]             stage3_pads_before;
  logic [6:0]             stage3_pads_after;
  logic                   stage3_candidate;  // header that passed every check but sequence and active
  logic                   stage3_in_range;
  logic                   stage3_tail;
  logic [15:0]            stage3_successor;
  logic [47:6]            stage3_address;
  logic [1:0]             stage3_bursts;
  logic [CHAIN_COUNT-1:0] stage3_select;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      stage3_valid <= 1'b0;
      stage3_candidate <= 1'b0;
    end else if (advance) begin
      stage3_valid <= stage2_valid;
      stage3_candidate <= stage2_valid & stage2_header & static_ok;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (stage2_load) begin
      stage3_data <= stage2_data;
      stage3_header <= stage2_header;
      stage3_last <= stage2_last;
      stage3_poison <= stage2_poison;
      stage3_pads_after <= stage2_pads_after;
    end
  end

  // The pads owed before a header are given up once they are made.
  always_ff @(posedge gated_clk) begin
    if (stage2_load) begin
      stage3_pads_before <= stage2_pads_before;
    end else if (pad_from_header & pad_room) begin
      stage3_pads_before <= '0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (stage2_load & stage2_header) begin
      stage3_in_range <= stage2_in_range;
      stage3_tail <= stage2_tail;
      stage3_successor <= stage2_successor;
      stage3_address <= address_lines;
      stage3_bursts <= crosses_page ? 2'd2 : 2'd1;
      stage3_select <= stage2_in_range ? stage2_select : '0;
    end
  end

  // ORDER CHECK AND HOLD
  logic header_valid;
  logic header_judged;
  logic header_ok;
  logic quota_met;
  logic accept;

  assign match_select = stage3_select;
  assign match_sequence = stage3_data[63:32];
  assign check_select = stage3_select;
  assign check_sequence = stage3_data[63:32];
  assign header_valid = stage3_valid & stage3_header;
  assign header_judged = header_valid & ~pad_pending;
  assign header_ok = stage3_candidate & sequence_match & check_ok;
  assign quota_met = |(quota_ok & stage3_select);
  assign hold = pad_pending | (header_ok & ~(free_ok & quota_met));
  assign accept = header_ok & free_ok & quota_met & ~pad_pending;

  assign header_accept = accept;
  assign header_reject = header_judged & stage3_in_range & ~header_ok;
  assign header_bad_chain = header_judged & ~stage3_in_range;

  // FRAME STATE
  logic                   frame_pass;
  logic [7:0]             frame_record;
  logic [CHAIN_COUNT-1:0] frame_select;
  logic                   frame_tail;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      frame_pass <= 1'b0;
    end else if (header_valid & advance) begin
      frame_pass <= accept;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (accept) begin
      frame_record <= next_index;
      frame_select <= stage3_select;
      frame_tail <= stage3_tail;
    end
  end

  // PAD BEATS
  // An accepted frame that ended early is closed by pad beats into stage 4,
  // while stage 3 and everything behind it hold. Pads owed before a header
  // come first, and pads owed after a beat follow it as it leaves.
  logic       stage3_pass;
  logic [6:0] pad_remaining;
  logic       pad_from_header;
  logic [6:0] pad_count;
  logic       pad_valid;
  logic       pad_last;

  assign pad_from_header = stage3_valid & stage3_header & (stage3_pads_before != 7'd0) & frame_pass & (pad_remaining == 7'd0);
  assign pad_pending = (pad_remaining != 7'd0) | pad_from_header;
  assign pad_count = pad_from_header ? stage3_pads_before : pad_remaining;
  assign pad_valid = pad_pending & pad_room;
  assign pad_last = pad_count == 7'd1;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      pad_remaining <= '0;
    end else if (pad_valid) begin
      pad_remaining <= pad_count - 7'd1;
    end else if (stage3_pass) begin
      pad_remaining <= stage3_pads_after;
    end
  end

  // VERDICT
  assign stage3_pass = stage3_valid & advance & (stage3_header ? accept : frame_pass);
  assign verdict_valid = pad_valid ? pad_last : stage3_valid & ~stage3_header & stage3_last & frame_pass & ~pad_pending;
  assign verdict_record = frame_record;
  assign verdict_corrupt = pad_valid | stage3_poison | crc_mismatch;
  assign corrupt_valid = verdict_valid & verdict_corrupt;
  assign corrupt_select = frame_select;

  // COMMAND AND ALLOCATION
  assign cmd_valid = accept;
  assign cmd_addr = {stage3_address, 6'd0};
  assign cmd_beats = stage3_data[30:24];
  assign cmd_chain = stage3_data[23:16];

  assign alloc_valid = accept;
  assign alloc_chain = stage3_data[23:16];
  assign alloc_seq = stage3_data[63:32];
  assign alloc_length = stage3_data[30:24];
  assign alloc_tag = stage3_data[223:160];
  assign alloc_tail = stage3_tail;
  assign alloc_bursts = stage3_bursts;

  // HEADER REWRITE
  logic [511:0] rewritten;

  assign rewritten = {stage3_data[511:224], next_index, next_generation, stage3_data[23:16], epoch, stage3_data[63:32], stage3_successor, stage3_data[143:0]};

  // STAGE 4
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      stage4_valid <= 1'b0;
    end else begin
      stage4_valid <= stage3_pass | pad_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (pad_valid) begin
      beat_data <= '0;
      beat_header <= 1'b0;
      beat_last <= pad_last;
      beat_poison <= pad_last;
      beat_pad <= 1'b1;
      beat_forward <= ~frame_tail;
    end else if (stage3_pass) begin
      beat_data <= stage3_header ? rewritten : stage3_data;
      beat_header <= stage3_header;
      beat_last <= stage3_last;
      beat_poison <= stage3_last & verdict_corrupt;
      beat_pad <= 1'b0;
      beat_forward <= stage3_header ? ~stage3_tail : ~frame_tail;
    end
  end

  assign beat_valid = stage4_valid;

  // BUSY
  // The clock also runs while rx_ready is low, so that it rises as soon as
  // the buffers have drained.
  assign unit_busy = (skid_count != 2'd0) | stage1_valid | stage2_valid | stage3_valid | stage4_valid | (pad_remaining != 7'd0) | ~rx_ready;

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(push && skid_count == 2'd2 && !pop));
      assert (!(header_accept && header_reject));
      assert (!(stage3_valid && stage3_header && stage3_last));
    end
  end

endmodule
