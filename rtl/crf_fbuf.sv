// Forwarding buffer: every beat of an accepted frame, out to the successor.
module crf_fbuf (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // BEAT STREAM
  input  logic         beat_valid,
  input  logic [511:0] beat_data,
  input  logic         beat_header,
  input  logic         beat_last,
  input  logic         beat_poison,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         beat_pad,       // pad beats arrive with zero data
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         beat_forward,   // low for a tail chain's frames
  output logic [7:0]   fbuf_free,

  // FORWARD STREAM
  output logic         fwd_valid,
  output logic [511:0] fwd_tdata,
  output logic         fwd_tlast,
  output logic [1:0]   fwd_tuser,
  input  logic         fwd_tready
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
    reset_held <= reset;
  end

  // CLOCK GATE
  logic buffer_busy;
  logic gated_clk;

  crf_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (buffer_busy || fwd_valid || beat_valid || reset_held),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // LINE BUFFER
  logic         head_valid;
  logic [511:0] head_data;
  logic [2:0]   head_side;       // header, poison, last
  logic         head_take;
  logic         output_load;

  crf_line_buffer #(
    .SIDE_WIDTH (3)
  ) u_line_buffer (
    .clk       (gated_clk),
    .reset     (reset),
    .read_slot (read_slot),
    .in_valid  (beat_valid && beat_forward),
    .in_data   (beat_data),
    .in_side   ({beat_header, beat_poison, beat_last}),
    .free      (fbuf_free),
    .out_valid (head_valid),
    .out_data  (head_data),
    .out_side  (head_side),
    .out_take  (head_take),
    .busy      (buffer_busy)
  );

  // EGRESS REGISTER
  assign output_load = !fwd_valid || fwd_tready;
  assign head_take = output_load && head_valid;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      fwd_valid <= 1'b0;
      fwd_tlast <= 1'b0;
      fwd_tuser <= '0;
    end else if (output_load) begin
      fwd_valid <= head_valid;
      if (head_valid) begin
        fwd_tlast <= head_side[0];
        fwd_tuser <= {head_side[1], head_side[2]};
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (head_take) begin
      fwd_tdata <= head_data;
    end
  end

endmodule
