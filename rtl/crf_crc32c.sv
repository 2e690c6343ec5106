// CRC32C of the payload, 512 bits a cycle, checked at the last beat of a frame.
module crf_crc32c (
  input  logic         clk,
  input  logic         scan_en,

  // STAGE 1
  input  logic         stage1_valid,
  input  logic         stage1_load,
  input  logic [511:0] stage1_data,

  // STAGE 2
  input  logic         stage2_valid,
  input  logic         stage2_load,
  input  logic         stage2_header,
  input  logic [31:0]  stage2_digest,

  // STAGE 3
  output logic         crc_mismatch
);

  // CONSTANTS
  localparam logic [31:0] POLYNOMIAL = 32'h82F63B78;  // 0x1EDC6F41 reflected
  localparam logic [31:0] SEED = 32'hFFFFFFFF;

  function automatic logic [31:0] shift_zero(input logic [31:0] value);
    shift_zero = (value >> 1) ^ (value[0] ? POLYNOMIAL : 32'h0);
  endfunction

  // Row r of the beat matrix. Data bit j enters the register as the polynomial
  // and is then shifted through the 511 - j bits that follow it in the beat.
  function automatic logic [511:0] beat_row(input logic [4:0] row);
    logic [31:0] column;
    column = POLYNOMIAL;
    for (int j = 511; j >= 0; j--) begin
      beat_row[j] = column[row];
      column = shift_zero(column);
    end
  endfunction

  // CLOCK GATE
  logic gated_clk;

  crf_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (stage1_valid | stage2_valid),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // MATRICES
  logic [31:0] beat_partial;
  logic [31:0] state_advance;
  logic [31:0] partial;
  logic [31:0] state;

  // The advance of the state over 512 zero bits uses the beat matrix's low 32
  // columns, because the state and the first data word enter the register alike.
  for (genvar r = 0; r < 32; r++) begin : g_row
    localparam logic [511:0] ROW = beat_row(5'(r));

    assign beat_partial[r] = ^(stage1_data & ROW);
    assign state_advance[r] = ^(state & ROW[31:0]);
  end

  // STAGE 2 PARTIAL
  always_ff @(posedge gated_clk) begin
    if (stage1_load) begin
      partial <= beat_partial;
    end
  end

  // STAGE 3 STATE
  logic [31:0] digest;

  always_ff @(posedge gated_clk) begin
    if (stage2_load) begin
      if (stage2_header) begin
        state <= SEED;
        digest <= stage2_digest;
      end else begin
        state <= state_advance ^ partial;
      end
    end
  end

  // COMPARE
  assign crc_mismatch = (state ^ SEED) != digest;

endmodule
