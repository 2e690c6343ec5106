// Power-up with both resets held together, then watch the control outputs for unknowns.
`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam realtime CLK_PERIOD = 0.943;
  localparam realtime APB_PERIOD = 10.0;
  localparam int      RESET_APB_CYCLES = 4;     // the full reset's minimum length
  localparam int      SETTLE_CYCLES = 4;        // clk cycles after the release before the watch
  localparam int      WATCH_CYCLES = 400;

  // PORTS
  // Every input is held low: no valid, no ready, no APB access, scan off.
  logic         clk = 1'b0;
  logic         apb_clk = 1'b0;
  logic         rst_n = 1'b0;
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

  rotuma_crf dut (.*);

  // CLOCKS
  // The APB clock starts a third of a core period late, so the two never share an edge.
  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(CLK_PERIOD / 3.0);
    forever #(APB_PERIOD / 2.0) apb_clk = ~apb_clk;
  end

  // CONTROL OUTPUTS
  localparam int SIGNALS = 14;
  localparam string NAMES [SIGNALS] = '{
    "rx_tready", "ack_in_tready", "fwd_tvalid", "fwd_tlast", "fwd_tuser[0]", "fwd_tuser[1]",
    "ack_out_tvalid", "axi_awvalid", "axi_wvalid", "axi_wlast", "axi_bready", "cpl_tvalid",
    "apb_pready", "apb_pslverr"
  };

  function automatic logic [SIGNALS-1:0] controls();
    return {apb_pslverr, apb_pready,
            cpl_tvalid, axi_bready, axi_wlast, axi_wvalid, axi_awvalid, ack_out_tvalid,
            fwd_tuser[1], fwd_tuser[0], fwd_tlast, fwd_tvalid, ack_in_tready, rx_tready};
  endfunction

  // RESET AND WATCH
  initial begin
    logic [SIGNALS-1:0] sample;
    int                 unknown [SIGNALS];
    int                 failed;

    foreach (unknown[i])
      unknown[i] = 0;

    #(RESET_APB_CYCLES * APB_PERIOD);
    rst_n = 1'b1;
    apb_rst_n = 1'b1;

    repeat (SETTLE_CYCLES) @(posedge clk);
    for (int cycle = 0; cycle < WATCH_CYCLES; cycle++) begin
      @(negedge clk);
      sample = controls();
      for (int i = 0; i < SIGNALS; i++) begin
        if ($isunknown(sample[i])) begin
          if (unknown[i] == 0)
            $display("%s unknown at %0t, cycle %0d of the watch", NAMES[i], $realtime, cycle);
          unknown[i]++;
        end
      end
    end

    failed = 0;
    foreach (unknown[i])
      failed += (unknown[i] != 0);
    if (failed == 0)
      $display("RESET XCHECK PASS %0d outputs known for %0d cycles", SIGNALS, WATCH_CYCLES);
    else
      $error("RESET XCHECK FAIL %0d of %0d outputs unknown after the reset", failed, SIGNALS);
    $finish;
  end

endmodule
