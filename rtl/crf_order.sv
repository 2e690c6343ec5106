// Chain contexts, the stage 3 order check and the chain registers.
module crf_order #(
  parameter int CHAIN_COUNT = 16
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  // STAGE 1 LOOKUP
  input  logic [7:0]             lookup_chain,
  output logic                   lookup_enable,
  output logic                   lookup_tail,
  output logic [15:0]            lookup_successor,
  output logic [41:0]            lookup_base,     // line address, byte address >> 6

  // STAGE 3 CHECK AND UPDATE
  input  logic [CHAIN_COUNT-1:0] match_select,
  input  logic [31:0]            match_sequence,
  output logic                   sequence_match,
  input  logic                   stage3_valid,
  input  logic [CHAIN_COUNT-1:0] check_select,
  input  logic [31:0]            check_sequence,
  output logic                   check_ok,
  input  logic                   header_accept,
  input  logic                   header_reject,
  input  logic                   header_bad_chain,
  input  logic                   corrupt_valid,
  input  logic [CHAIN_COUNT-1:0] corrupt_select,

  // STOPS FROM THE RECORDS
  input  logic                   stop_valid,
  input  logic [7:0]             stop_chain,
  input  logic [1:0]             stop_cause,

  // REGISTER BUS
  input  logic                   reg_valid,
  input  logic                   reg_write,
  input  logic [11:0]            reg_addr,
  input  logic [31:0]            reg_wdata,
  input  logic [3:0]             reg_wstrb,
  output logic [31:0]            reg_rdata
);

  // CHAIN STATE
  logic                   enable [CHAIN_COUNT];
  logic                   tail [CHAIN_COUNT];
  logic                   active [CHAIN_COUNT];
  logic [1:0]             cause [CHAIN_COUNT];
  logic [31:0]            expected [CHAIN_COUNT];
  logic [15:0]            successor [CHAIN_COUNT];
  logic [41:0]            base [CHAIN_COUNT];
  logic [31:0]            accepted [CHAIN_COUNT];
  logic [31:0]            discarded [CHAIN_COUNT];
  logic [31:0]            digest_errors [CHAIN_COUNT];
  logic [31:0]            bad_chain;
  logic [CHAIN_COUNT-1:0] active_flags;

  always_comb begin
    for (int c = 0; c < CHAIN_COUNT; c++) begin
      active_flags[c] = active[c];
    end
  end

  // CLOCK GATE
  logic reset_copy;
  logic count_pending;
  logic gated_clk;

  always_ff @(posedge clk) begin
    reset_copy <= reset;
  end

  // The ingress raises a corrupt verdict on the last pad beat of a frame,
  // which may leave stage 3 while stage 3 itself is empty, so the verdict
  // opens the gate on its own.
  crf_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (reset_copy | reg_valid | stop_valid | stage3_valid | corrupt_valid | count_pending),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // LOOKUP
  always_comb begin
    lookup_enable = 1'b0;
    lookup_tail = 1'b0;
    lookup_successor = '0;
    lookup_base = '0;
    for (int c = 0; c < CHAIN_COUNT; c++) begin
      if (lookup_chain == 8'(c)) begin
        lookup_enable = enable[c];
        lookup_tail = tail[c];
        lookup_successor = successor[c];
        lookup_base = base[c];
      end
    end
  end

  // ORDER CHECK
  // Both the expected sequence and the active flag are read live in stage 3,
  // so a header is judged against an APB write or an advance that landed at
  // any edge before, and a corrupt verdict stops a header that follows its
  // frame directly.
  logic [31:0] matched_expected;

  always_comb begin
    matched_expected = '0;
    for (int c = 0; c < CHAIN_COUNT; c++) begin
      matched_expected = matched_expected | ({32{match_select[c]}} & expected[c]);
    end
  end

  assign sequence_match = matched_expected == match_sequence;
  assign check_ok = |(check_select & active_flags);

  // REGISTER DECODE
  logic [5:0] register_line;
  logic [5:0] register_chain;
  logic [2:0] register_field;
  logic       chain_hit;
  logic       bad_chain_hit;
  logic       chain_write;
  logic [31:0] byte_mask;

  assign register_line = reg_addr[10:5];
  assign register_chain = register_line - 6'd8;
  assign register_field = reg_addr[4:2];
  assign chain_hit = ~reg_addr[11] & (register_line >= 6'd8) & (32'(register_chain) < CHAIN_COUNT);
  assign bad_chain_hit = reg_addr[11:2] == 10'h006;
  assign chain_write = reg_valid & reg_write & chain_hit;
  assign byte_mask = {{8{reg_wstrb[3]}}, {8{reg_wstrb[2]}}, {8{reg_wstrb[1]}}, {8{reg_wstrb[0]}}};

  // CONTEXT UPDATE
  logic [31:0] next_sequence;

  assign next_sequence = check_sequence + 32'd1;

  // A stop overrides a control write in the same cycle and records its own
  // cause. A control write without a stop sets active and clears the cause.
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      for (int c = 0; c < CHAIN_COUNT; c++) begin
        enable[c] <= 1'b0;
        tail[c] <= 1'b0;
        active[c] <= 1'b0;
        cause[c] <= 2'd0;
        expected[c] <= '0;
        successor[c] <= '0;
        base[c] <= '0;
      end
    end else begin
      for (int c = 0; c < CHAIN_COUNT; c++) begin
        logic        selected;
        logic        write_control;
        logic        digest_stop;
        logic        record_stop;
        logic [31:0] sequence_value;

        selected = chain_write & (register_chain == 6'(c));
        write_control = selected & (register_field == 3'd0) & reg_wstrb[0];
        digest_stop = corrupt_valid & corrupt_select[c];
        record_stop = stop_valid & (stop_chain == 8'(c));

        if (write_control) begin
          enable[c] <= reg_wdata[0];
          tail[c] <= reg_wdata[1];
        end

        if (digest_stop | record_stop) begin
          active[c] <= 1'b0;
          cause[c] <= digest_stop ? 2'd1 : stop_cause;
        end else if (write_control) begin
          active[c] <= reg_wdata[2];
          cause[c] <= 2'd0;
        end

        sequence_value = (header_accept & check_select[c]) ? next_sequence : expected[c];
        if (selected & (register_field == 3'd1)) begin
          expected[c] <= (sequence_value & ~byte_mask) | (reg_wdata & byte_mask);
        end else begin
          expected[c] <= sequence_value;
        end

        if (selected & (register_field == 3'd2)) begin
          successor[c] <= (successor[c] & ~byte_mask[15:0]) | (reg_wdata[15:0] & byte_mask[15:0]);
        end

        if (selected & (register_field == 3'd3)) begin
          base[c][25:0] <= (base[c][25:0] & ~byte_mask[31:6]) | (reg_wdata[31:6] & byte_mask[31:6]);
        end
        if (selected & (register_field == 3'd4)) begin
          base[c][41:26] <= (base[c][41:26] & ~byte_mask[15:0]) | (reg_wdata[15:0] & byte_mask[15:0]);
        end
      end
    end
  end

  // COUNT EVENTS
  // Counters are incremented one cycle after the event to keep the adder off
  // the stage 3 path. At most one event comes in a cycle, since stage 3 holds
  // one beat.
  logic                   count_accept;
  logic                   count_discard;
  logic                   count_digest;
  logic                   count_bad_chain;
  logic [CHAIN_COUNT-1:0] count_select;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      count_accept <= 1'b0;
      count_discard <= 1'b0;
      count_digest <= 1'b0;
      count_bad_chain <= 1'b0;
    end else begin
      count_accept <= header_accept;
      count_discard <= header_reject;
      count_digest <= corrupt_valid;
      count_bad_chain <= header_bad_chain;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (header_accept | header_reject | corrupt_valid) begin
      count_select <= corrupt_valid ? corrupt_select : check_select;
    end
  end

  assign count_pending = count_accept | count_discard | count_digest | count_bad_chain;

  // COUNTERS
  logic [31:0] count_operand;
  logic [31:0] count_sum;

  always_comb begin
    count_operand = count_bad_chain ? bad_chain : 32'd0;
    for (int c = 0; c < CHAIN_COUNT; c++) begin
      count_operand = count_operand | ({32{count_select[c] & count_accept}} & accepted[c]);
      count_operand = count_operand | ({32{count_select[c] & count_discard}} & discarded[c]);
      count_operand = count_operand | ({32{count_select[c] & count_digest}} & digest_errors[c]);
    end
  end

  assign count_sum = count_operand + 32'd1;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      bad_chain <= '0;
      for (int c = 0; c < CHAIN_COUNT; c++) begin
        accepted[c] <= '0;
        discarded[c] <= '0;
        digest_errors[c] <= '0;
      end
    end else begin
      if (count_bad_chain) begin
        bad_chain <= count_sum;
      end
      for (int c = 0; c < CHAIN_COUNT; c++) begin
        if (count_accept & count_select[c]) begin
          accepted[c] <= count_sum;
        end
        if (count_discard & count_select[c]) begin
          discarded[c] <= count_sum;
        end
        if (count_digest & count_select[c]) begin
          digest_errors[c] <= count_sum;
        end
      end
    end
  end

  // REGISTER READ
  logic [31:0] read_value;

  always_comb begin
    read_value = bad_chain_hit ? bad_chain : 32'd0;
    for (int c = 0; c < CHAIN_COUNT; c++) begin
      if (chain_hit & (register_chain == 6'(c))) begin
        case (register_field)
          3'd0: read_value = {26'd0, cause[c], 1'b0, active[c], tail[c], enable[c]};
          3'd1: read_value = expected[c];
          3'd2: read_value = {16'd0, successor[c]};
          3'd3: read_value = {base[c][25:0], 6'd0};
          3'd4: read_value = {16'd0, base[c][41:26]};
          3'd5: read_value = accepted[c];
          3'd6: read_value = discarded[c];
          default: read_value = digest_errors[c];
        endcase
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      reg_rdata <= '0;
    end else if (reg_valid) begin
      reg_rdata <= reg_write ? 32'd0 : read_value;
    end
  end

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (32'(header_accept) + 32'(header_reject) + 32'(header_bad_chain) + 32'(corrupt_valid) <= 1);
    end
  end

endmodule
