// Azulene-CCE top level: reset synchronizers, column units and the five partitions
module azulene_cce
  import cce_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       cfg_clk,
  input  logic                       cfg_rst_n,
  input  logic                       scan_en,
  input  logic                       test_mode,
  input  logic [TOP_CHAINS-1:0]      scan_in,
  output logic [TOP_CHAINS-1:0]      scan_out,

  input  logic                       ring_rx_valid,
  input  logic                       ring_rx_head,
  input  logic                       ring_rx_tail,
  input  logic                       ring_rx_class,
  input  logic [CTX_W-1:0]           ring_rx_ctx,
  input  logic [FLIT_W-1:0]          ring_rx_data,
  input  logic [CRC_W-1:0]           ring_rx_crc,
  output logic [1:0]                 ring_rx_credit,
  output logic [CTX_W-1:0]           ring_rx_credit_ctx,
  output logic                       ring_rx_up,

  output logic                       ring_tx_valid,
  output logic                       ring_tx_head,
  output logic                       ring_tx_tail,
  output logic                       ring_tx_class,
  output logic [CTX_W-1:0]           ring_tx_ctx,
  output logic [FLIT_W-1:0]          ring_tx_data,
  output logic [CRC_W-1:0]           ring_tx_crc,
  input  logic [1:0]                 ring_tx_credit,
  input  logic [CTX_W-1:0]           ring_tx_credit_ctx,
  input  logic                       ring_tx_up,

  input  logic                       host_in_tvalid,
  output logic                       host_in_tready,
  input  logic [FLIT_W-1:0]          host_in_tdata,
  input  logic [BEAT_BYTES-1:0]      host_in_tkeep,
  input  logic                       host_in_tlast,
  input  logic [CTX_W-1:0]           host_in_tuser,

  output logic                       host_out_tvalid,
  input  logic                       host_out_tready,
  output logic [FLIT_W-1:0]          host_out_tdata,
  output logic [BEAT_BYTES-1:0]      host_out_tkeep,
  output logic                       host_out_tlast,
  output logic [HOST_OUT_USER_W-1:0] host_out_tuser,

  input  logic                       cfg_in_valid,
  input  logic [31:0]                cfg_in_data,
  output logic                       cfg_out_valid,
  output logic [31:0]                cfg_out_data
);

  // resets
  logic core_rst_n;
  logic ring_rst_n;

  cce_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  cce_reset_sync u_cfg_reset (
    .clk       (cfg_clk),
    .rst_in_n  (cfg_rst_n),
    .test_mode (test_mode),
    .rst_out_n (ring_rst_n)
  );

  // Scan chains 10 to 15 run through the top's own flops and are stitched
  // after synthesis. Their inputs stay open in the RTL.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TOP_CHAINS-1:10] top_scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  assign top_scan_in = scan_in[TOP_CHAINS-1:10];
  assign scan_out[TOP_CHAINS-1:10] = '0;

  // bus n runs between the partitions n - 1 and n, counting u_sched as 0
  logic [FLIT_W-1:0] e_bus [6];
  logic [FLIT_W-1:0] w_bus [6];

  // ring ingress to the scheduler
  logic                rx_slot_valid;
  logic [SLOT_W-1:0]   rx_slot_id;
  logic [POOLS-1:0]    rx_adv;
  logic [CONTEXTS-1:0] rx_ctx_enabled;
  logic                pool_ready;
  logic [POOLS-1:0]    rx_take;
  logic                rx_arrive_valid;
  logic [SLOT_W-1:0]   rx_arrive_slot;
  logic                rx_arrive_class;
  logic [CTX_W-1:0]    rx_arrive_ctx;
  logic [1:0]          rx_arrive_phase;
  logic [HDR_W-1:0]    rx_arrive_hdr;
  logic                rx_done_valid;
  logic [SLOT_W-1:0]   rx_done_slot;
  logic                rx_done_bad;
  logic                rx_done_mismatch;
  logic                rx_stray;

  // ring egress and the scheduler
  logic [1:0]        eg_credit;
  logic [CTX_W-1:0]  eg_credit_ctx;
  logic              eg_up;
  logic              tx_grant_valid;
  logic [SLOT_W-1:0] tx_grant_slot;
  logic [1:0]        tx_grant_phase;
  logic              tx_grant_class;
  logic              tx_hdr_valid;
  logic [HDR_W-1:0]  tx_hdr;
  logic              tx_free;
  logic              tx_done_valid;
  logic [SLOT_W-1:0] tx_done_slot;

  // host path and the scheduler
  logic                       hi_slot_valid;
  logic [SLOT_W-1:0]          hi_slot_id;
  logic                       hi_take;
  logic [CONTEXTS-1:0]        ctx_host_open;
  logic                       root_chunk_valid;
  logic [SLOT_W-1:0]          root_chunk_slot;
  logic [CTX_W-1:0]           root_chunk_ctx;
  logic [LEN_W-1:0]           root_chunk_len;
  logic [1:0]                 root_chunk_phase;
  logic                       root_chunk_last;
  logic                       host_reject_valid;
  logic [CTX_W-1:0]           host_reject_ctx;
  logic                       hx_grant_valid;
  logic [SLOT_W-1:0]          hx_grant_slot;
  logic [1:0]                 hx_grant_phase;
  logic [LEN_W-1:0]           hx_grant_len;
  logic [HOST_OUT_USER_W-1:0] hx_grant_user;
  logic                       hx_free;
  logic                       hx_done_valid;
  logic [SLOT_W-1:0]          hx_done_slot;

  // register access
  logic        core_req_valid;
  logic        core_req_write;
  logic [15:0] core_req_addr;
  logic [31:0] core_req_wdata;
  logic        core_rsp_valid;
  logic [31:0] core_rsp_rdata;
  logic [1:0]  core_rsp_status;

  // slice commands
  logic                   ri_valid;
  logic [1:0]             ri_bank;
  logic [BANK_ADDR_W-1:0] ri_addr;
  logic                   hi_push;
  logic [1:0]             hi_push_idx;
  logic                   hi_write;
  logic [1:0]             hi_write_idx;
  logic [1:0]             hi_bank;
  logic [BANK_ADDR_W-1:0] hi_addr;
  logic                   ro_read;
  logic [1:0]             ro_bank;
  logic [BANK_ADDR_W-1:0] ro_addr;
  logic [2:0]             ro_idx;
  logic [2:0]             ro_sel;
  logic                   ro_copy;
  logic [2:0]             ro_copy_idx;
  logic                   ho_read;
  logic [1:0]             ho_bank;
  logic [BANK_ADDR_W-1:0] ho_addr;
  logic [2:0]             ho_idx;
  logic [2:0]             ho_sel;

  // west column
  cce_ring_rx u_ring_rx (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .ring_rx_valid   (ring_rx_valid),
    .ring_rx_head    (ring_rx_head),
    .ring_rx_tail    (ring_rx_tail),
    .ring_rx_class   (ring_rx_class),
    .ring_rx_ctx     (ring_rx_ctx),
    .ring_rx_data    (ring_rx_data),
    .ring_rx_crc     (ring_rx_crc),
    .ring_rx_credit  (ring_rx_credit),
    .ring_rx_credit_ctx (ring_rx_credit_ctx),
    .ring_rx_up      (ring_rx_up),
    .rx_slot_valid   (rx_slot_valid),
    .rx_slot_id      (rx_slot_id),
    .rx_adv          (rx_adv),
    .rx_ctx_enabled  (rx_ctx_enabled),
    .pool_ready      (pool_ready),
    .rx_take         (rx_take),
    .rx_arrive_valid (rx_arrive_valid),
    .rx_arrive_slot  (rx_arrive_slot),
    .rx_arrive_class (rx_arrive_class),
    .rx_arrive_ctx   (rx_arrive_ctx),
    .rx_arrive_phase (rx_arrive_phase),
    .rx_arrive_hdr   (rx_arrive_hdr),
    .rx_done_valid   (rx_done_valid),
    .rx_done_slot    (rx_done_slot),
    .rx_done_bad     (rx_done_bad),
    .rx_done_mismatch (rx_done_mismatch),
    .rx_stray        (rx_stray),
    .ri_valid        (ri_valid),
    .ri_bank         (ri_bank),
    .ri_addr         (ri_addr),
    .e_bus           (e_bus[0])
  );

  cce_ring_tx u_ring_tx (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .ring_tx_valid   (ring_tx_valid),
    .ring_tx_head    (ring_tx_head),
    .ring_tx_tail    (ring_tx_tail),
    .ring_tx_class   (ring_tx_class),
    .ring_tx_ctx     (ring_tx_ctx),
    .ring_tx_data    (ring_tx_data),
    .ring_tx_crc     (ring_tx_crc),
    .ring_tx_credit  (ring_tx_credit),
    .ring_tx_credit_ctx (ring_tx_credit_ctx),
    .ring_tx_up      (ring_tx_up),
    .eg_credit       (eg_credit),
    .eg_credit_ctx   (eg_credit_ctx),
    .eg_up           (eg_up),
    .tx_grant_valid  (tx_grant_valid),
    .tx_grant_slot   (tx_grant_slot),
    .tx_grant_phase  (tx_grant_phase),
    .tx_grant_class  (tx_grant_class),
    .tx_hdr_valid    (tx_hdr_valid),
    .tx_hdr          (tx_hdr),
    .tx_free         (tx_free),
    .tx_done_valid   (tx_done_valid),
    .tx_done_slot    (tx_done_slot),
    .rx_arrive_valid (rx_arrive_valid),
    .rx_arrive_slot  (rx_arrive_slot),
    .rx_done_valid   (rx_done_valid),
    .rx_done_slot    (rx_done_slot),
    .rx_done_bad     (rx_done_bad),
    .rx_ctx_enabled  (rx_ctx_enabled),
    .hi_slot_valid   (hi_slot_valid),
    .hi_slot_id      (hi_slot_id),
    .ro_read         (ro_read),
    .ro_bank         (ro_bank),
    .ro_addr         (ro_addr),
    .ro_idx          (ro_idx),
    .ro_sel          (ro_sel),
    .ro_copy         (ro_copy),
    .ro_copy_idx     (ro_copy_idx),
    .w_bus           (w_bus[0])
  );

  // north band
  cce_cfg_node u_cfg_node (
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (ring_rst_n),
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .cfg_in_valid    (cfg_in_valid),
    .cfg_in_data     (cfg_in_data),
    .cfg_out_valid   (cfg_out_valid),
    .cfg_out_data    (cfg_out_data),
    .core_req_valid  (core_req_valid),
    .core_req_write  (core_req_write),
    .core_req_addr   (core_req_addr),
    .core_req_wdata  (core_req_wdata),
    .core_rsp_valid  (core_rsp_valid),
    .core_rsp_rdata  (core_rsp_rdata),
    .core_rsp_status (core_rsp_status)
  );

  // scheduler partition
  cce_sched u_sched (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[9:8]),
    .scan_out          (scan_out[9:8]),
    .e_in              (e_bus[0]),
    .e_out             (e_bus[1]),
    .w_in              (w_bus[1]),
    .w_out             (w_bus[0]),
    .rx_slot_valid     (rx_slot_valid),
    .rx_slot_id        (rx_slot_id),
    .rx_adv            (rx_adv),
    .rx_ctx_enabled    (rx_ctx_enabled),
    .rx_take           (rx_take),
    .rx_arrive_valid   (rx_arrive_valid),
    .rx_arrive_slot    (rx_arrive_slot),
    .rx_arrive_class   (rx_arrive_class),
    .rx_arrive_ctx     (rx_arrive_ctx),
    .rx_arrive_phase   (rx_arrive_phase),
    .rx_arrive_hdr     (rx_arrive_hdr),
    .rx_done_valid     (rx_done_valid),
    .rx_done_slot      (rx_done_slot),
    .rx_done_bad       (rx_done_bad),
    .rx_done_mismatch  (rx_done_mismatch),
    .rx_stray          (rx_stray),
    .pool_ready        (pool_ready),
    .eg_credit         (eg_credit),
    .eg_credit_ctx     (eg_credit_ctx),
    .eg_up             (eg_up),
    .tx_grant_valid    (tx_grant_valid),
    .tx_grant_slot     (tx_grant_slot),
    .tx_grant_phase    (tx_grant_phase),
    .tx_grant_class    (tx_grant_class),
    .tx_hdr_valid      (tx_hdr_valid),
    .tx_hdr            (tx_hdr),
    .tx_free           (tx_free),
    .tx_done_valid     (tx_done_valid),
    .tx_done_slot      (tx_done_slot),
    .hi_slot_valid     (hi_slot_valid),
    .hi_slot_id        (hi_slot_id),
    .hi_take           (hi_take),
    .ctx_host_open     (ctx_host_open),
    .root_chunk_valid  (root_chunk_valid),
    .root_chunk_slot   (root_chunk_slot),
    .root_chunk_ctx    (root_chunk_ctx),
    .root_chunk_len    (root_chunk_len),
    .root_chunk_phase  (root_chunk_phase),
    .root_chunk_last   (root_chunk_last),
    .host_reject_valid (host_reject_valid),
    .host_reject_ctx   (host_reject_ctx),
    .hx_grant_valid    (hx_grant_valid),
    .hx_grant_slot     (hx_grant_slot),
    .hx_grant_phase    (hx_grant_phase),
    .hx_grant_len      (hx_grant_len),
    .hx_grant_user     (hx_grant_user),
    .hx_free           (hx_free),
    .hx_done_valid     (hx_done_valid),
    .hx_done_slot      (hx_done_slot),
    .core_req_valid    (core_req_valid),
    .core_req_write    (core_req_write),
    .core_req_addr     (core_req_addr),
    .core_req_wdata    (core_req_wdata),
    .core_rsp_valid    (core_rsp_valid),
    .core_rsp_rdata    (core_rsp_rdata),
    .core_rsp_status   (core_rsp_status)
  );

  // slice partitions, slice k on scan chains 2k and 2k + 1
  cce_slice u_slice0 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[1:0]),
    .scan_out     (scan_out[1:0]),
    .e_in         (e_bus[1]),
    .e_out        (e_bus[2]),
    .w_in         (w_bus[2]),
    .w_out        (w_bus[1]),
    .ri_valid     (ri_valid),
    .ri_bank      (ri_bank),
    .ri_addr      (ri_addr),
    .hi_push      (hi_push),
    .hi_push_idx  (hi_push_idx),
    .hi_write     (hi_write),
    .hi_write_idx (hi_write_idx),
    .hi_bank      (hi_bank),
    .hi_addr      (hi_addr),
    .ro_read      (ro_read),
    .ro_bank      (ro_bank),
    .ro_addr      (ro_addr),
    .ro_idx       (ro_idx),
    .ro_sel       (ro_sel),
    .ro_copy      (ro_copy),
    .ro_copy_idx  (ro_copy_idx),
    .ho_read      (ho_read),
    .ho_bank      (ho_bank),
    .ho_addr      (ho_addr),
    .ho_idx       (ho_idx),
    .ho_sel       (ho_sel)
  );

  cce_slice u_slice1 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:2]),
    .scan_out     (scan_out[3:2]),
    .e_in         (e_bus[2]),
    .e_out        (e_bus[3]),
    .w_in         (w_bus[3]),
    .w_out        (w_bus[2]),
    .ri_valid     (ri_valid),
    .ri_bank      (ri_bank),
    .ri_addr      (ri_addr),
    .hi_push      (hi_push),
    .hi_push_idx  (hi_push_idx),
    .hi_write     (hi_write),
    .hi_write_idx (hi_write_idx),
    .hi_bank      (hi_bank),
    .hi_addr      (hi_addr),
    .ro_read      (ro_read),
    .ro_bank      (ro_bank),
    .ro_addr      (ro_addr),
    .ro_idx       (ro_idx),
    .ro_sel       (ro_sel),
    .ro_copy      (ro_copy),
    .ro_copy_idx  (ro_copy_idx),
    .ho_read      (ho_read),
    .ho_bank      (ho_bank),
    .ho_addr      (ho_addr),
    .ho_idx       (ho_idx),
    .ho_sel       (ho_sel)
  );

  cce_slice u_slice2 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[5:4]),
    .scan_out     (scan_out[5:4]),
    .e_in         (e_bus[3]),
    .e_out        (e_bus[4]),
    .w_in         (w_bus[4]),
    .w_out        (w_bus[3]),
    .ri_valid     (ri_valid),
    .ri_bank      (ri_bank),
    .ri_addr      (ri_addr),
    .hi_push      (hi_push),
    .hi_push_idx  (hi_push_idx),
    .hi_write     (hi_write),
    .hi_write_idx (hi_write_idx),
    .hi_bank      (hi_bank),
    .hi_addr      (hi_addr),
    .ro_read      (ro_read),
    .ro_bank      (ro_bank),
    .ro_addr      (ro_addr),
    .ro_idx       (ro_idx),
    .ro_sel       (ro_sel),
    .ro_copy      (ro_copy),
    .ro_copy_idx  (ro_copy_idx),
    .ho_read      (ho_read),
    .ho_bank      (ho_bank),
    .ho_addr      (ho_addr),
    .ho_idx       (ho_idx),
    .ho_sel       (ho_sel)
  );

  cce_slice u_slice3 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:6]),
    .scan_out     (scan_out[7:6]),
    .e_in         (e_bus[4]),
    .e_out        (e_bus[5]),
    .w_in         (w_bus[5]),
    .w_out        (w_bus[4]),
    .ri_valid     (ri_valid),
    .ri_bank      (ri_bank),
    .ri_addr      (ri_addr),
    .hi_push      (hi_push),
    .hi_push_idx  (hi_push_idx),
    .hi_write     (hi_write),
    .hi_write_idx (hi_write_idx),
    .hi_bank      (hi_bank),
    .hi_addr      (hi_addr),
    .ro_read      (ro_read),
    .ro_bank      (ro_bank),
    .ro_addr      (ro_addr),
    .ro_idx       (ro_idx),
    .ro_sel       (ro_sel),
    .ro_copy      (ro_copy),
    .ro_copy_idx  (ro_copy_idx),
    .ho_read      (ho_read),
    .ho_bank      (ho_bank),
    .ho_addr      (ho_addr),
    .ho_idx       (ho_idx),
    .ho_sel       (ho_sel)
  );

  // east column
  cce_chunker u_chunker (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .host_in_tvalid    (host_in_tvalid),
    .host_in_tready    (host_in_tready),
    .host_in_tdata     (host_in_tdata),
    .host_in_tkeep     (host_in_tkeep),
    .host_in_tlast     (host_in_tlast),
    .host_in_tuser     (host_in_tuser),
    .hi_slot_valid     (hi_slot_valid),
    .hi_slot_id        (hi_slot_id),
    .hi_take           (hi_take),
    .ctx_host_open     (ctx_host_open),
    .root_chunk_valid  (root_chunk_valid),
    .root_chunk_slot   (root_chunk_slot),
    .root_chunk_ctx    (root_chunk_ctx),
    .root_chunk_len    (root_chunk_len),
    .root_chunk_phase  (root_chunk_phase),
    .root_chunk_last   (root_chunk_last),
    .host_reject_valid (host_reject_valid),
    .host_reject_ctx   (host_reject_ctx),
    .hi_push           (hi_push),
    .hi_push_idx       (hi_push_idx),
    .hi_write          (hi_write),
    .hi_write_idx      (hi_write_idx),
    .hi_bank           (hi_bank),
    .hi_addr           (hi_addr),
    .w_bus             (w_bus[5])
  );

  cce_host_tx u_host_tx (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .hx_grant_valid  (hx_grant_valid),
    .hx_grant_slot   (hx_grant_slot),
    .hx_grant_phase  (hx_grant_phase),
    .hx_grant_len    (hx_grant_len),
    .hx_grant_user   (hx_grant_user),
    .hx_free         (hx_free),
    .hx_done_valid   (hx_done_valid),
    .hx_done_slot    (hx_done_slot),
    .ho_read         (ho_read),
    .ho_bank         (ho_bank),
    .ho_addr         (ho_addr),
    .ho_idx          (ho_idx),
    .ho_sel          (ho_sel),
    .e_bus           (e_bus[5]),
    .host_out_tvalid (host_out_tvalid),
    .host_out_tready (host_out_tready),
    .host_out_tdata  (host_out_tdata),
    .host_out_tkeep  (host_out_tkeep),
    .host_out_tlast  (host_out_tlast),
    .host_out_tuser  (host_out_tuser)
  );

endmodule
