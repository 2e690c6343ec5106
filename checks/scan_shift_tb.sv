// Flushes a random pattern through every scan chain of the stitched netlist.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int      CHAINS = 16;
  localparam int      EXTRA_BITS = 200;    // compared beyond the first bit out of each chain
  localparam realtime PERIOD = 10.0;

  // PORTS
  logic         clk = 1'b0;
  logic         apb_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         apb_rst_n = 1'b1;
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
  logic         scan_en = 1'b1;
  logic         scan_mode = 1'b1;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  rotuma_crf dut (.*);

  // CLOCKS
  // The two clocks run in phase, which is safe because no chain mixes them.
  always #(PERIOD / 2.0) clk = ~clk;
  always #(PERIOD / 2.0) apb_clk = ~apb_clk;

  // CHAIN LENGTHS
  int    lengths [CHAINS];
  string chain_file;

  task automatic read_lengths();
    int    handle;
    int    index;
    int    length;
    int    found;
    string line;
    string clock;

    found = 0;
    handle = $fopen(chain_file, "r");
    if (handle == 0)
      $fatal(1, "scan shift: cannot open %s", chain_file);
    while ($fgets(line, handle)) begin
      if ($sscanf(line, "chain %d clock %s length %d", index, clock, length) == 3) begin
        if (index < 0 || index >= CHAINS)
          $fatal(1, "scan shift: chain %0d is outside 0 to %0d", index, CHAINS - 1);
        lengths[index] = length;
        found++;
      end
    end
    $fclose(handle);
    if (found != CHAINS)
      $fatal(1, "scan shift: %s lists %0d chains, not %0d", chain_file, found, CHAINS);
  endtask

  // FLUSH
  initial begin
    int      longest;
    int      cycles;
    int      compared [CHAINS];
    int      wrong [CHAINS];
    int      unknown [CHAINS];
    int      failed;
    bit      pattern [CHAINS][$];
    logic    expected;
    logic    seen;
    int      seed;

    if (!$value$plusargs("chains=%s", chain_file))
      $fatal(1, "scan shift: no +chains=FILE");
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    read_lengths();

    longest = 0;
    foreach (lengths[c])
      longest = (lengths[c] > longest) ? lengths[c] : longest;
    cycles = longest + EXTRA_BITS;
    foreach (compared[c]) begin
      compared[c] = 0;
      wrong[c] = 0;
      unknown[c] = 0;
    end

    // Each bit goes in ahead of the edge that takes it, and each bit out is
    // read half a period after an edge. A chain of L flops shows the bit that
    // went in L - 1 edges earlier, inverted once for each flop.
    @(negedge clk);
    for (int edge_index = 0; edge_index < cycles; edge_index++) begin
      for (int c = 0; c < CHAINS; c++) begin
        pattern[c].push_back(1'($urandom));
        scan_in[c] = pattern[c][edge_index];
      end
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (edge_index < lengths[c] - 1)
          continue;
        expected = pattern[c][edge_index - lengths[c] + 1] ^ lengths[c][0];
        seen = scan_out[c];
        compared[c]++;
        if ($isunknown(seen))
          unknown[c]++;
        else if (seen !== expected)
          wrong[c]++;
      end
    end

    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d length %0d compared %0d wrong %0d unknown %0d", c, lengths[c], compared[c], wrong[c], unknown[c]);
      if (compared[c] < EXTRA_BITS || wrong[c] != 0 || unknown[c] != 0)
        failed++;
    end
    if (failed == 0)
      $display("SCAN SHIFT PASS %0d chains", CHAINS);
    else
      $error("SCAN SHIFT FAIL %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
