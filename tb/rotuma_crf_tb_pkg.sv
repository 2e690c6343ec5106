`timescale 1ns/1ps

package rotuma_crf_tb_pkg;

  localparam int CHAIN_COUNT = 8;
  localparam int RECORDS = 256;

  // CRC32C
  function automatic bit [31:0] crc32c_byte(bit [31:0] crc, bit [7:0] value);
    /*verilator no_inline_task*/
    crc = crc ^ {24'd0, value};
    for (int b = 0; b < 8; b++)
      crc = crc[0] ? ((crc >> 1) ^ 32'h82F63B78) : (crc >> 1);
    return crc;
  endfunction

  function automatic bit [31:0] crc32c_beat(bit [31:0] crc, bit [511:0] data);
    /*verilator no_inline_task*/
    for (int k = 0; k < 64; k++)
      crc = crc32c_byte(crc, data[8*k +: 8]);
    return crc;
  endfunction

  // FRAME KINDS
  localparam int K_GOOD    = 0;
  localparam int K_DIGEST  = 1;
  localparam int K_POISON  = 2;
  localparam int K_EARLY   = 3;
  localparam int K_LATE    = 4;
  localparam int K_TRUNC   = 5;
  localparam int K_VERSION = 6;
  localparam int K_OPCODE  = 7;
  localparam int K_SEQ     = 8;
  localparam int K_ALIGN   = 9;

  // FRAME AS SEEN BY THE MODEL
  class tb_frame;
    int serial;
    bit dead;                  // cut by a reset
    int chain;
    bit [31:0] seq;
    int length;
    bit [47:0] addr;
    bit [63:0] sender_tag;
    bit [511:0] header;
    bit tail;
    bit [15:0] successor;
    bit [7:0] epoch;
    longint header_cycle;

    // payload beats 1..length, stored from index 0
    bit [511:0] data[$];
    bit pad[$];
    longint rx_cycle[$];
    bit [31:0] crc;
    bit poison;
    bit closed;
    bit corrupt;

    // local write
    int bursts;
    int bursts_done;
    bit write_error;
    longint last_response_cycle;
    bit force_error;
    bit [1:0] force_response;

    // record
    bit bound;
    int index;
    int generation;
    int free_generation;       // record generation when the frame completed
    bit forwarded_header;
    bit [63:0] our_tag;
    longint forward_cycle;
    bit ack_taken;
    longint ack_cycle;
    bit ack_unsure;            // an ack came inside a retirement race window
    bit acked_out;
    bit completed;
    longint complete_cycle;
    int status;

    // successor instructions
    bit drop_ack;
    bit ack_with_response;
    bit slow_response;         // write response held past four ticks
    bit hold_response;         // write response held until released
    bit hold_ack;              // acknowledgment held until released

    // ack relay, in cycles, and whether both downstream readies were high over it
    int relay_cycles = -1;
    bit relay_bound;
  endclass

  class tb_burst;
    tb_frame frame;
    int first_beat;            // payload beat number of the burst's first beat, from 1
    int beats;
    bit [47:0] addr;
    int id;
    bit drain;                 // AW accepted after its frame was cut by a core reset
    bit aw_done;               // AW handshake seen
    int w_seen;
    bit [511:0] wdata[$];
    bit [63:0] wstrb[$];
    bit [1:0] response;
    longint due_cycle;
  endclass

  // TRANSPORT SOURCE
  class tb_source;
    bit [31:0]   next_seq[CHAIN_COUNT];
    int unsigned tag_serial;
    bit [511:0]  beat_data[$];
    bit          beat_last[$];
    bit [1:0]    beat_user[$];
    int          beat_gap[$];

    function int urange(int low, int high);
      if (high <= low)
        return low;
      return low + int'($urandom % (high - low + 1));
    endfunction

    function bit [511:0] random_beat();
      bit [511:0] value;
      for (int k = 0; k < 16; k++)
        value[32*k +: 32] = $urandom;
      return value;
    endfunction

    function void add(bit [511:0] data, bit last, bit [1:0] user, int gap_pct);
      beat_data.push_back(data);
      beat_last.push_back(last);
      beat_user.push_back(user);
      beat_gap.push_back((urange(1, 100) <= gap_pct) ? urange(1, 3) : 0);
    endfunction

    // Queues the beats of one frame and returns its sender tag.
    // early_beats, where not negative, sets how many payload beats an early or
    // truncated frame sends; otherwise that count is drawn at random.
    function bit [63:0] build(int chain, int length, bit [47:0] offset, int kind, int gap_pct,
                              bit advance, int field_length, int early_beats = -1);
      bit [511:0] header;
      bit [511:0] payload[$];
      bit [31:0] crc;
      bit [31:0] seq;
      int sent;
      int extra;
      int poison_beat;

      for (int k = 0; k < length; k++)
        payload.push_back(random_beat());
      crc = 32'hFFFF_FFFF;
      foreach (payload[k])
        crc = crc32c_beat(crc, payload[k]);
      seq = next_seq[chain % CHAIN_COUNT];
      tag_serial++;

      header = random_beat();
      header[7:0] = (kind == K_VERSION) ? 8'd2 : 8'd1;
      header[15:8] = (kind == K_OPCODE) ? 8'd3 : 8'd1;
      header[23:16] = 8'(chain);
      header[31:24] = (field_length >= 0) ? 8'(field_length) : 8'(length);
      header[63:32] = (kind == K_SEQ) ? seq + 32'd7 : seq;
      header[95:64] = (kind == K_DIGEST) ? ~crc ^ 32'h0000_0100 : ~crc;
      header[143:96] = (kind == K_ALIGN) ? offset + 48'd32 : offset;
      header[223:160] = {8'hA5, 24'($urandom), 32'(tag_serial)};
      if (advance && chain < CHAIN_COUNT)
        next_seq[chain]++;

      sent = length;
      if (kind == K_EARLY || kind == K_TRUNC)
        sent = (early_beats >= 0) ? early_beats : urange(0, length - 1);
      poison_beat = (kind == K_POISON) ? urange(0, length) : -1;

      add(header, sent == 0 && kind != K_TRUNC, {poison_beat == 0, 1'b1}, gap_pct);
      for (int k = 0; k < sent; k++)
        add(payload[k], k == sent - 1 && kind != K_TRUNC && kind != K_LATE, {poison_beat == k + 1, 1'b0}, gap_pct);
      if (kind == K_LATE) begin
        extra = urange(1, 3);
        for (int k = 0; k < extra; k++)
          add(random_beat(), k == extra - 1, 2'b00, 0);
      end
      return header[223:160];
    endfunction

    function void stray(int count);
      for (int k = 0; k < count; k++)
        add(random_beat(), k == count - 1, 2'b00, 0);
    endfunction
  endclass

endpackage
