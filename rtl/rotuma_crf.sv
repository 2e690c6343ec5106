// Chain-replication forwarding unit of one 400G port.
module rotuma_crf #(
    parameter int CHAIN_COUNT = 8
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         apb_clk,
    input  logic         apb_rst_n,

    // TRANSPORT IN
    input  logic [511:0] rx_tdata,
    input  logic         rx_tvalid,
    input  logic         rx_tlast,
    input  logic [1:0]   rx_tuser,
    output logic         rx_tready,

    // ACKNOWLEDGMENT IN
    input  logic [63:0]  ack_in_tdata,
    input  logic         ack_in_tvalid,
    output logic         ack_in_tready,

    // FORWARD
    output logic [511:0] fwd_tdata,
    output logic         fwd_tvalid,
    output logic         fwd_tlast,
    output logic [1:0]   fwd_tuser,
    input  logic         fwd_tready,

    // ACKNOWLEDGMENT OUT
    output logic [63:0]  ack_out_tdata,
    output logic         ack_out_tvalid,
    input  logic         ack_out_tready,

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
    input  logic [1:0]   axi_bresp,
    input  logic         axi_bvalid,
    output logic         axi_bready,

    // COMPLETION
    output logic [127:0] cpl_tdata,
    output logic         cpl_tvalid,
    input  logic         cpl_tready,

    // APB4
    input  logic         apb_psel,
    input  logic         apb_penable,
    input  logic         apb_pwrite,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [11:0]  apb_paddr,       // bits 1:0 ignored
    input  logic [31:0]  apb_pwdata,
    input  logic [3:0]   apb_pstrb,
    input  logic [2:0]   apb_pprot,       // not used
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [31:0]  apb_prdata,
    output logic         apb_pready,
    output logic         apb_pslverr,

    // TEST
    input  logic         scan_en,
    input  logic         scan_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0]  scan_in,         // read once the chains are stitched
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [15:0]  scan_out
);

    // RESETS AND PORT GATE
    logic       core_reset;
    logic       full_reset;
    logic       apb_reset;
    logic       port_run;
    logic [7:0] epoch;
    logic [7:0] tag_epoch;
    logic       epoch_write;
    logic [7:0] epoch_value;
    logic       drain_busy;

    // STREAM OUTPUTS BEFORE THE GATE
    logic rx_ready;
    logic ack_in_ready;
    logic fwd_valid;
    logic ack_out_valid;
    logic cpl_valid;

    // FRONT END TO BUFFERS
    logic         beat_valid;
    logic [511:0] beat_data;
    logic         beat_header;
    logic         beat_last;
    logic         beat_poison;
    logic         beat_pad;
    logic         beat_forward;
    logic         cmd_valid;
    logic [47:0]  cmd_addr;
    logic [6:0]   cmd_beats;
    logic [7:0]   cmd_chain;
    logic [7:0]   fbuf_free;
    logic [7:0]   pbuf_free;
    logic [3:0]   cmd_free;

    // FRONT END AND RECORDS
    logic                   alloc_valid;
    logic [7:0]             alloc_chain;
    logic [31:0]            alloc_seq;
    logic [6:0]             alloc_length;
    logic [63:0]            alloc_tag;
    logic                   alloc_tail;
    logic [1:0]             alloc_bursts;
    logic                   verdict_valid;
    logic [7:0]             verdict_record;
    logic                   verdict_corrupt;
    logic                   free_ok;
    logic [CHAIN_COUNT-1:0] quota_ok;
    logic [7:0]             next_index;
    logic [7:0]             next_generation;
    logic                   stop_valid;
    logic [7:0]             stop_chain;
    logic [1:0]             stop_cause;
    logic [8:0]             free_count;

    // WITHIN THE FRONT END
    logic [7:0]             lookup_chain;
    logic                   lookup_enable;
    logic                   lookup_tail;
    logic [15:0]            lookup_successor;
    logic [41:0]            lookup_base;
    logic [CHAIN_COUNT-1:0] match_select;
    logic [31:0]            match_sequence;
    logic                   sequence_match;
    logic                   stage3_valid;
    logic [CHAIN_COUNT-1:0] check_select;
    logic [31:0]            check_sequence;
    logic                   check_ok;
    logic                   header_accept;
    logic                   header_reject;
    logic                   header_bad_chain;
    logic                   corrupt_valid;
    logic [CHAIN_COUNT-1:0] corrupt_select;
    logic                   stage1_valid;
    logic                   stage1_load;
    logic [511:0]           stage1_data;
    logic                   stage2_valid;
    logic                   stage2_load;
    logic                   stage2_header;
    logic [31:0]            stage2_digest;
    logic                   crc_mismatch;

    // RESPONSES, ACKNOWLEDGMENTS AND RETIREMENT
    logic         resp_valid;
    logic [7:0]   resp_chain;
    logic         resp_error;
    logic         ackin_valid;
    logic [63:0]  ackin_tag;
    logic         relay_open;
    logic         retire_valid;
    logic         retire_ready;
    logic         retire_ack;
    logic [63:0]  retire_ack_tag;
    logic [127:0] retire_completion;

    // REGISTER HANDSHAKE AND BUS
    logic        apb_request;
    logic        held_write;
    logic [11:2] held_addr;
    logic [31:0] held_wdata;
    logic [3:0]  held_wstrb;
    logic        core_ack;
    logic [31:0] response_rdata;
    logic        response_error;
    logic        reg_valid;
    logic        reg_write;
    logic [11:0] reg_addr;
    logic [31:0] reg_wdata;
    logic [3:0]  reg_wstrb;
    logic [31:0] order_rdata;
    logic [31:0] records_rdata;
    logic [31:0] ackpath_rdata;

    // FRONT END
    crf_ingress #(.CHAIN_COUNT(CHAIN_COUNT)) u_ingress (
        .clk              (clk),
        .reset            (core_reset),
        .scan_en          (scan_en),
        .port_run         (port_run),
        .rx_tdata         (rx_tdata),
        .rx_tvalid        (rx_tvalid),
        .rx_tlast         (rx_tlast),
        .rx_tuser         (rx_tuser),
        .rx_ready         (rx_ready),
        .fbuf_free        (fbuf_free),
        .pbuf_free        (pbuf_free),
        .cmd_free         (cmd_free),
        .free_ok          (free_ok),
        .quota_ok         (quota_ok),
        .next_index       (next_index),
        .next_generation  (next_generation),
        .epoch            (tag_epoch),
        .lookup_chain     (lookup_chain),
        .lookup_enable    (lookup_enable),
        .lookup_tail      (lookup_tail),
        .lookup_successor (lookup_successor),
        .lookup_base      (lookup_base),
        .match_select     (match_select),
        .match_sequence   (match_sequence),
        .sequence_match   (sequence_match),
        .stage3_valid     (stage3_valid),
        .check_select     (check_select),
        .check_sequence   (check_sequence),
        .check_ok         (check_ok),
        .header_accept    (header_accept),
        .header_reject    (header_reject),
        .header_bad_chain (header_bad_chain),
        .corrupt_valid    (corrupt_valid),
        .corrupt_select   (corrupt_select),
        .stage1_valid     (stage1_valid),
        .stage1_load      (stage1_load),
        .stage1_data      (stage1_data),
        .stage2_valid     (stage2_valid),
        .stage2_load      (stage2_load),
        .stage2_header    (stage2_header),
        .stage2_digest    (stage2_digest),
        .crc_mismatch     (crc_mismatch),
        .beat_valid       (beat_valid),
        .beat_data        (beat_data),
        .beat_header      (beat_header),
        .beat_last        (beat_last),
        .beat_poison      (beat_poison),
        .beat_pad         (beat_pad),
        .beat_forward     (beat_forward),
        .cmd_valid        (cmd_valid),
        .cmd_addr         (cmd_addr),
        .cmd_beats        (cmd_beats),
        .cmd_chain        (cmd_chain),
        .alloc_valid      (alloc_valid),
        .alloc_chain      (alloc_chain),
        .alloc_seq        (alloc_seq),
        .alloc_length     (alloc_length),
        .alloc_tag        (alloc_tag),
        .alloc_tail       (alloc_tail),
        .alloc_bursts     (alloc_bursts),
        .verdict_valid    (verdict_valid),
        .verdict_record   (verdict_record),
        .verdict_corrupt  (verdict_corrupt)
    );

    crf_crc32c u_crc32c (
        .clk           (clk),
        .scan_en       (scan_en),
        .stage1_valid  (stage1_valid),
        .stage1_load   (stage1_load),
        .stage1_data   (stage1_data),
        .stage2_valid  (stage2_valid),
        .stage2_load   (stage2_load),
        .stage2_header (stage2_header),
        .stage2_digest (stage2_digest),
        .crc_mismatch  (crc_mismatch)
    );

    crf_order #(.CHAIN_COUNT(CHAIN_COUNT)) u_order (
        .clk              (clk),
        .reset            (core_reset),
        .scan_en          (scan_en),
        .lookup_chain     (lookup_chain),
        .lookup_enable    (lookup_enable),
        .lookup_tail      (lookup_tail),
        .lookup_successor (lookup_successor),
        .lookup_base      (lookup_base),
        .match_select     (match_select),
        .match_sequence   (match_sequence),
        .sequence_match   (sequence_match),
        .stage3_valid     (stage3_valid),
        .check_select     (check_select),
        .check_sequence   (check_sequence),
        .check_ok         (check_ok),
        .header_accept    (header_accept),
        .header_reject    (header_reject),
        .header_bad_chain (header_bad_chain),
        .corrupt_valid    (corrupt_valid),
        .corrupt_select   (corrupt_select),
        .stop_valid       (stop_valid),
        .stop_chain       (stop_chain),
        .stop_cause       (stop_cause),
        .reg_valid        (reg_valid),
        .reg_write        (reg_write),
        .reg_addr         (reg_addr),
        .reg_wdata        (reg_wdata),
        .reg_wstrb        (reg_wstrb),
        .reg_rdata        (order_rdata)
    );

    // RECORDS
    crf_records #(.CHAIN_COUNT(CHAIN_COUNT)) u_records (
        .clk               (clk),
        .reset             (core_reset),
        .scan_en           (scan_en),
        .epoch             (epoch),
        .alloc_valid       (alloc_valid),
        .alloc_chain       (alloc_chain),
        .alloc_seq         (alloc_seq),
        .alloc_length      (alloc_length),
        .alloc_tag         (alloc_tag),
        .alloc_tail        (alloc_tail),
        .alloc_bursts      (alloc_bursts),
        .free_ok           (free_ok),
        .quota_ok          (quota_ok),
        .next_index        (next_index),
        .next_generation   (next_generation),
        .free_count        (free_count),
        .verdict_valid     (verdict_valid),
        .verdict_record    (verdict_record),
        .verdict_corrupt   (verdict_corrupt),
        .resp_valid        (resp_valid),
        .resp_chain        (resp_chain),
        .resp_error        (resp_error),
        .ackin_valid       (ackin_valid),
        .ackin_tag         (ackin_tag),
        .response_offered  (axi_bvalid),
        .ack_offered       (ack_in_tvalid),
        .relay_open        (relay_open),
        .stop_valid        (stop_valid),
        .stop_chain        (stop_chain),
        .stop_cause        (stop_cause),
        .retire_valid      (retire_valid),
        .retire_ack        (retire_ack),
        .retire_ack_tag    (retire_ack_tag),
        .retire_completion (retire_completion),
        .retire_ready      (retire_ready),
        .reg_valid         (reg_valid),
        .reg_write         (reg_write),
        .reg_addr          (reg_addr),
        .reg_wdata         (reg_wdata),
        .reg_wstrb         (reg_wstrb),
        .reg_rdata         (records_rdata)
    );

    crf_ackpath u_ackpath (
        .clk               (clk),
        .reset             (core_reset),
        .scan_en           (scan_en),
        .ack_in_tdata      (ack_in_tdata),
        .ack_in_tvalid     (ack_in_tvalid),
        .ack_in_tready     (ack_in_ready),
        .relay_open        (relay_open),
        .ackin_valid       (ackin_valid),
        .ackin_tag         (ackin_tag),
        .retire_valid      (retire_valid),
        .retire_ack        (retire_ack),
        .retire_ack_tag    (retire_ack_tag),
        .retire_completion (retire_completion),
        .retire_ready      (retire_ready),
        .ack_out_tdata     (ack_out_tdata),
        .ack_out_tvalid    (ack_out_valid),
        .ack_out_tready    (ack_out_tready),
        .cpl_tdata         (cpl_tdata),
        .cpl_tvalid        (cpl_valid),
        .cpl_tready        (cpl_tready),
        .reg_valid         (reg_valid),
        .reg_write         (reg_write),
        .reg_addr          (reg_addr),
        .reg_wdata         (reg_wdata),
        .reg_wstrb         (reg_wstrb),
        .reg_rdata         (ackpath_rdata)
    );

    // BUFFERS
    crf_fbuf u_fbuf (
        .clk         (clk),
        .reset       (core_reset),
        .scan_en     (scan_en),
        .beat_valid  (beat_valid),
        .beat_data   (beat_data),
        .beat_header (beat_header),
        .beat_last   (beat_last),
        .beat_poison (beat_poison),
        .beat_pad    (beat_pad),
        .beat_forward (beat_forward),
        .fbuf_free   (fbuf_free),
        .fwd_tdata   (fwd_tdata),
        .fwd_valid   (fwd_valid),
        .fwd_tlast   (fwd_tlast),
        .fwd_tuser   (fwd_tuser),
        .fwd_tready  (fwd_tready)
    );

    crf_pbuf #(.CHAIN_COUNT(CHAIN_COUNT)) u_pbuf (
        .clk         (clk),
        .reset       (core_reset),
        .full_reset  (full_reset),
        .scan_en     (scan_en),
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

    // CONTROL
    crf_reset_ctrl u_reset_ctrl (
        .clk         (clk),
        .apb_clk     (apb_clk),
        .rst_n       (rst_n),
        .apb_rst_n   (apb_rst_n),
        .scan_mode   (scan_mode),
        .drain_busy  (drain_busy),
        .epoch_write (epoch_write),
        .epoch_value (epoch_value),
        .core_reset  (core_reset),
        .full_reset  (full_reset),
        .apb_reset   (apb_reset),
        .port_run    (port_run),
        .epoch       (epoch),
        .tag_epoch   (tag_epoch)
    );

    crf_apb u_apb (
        .apb_clk        (apb_clk),
        .apb_reset      (apb_reset),
        .scan_en        (scan_en),
        .apb_psel       (apb_psel),
        .apb_penable    (apb_penable),
        .apb_pwrite     (apb_pwrite),
        .apb_paddr      (apb_paddr[11:2]),
        .apb_pwdata     (apb_pwdata),
        .apb_pstrb      (apb_pstrb),
        .apb_prdata     (apb_prdata),
        .apb_pready     (apb_pready),
        .apb_pslverr    (apb_pslverr),
        .apb_request    (apb_request),
        .held_write     (held_write),
        .held_addr      (held_addr),
        .held_wdata     (held_wdata),
        .held_wstrb     (held_wstrb),
        .core_ack       (core_ack),
        .response_rdata (response_rdata),
        .response_error (response_error)
    );

    crf_regs #(.CHAIN_COUNT(CHAIN_COUNT)) u_regs (
        .clk            (clk),
        .full_reset     (full_reset),
        .scan_en        (scan_en),
        .core_reset     (core_reset),
        .epoch          (epoch),
        .free_count     (free_count),
        .apb_request    (apb_request),
        .held_write     (held_write),
        .held_addr      (held_addr),
        .held_wdata     (held_wdata),
        .held_wstrb     (held_wstrb),
        .core_ack       (core_ack),
        .response_rdata (response_rdata),
        .response_error (response_error),
        .epoch_write    (epoch_write),
        .epoch_value    (epoch_value),
        .reg_valid      (reg_valid),
        .reg_write      (reg_write),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_wstrb      (reg_wstrb),
        .order_rdata    (order_rdata),
        .records_rdata  (records_rdata),
        .ackpath_rdata  (ackpath_rdata)
    );

    // STREAM PORT GATE
    // A core reset drops every stream valid and ready from the cycle before
    // it acts. The AXI4 master is left ungated for the drain.
    assign rx_tready      = rx_ready & port_run;
    assign ack_in_tready  = ack_in_ready & port_run;
    assign fwd_tvalid     = fwd_valid & port_run;
    assign ack_out_tvalid = ack_out_valid & port_run;
    assign cpl_tvalid     = cpl_valid & port_run;

    // SCAN
    // The chains are stitched after placement.
    assign scan_out = '0;

endmodule
