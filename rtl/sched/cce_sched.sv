// Overlap scheduler partition, with the slot pool, ready list and pick, ownership map,
// ring order and context registers. Every handshake is registered at the pins, and the
// four ring buses pass straight through.
module cce_sched
  import cce_pkg::FLIT_W;
  import cce_pkg::PART_CHAINS;
  import cce_pkg::SLOT_W;
  import cce_pkg::HDR_W;
  import cce_pkg::CONTEXTS;
  import cce_pkg::CTX_W;
  import cce_pkg::CHUNK_W;
  import cce_pkg::RANK_W;
  import cce_pkg::ADDR_W;
  import cce_pkg::LEN_W;
  import cce_pkg::HOST_OUT_USER_W;
  import cce_pkg::HDR_DEST_LSB;
  import cce_pkg::HDR_LEN_LSB;
  import cce_pkg::POOLS;
  import cce_pkg::GROUPS;
#(
  parameter int READY_ENTRIES = cce_pkg::READY_ENTRIES
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic [PART_CHAINS-1:0]     scan_in,
  output logic [PART_CHAINS-1:0]     scan_out,

  input  logic [FLIT_W-1:0]          e_in,
  output logic [FLIT_W-1:0]          e_out,
  input  logic [FLIT_W-1:0]          w_in,
  output logic [FLIT_W-1:0]          w_out,

  output logic                       rx_slot_valid,
  output logic [SLOT_W-1:0]          rx_slot_id,
  output logic [POOLS-1:0]           rx_adv,
  output logic [CONTEXTS-1:0]        rx_ctx_enabled,
  input  logic [POOLS-1:0]           rx_take,
  input  logic                       rx_arrive_valid,
  input  logic [SLOT_W-1:0]          rx_arrive_slot,
  input  logic                       rx_arrive_class,
  input  logic [CTX_W-1:0]           rx_arrive_ctx,
  input  logic [1:0]                 rx_arrive_phase,
  input  logic [HDR_W-1:0]           rx_arrive_hdr,
  input  logic                       rx_done_valid,
  input  logic [SLOT_W-1:0]          rx_done_slot,
  input  logic                       rx_done_bad,
  input  logic                       rx_done_mismatch,
  input  logic                       rx_stray,
  output logic                       pool_ready,

  input  logic [1:0]                 eg_credit,
  input  logic [CTX_W-1:0]           eg_credit_ctx,
  input  logic                       eg_up,
  output logic                       tx_grant_valid,
  output logic [SLOT_W-1:0]          tx_grant_slot,
  output logic [1:0]                 tx_grant_phase,
  output logic                       tx_grant_class,
  output logic                       tx_hdr_valid,
  output logic [HDR_W-1:0]           tx_hdr,
  input  logic                       tx_free,
  input  logic                       tx_done_valid,
  input  logic [SLOT_W-1:0]          tx_done_slot,

  output logic                       hi_slot_valid,
  output logic [SLOT_W-1:0]          hi_slot_id,
  input  logic                       hi_take,
  output logic [CONTEXTS-1:0]        ctx_host_open,
  input  logic                       root_chunk_valid,
  input  logic [SLOT_W-1:0]          root_chunk_slot,
  input  logic [CTX_W-1:0]           root_chunk_ctx,
  input  logic [LEN_W-1:0]           root_chunk_len,
  input  logic [1:0]                 root_chunk_phase,
  input  logic                       root_chunk_last,
  input  logic                       host_reject_valid,
  input  logic [CTX_W-1:0]           host_reject_ctx,
  output logic                       hx_grant_valid,
  output logic [SLOT_W-1:0]          hx_grant_slot,
  output logic [1:0]                 hx_grant_phase,
  output logic [LEN_W-1:0]           hx_grant_len,
  output logic [HOST_OUT_USER_W-1:0] hx_grant_user,
  input  logic                       hx_free,
  input  logic                       hx_done_valid,
  input  logic [SLOT_W-1:0]          hx_done_slot,

  input  logic                       core_req_valid,
  input  logic                       core_req_write,
  input  logic [15:0]                core_req_addr,
  input  logic [31:0]                core_req_wdata,
  output logic                       core_rsp_valid,
  output logic [31:0]                core_rsp_rdata,
  output logic [1:0]                 core_rsp_status
);

  // feedthroughs and scan
  assign e_out = e_in;
  assign w_out = w_in;
  assign scan_out = '0;

  // partition reset
  // The core reset is registered once more, with one flop for each unit, so that
  // its fan-out starts at a flop inside the partition. The units therefore leave
  // reset one cycle after the pin, while the input registers below still use the
  // pin, so that a transfer in the first cycle after reset is kept.
  logic pool_rst_n;
  logic ready_rst_n;
  logic work_rst_n;
  logic table_rst_n;
  logic egress_rst_n;
  logic ctx_rst_n;
  logic map_rst_n;

  always_ff @(posedge clk) begin
    pool_rst_n <= rst_n;
    ready_rst_n <= rst_n;
    work_rst_n <= rst_n;
    table_rst_n <= rst_n;
    egress_rst_n <= rst_n;
    ctx_rst_n <= rst_n;
    map_rst_n <= rst_n;
  end

  // boundary clock
  // The input registers load at every edge, but take their clock through a gate
  // like most of the scheduler's registers. An ungated branch of the tree grows
  // less from the fast to the slow corner than the gated ones that set the mean
  // clock, which the port budgets count from, so its registers fell outside the
  // budgets at one corner or the other. The gate is open from the first edge on.
  logic clock_open;
  logic boundary_clk;

  always_ff @(posedge clk) begin
    clock_open <= 1'b1;
  end

  cce_clock_gate u_boundary_gate (
    .clk       (clk),
    .enable    (clock_open),
    .scan_en   (scan_en),
    .gated_clk (boundary_clk)
  );

  // input registers: pulses and levels
  logic [POOLS-1:0] take_q;
  logic             arrive_q;
  logic             done_q;
  logic             stray_q;
  logic [1:0]       credit_q;
  logic [CTX_W-1:0] credit_ctx_q;
  logic       up_q;
  logic       tx_free_q;
  logic       tx_done_q;
  logic       hi_take_q;
  logic       root_q;
  logic       reject_q;
  logic       hx_free_q;
  logic       hx_done_q;
  logic       req_q;

  always_ff @(posedge boundary_clk) begin
    if (!rst_n) begin
      take_q <= '0;
      arrive_q <= 1'b0;
      done_q <= 1'b0;
      stray_q <= 1'b0;
      credit_q <= '0;
      credit_ctx_q <= '0;
      up_q <= 1'b0;
      tx_free_q <= 1'b0;
      tx_done_q <= 1'b0;
      hi_take_q <= 1'b0;
      root_q <= 1'b0;
      reject_q <= 1'b0;
      hx_free_q <= 1'b0;
      hx_done_q <= 1'b0;
      req_q <= 1'b0;
    end else begin
      take_q <= rx_take;
      arrive_q <= rx_arrive_valid;
      done_q <= rx_done_valid;
      stray_q <= rx_stray;
      credit_q <= eg_credit;
      credit_ctx_q <= eg_credit_ctx;
      up_q <= eg_up;
      tx_free_q <= tx_free;
      tx_done_q <= tx_done_valid;
      hi_take_q <= hi_take;
      root_q <= root_chunk_valid;
      reject_q <= host_reject_valid;
      hx_free_q <= hx_free;
      hx_done_q <= hx_done_valid;
      req_q <= core_req_valid;
    end
  end

  // input registers: fields, loaded with their valid
  // Only the header fields that the scheduler reads are registered. The destination
  // and the spare bits are rewritten by every forward.
  localparam int HDR_LOW_W = HDR_DEST_LSB;

  logic [SLOT_W-1:0]    arrive_slot_q;
  logic                 arrive_class_q;
  logic [CTX_W-1:0]     arrive_ctx_q;
  logic [1:0]           arrive_phase_q;
  logic [HDR_LOW_W-1:0] arrive_low_q;
  logic [HDR_LOW_W-1:0] arrive_check_q;
  logic [LEN_W-1:0]     arrive_len_q;
  logic [HDR_W-1:0]     arrive_hdr_q;
  logic                 unused_hdr;

  // Each group of fields is registered at the boundary at every edge and held
  // from there with its valid (cce_port_hold), rather than loaded through a
  // clock gate that its valid port enables.
  cce_port_hold #(.WIDTH(SLOT_W + 1 + CTX_W + 2 + 2 * HDR_LOW_W + LEN_W)) u_arrive_hold (
    .clk          (clk),
    .boundary_clk (boundary_clk),
    .scan_en      (scan_en),
    .loaded       (arrive_q),
    .d            ({rx_arrive_slot, rx_arrive_class, rx_arrive_ctx, rx_arrive_phase, rx_arrive_hdr[HDR_LOW_W-1:0],
                    rx_arrive_hdr[HDR_LOW_W-1:0], rx_arrive_hdr[HDR_LEN_LSB +: LEN_W]}),
    .q            ({arrive_slot_q, arrive_class_q, arrive_ctx_q, arrive_phase_q, arrive_low_q, arrive_check_q,
                    arrive_len_q})
  );

  assign arrive_hdr_q = {(HDR_W - HDR_LEN_LSB - LEN_W)'(0), arrive_len_q, ADDR_W'(0), arrive_low_q};
  assign unused_hdr = (^rx_arrive_hdr[HDR_LEN_LSB-1:HDR_LOW_W]) ^ (^rx_arrive_hdr[HDR_W-1:HDR_LEN_LSB+LEN_W]);

  logic [SLOT_W-1:0] done_slot_q;
  logic              done_bad_q;
  logic              done_mismatch_q;

  cce_port_hold #(.WIDTH(SLOT_W + 2)) u_done_hold (
    .clk          (clk),
    .boundary_clk (boundary_clk),
    .scan_en      (scan_en),
    .loaded       (done_q),
    .d            ({rx_done_slot, rx_done_bad, rx_done_mismatch}),
    .q            ({done_slot_q, done_bad_q, done_mismatch_q})
  );

  logic [SLOT_W-1:0] tx_done_slot_q;

  cce_port_hold #(.WIDTH(SLOT_W)) u_tx_done_hold (
    .clk          (clk),
    .boundary_clk (boundary_clk),
    .scan_en      (scan_en),
    .loaded       (tx_done_q),
    .d            (tx_done_slot),
    .q            (tx_done_slot_q)
  );

  logic [SLOT_W-1:0] hx_done_slot_q;

  cce_port_hold #(.WIDTH(SLOT_W)) u_hx_done_hold (
    .clk          (clk),
    .boundary_clk (boundary_clk),
    .scan_en      (scan_en),
    .loaded       (hx_done_q),
    .d            (hx_done_slot),
    .q            (hx_done_slot_q)
  );

  logic [SLOT_W-1:0] root_slot_q;
  logic [CTX_W-1:0]  root_ctx_q;
  logic [LEN_W-1:0]  root_len_q;
  logic [1:0]        root_phase_q;
  logic              root_last_q;

  cce_port_hold #(.WIDTH(SLOT_W + CTX_W + LEN_W + 2 + 1)) u_root_hold (
    .clk          (clk),
    .boundary_clk (boundary_clk),
    .scan_en      (scan_en),
    .loaded       (root_q),
    .d            ({root_chunk_slot, root_chunk_ctx, root_chunk_len, root_chunk_phase, root_chunk_last}),
    .q            ({root_slot_q, root_ctx_q, root_len_q, root_phase_q, root_last_q})
  );

  logic [CTX_W-1:0] reject_ctx_q;

  cce_port_hold #(.WIDTH(CTX_W)) u_reject_hold (
    .clk          (clk),
    .boundary_clk (boundary_clk),
    .scan_en      (scan_en),
    .loaded       (reject_q),
    .d            (host_reject_ctx),
    .q            (reject_ctx_q)
  );

  // The request fields stay in their register until the next request, and the
  // register sequence reads them there while it waits for an SRAM.
  logic              req_write_q;
  logic [15:0]       req_addr_q;
  logic [ADDR_W-1:0] req_data_q;
  logic [31:0]       req_wdata_q;
  logic              unused_wdata;

  cce_port_hold #(.WIDTH(1 + 16 + ADDR_W)) u_req_hold (
    .clk          (clk),
    .boundary_clk (boundary_clk),
    .scan_en      (scan_en),
    .loaded       (req_q),
    .d            ({core_req_write, core_req_addr, core_req_wdata[ADDR_W-1:0]}),
    .q            ({req_write_q, req_addr_q, req_data_q})
  );

  assign req_wdata_q = 32'(req_data_q);
  assign unused_wdata = ^core_req_wdata[31:ADDR_W];

  // context state
  logic [CONTEXTS-1:0]              ctx_enabled;
  logic [CONTEXTS-1:0]              ctx_root;
  logic [CONTEXTS-1:0][5:0]         ctx_ring_size;
  logic [CONTEXTS-1:0][RANK_W-1:0]  ctx_own_rank;
  logic [CONTEXTS-1:0][RANK_W-1:0]  ctx_succ_rank;
  logic [CONTEXTS-1:0][ADDR_W-1:0]  ctx_succ_addr;
  logic [CONTEXTS-1:0][CHUNK_W-1:0] ctx_next_chunk;
  logic [CONTEXTS-1:0][RANK_W-1:0]  ctx_next_position;
  logic [CONTEXTS-1:0]              ctx_error_pending;

  // connections
  logic                     root_advance;
  logic [CTX_W-1:0]         root_advance_ctx;
  logic                     root_advance_last;
  logic                     error_valid;
  logic [CTX_W-1:0]         error_ctx;
  logic                     sent_valid;
  logic [CTX_W-1:0]         sent_ctx;
  logic                     delivered_valid;
  logic [CTX_W-1:0]         delivered_ctx;
  logic                     error_taken;
  logic [CTX_W-1:0]         error_taken_ctx;

  logic                     header_read;
  logic [7:0]               header_address;
  logic                     root_read;
  logic [7:0]               root_address;
  logic                     root_read_grant;
  logic [33:0]              order_data;

  logic [CONTEXTS-1:0]      clear_start;
  logic [CONTEXTS-1:0]      clearing;
  logic                     map_read_valid;
  logic [CTX_W+CHUNK_W-1:0] map_read_key;
  logic                     map_read_done;
  logic [31:0]              map_read_data;

  logic                     bid_valid;
  logic [1:0]               bid_kind;
  logic [CTX_W-1:0]         bid_ctx;
  logic [SLOT_W-1:0]        bid_slot;
  logic [1:0]               bid_phase;
  logic                     bid_granted;
  logic [GROUPS-1:0]        admit;
  logic                     insert_valid;
  logic [1:0]               insert_kind;
  logic [CTX_W-1:0]         insert_ctx;
  logic [SLOT_W-1:0]        insert_slot;
  logic [1:0]               insert_phase;

  logic [SLOT_W-1:0]        refill_slot;
  logic [1:0]               refill_phase;
  logic [CTX_W-1:0]         refill_ctx;
  logic                     ring_grant_valid;
  logic                     ring_grant_class;
  logic                     deliver_grant_valid;
  logic [SLOT_W-1:0]        grant_slot;
  logic [1:0]               grant_phase;

  logic                     table_arrive_write;
  logic [CTX_W-1:0]         table_arrive_ctx;
  logic [CHUNK_W-1:0]       table_arrive_chunk;
  logic [RANK_W-1:0]        table_arrive_owner;
  logic [RANK_W-1:0]        table_arrive_pos;
  logic [LEN_W-1:0]         table_arrive_len;
  logic                     table_root_write;
  logic [SLOT_W-1:0]        table_root_slot;
  logic [CTX_W-1:0]         table_root_ctx;
  logic [CHUNK_W-1:0]       table_root_chunk;
  logic [RANK_W-1:0]        table_root_owner;
  logic [RANK_W-1:0]        table_root_pos;
  logic [LEN_W-1:0]         table_root_len;
  logic [1:0]               table_root_phase;
  logic [SLOT_W-1:0]        grant_table_slot;
  logic [CTX_W-1:0]         grant_table_ctx;
  logic [CHUNK_W-1:0]       grant_table_chunk;
  logic [RANK_W-1:0]        grant_table_owner;
  logic [RANK_W-1:0]        grant_table_pos;
  logic [LEN_W-1:0]         grant_table_len;
  logic                     grant_table_error;
  logic [CTX_W-1:0]         done_ctx;
  logic [CHUNK_W-1:0]       done_chunk;
  logic [1:0]               done_phase;
  logic [CTX_W-1:0]         release_ctx;
  logic [CHUNK_W-1:0]       release_chunk;

  logic                     release_valid;
  logic [SLOT_W-1:0]        release_slot;
  logic                     host_offer;
  logic                     root_room;
  logic [7:0]               free_count;
  logic                     pool_up;
  logic                     order_ready;

  logic                     map_arrive_valid;
  logic [CTX_W+CHUNK_W-1:0] map_arrive_key;
  logic [29:0]              map_arrive_entry;
  logic                     map_root_valid;
  logic [CTX_W+CHUNK_W-1:0] map_root_key;
  logic [29:0]              map_root_entry;
  logic                     map_done_valid;
  logic [CTX_W+CHUNK_W-1:0] map_done_key;
  logic [SLOT_W-1:0]        map_done_slot;
  logic [2:0]               map_done_state;
  logic                     map_done_cancel;
  logic                     map_release_valid;
  logic [CTX_W+CHUNK_W-1:0] map_release_key;
  logic                     map_release_ready;

  // contexts enabled, for the advertising of the ring pools
  always_ff @(posedge clk) begin
    if (!ctx_rst_n) begin
      rx_ctx_enabled <= '0;
    end else begin
      rx_ctx_enabled <= ctx_enabled;
    end
  end

  // units
  cce_sched_pool u_pool (
    .clk           (clk),
    .rst_n         (pool_rst_n),
    .scan_en       (scan_en),
    .order_ready   (order_ready),
    .rx_take       (take_q),
    .take_slot     (arrive_slot_q),
    .hi_take       (hi_take_q),
    .release_valid (release_valid),
    .release_slot  (release_slot),
    .release_ctx   (release_ctx),
    .root_room     (root_room),
    .pool_ready    (pool_ready),
    .pool_up       (pool_up),
    .rx_slot_valid (rx_slot_valid),
    .rx_slot_id    (rx_slot_id),
    .rx_adv        (rx_adv),
    .hi_slot_valid (hi_slot_valid),
    .hi_slot_id    (hi_slot_id),
    .host_offer    (host_offer),
    .free_count    (free_count)
  );

  cce_sched_ready #(
    .ENTRIES (READY_ENTRIES)
  ) u_ready (
    .clk                 (clk),
    .rst_n               (ready_rst_n),
    .scan_en             (scan_en),
    .eg_credit           (credit_q),
    .eg_credit_ctx       (credit_ctx_q),
    .eg_up               (up_q),
    .ctx_enabled         (ctx_enabled),
    .tx_free             (tx_free_q),
    .hx_free             (hx_free_q),
    .bid_valid           (bid_valid),
    .bid_kind            (bid_kind),
    .bid_ctx             (bid_ctx),
    .bid_slot            (bid_slot),
    .bid_phase           (bid_phase),
    .bid_granted         (bid_granted),
    .admit               (admit),
    .insert_valid        (insert_valid),
    .insert_kind         (insert_kind),
    .insert_ctx          (insert_ctx),
    .insert_slot         (insert_slot),
    .insert_phase        (insert_phase),
    .tx_grant_valid      (tx_grant_valid),
    .tx_grant_slot       (tx_grant_slot),
    .tx_grant_phase      (tx_grant_phase),
    .tx_grant_class      (tx_grant_class),
    .ring_grant_valid    (ring_grant_valid),
    .ring_grant_class    (ring_grant_class),
    .deliver_grant_valid (deliver_grant_valid),
    .grant_slot_q        (grant_slot),
    .grant_phase_q       (grant_phase)
  );

  cce_sched_work u_work (
    .clk                (clk),
    .rst_n              (work_rst_n),
    .scan_en            (scan_en),
    .arrive_valid       (arrive_q),
    .arrive_slot        (arrive_slot_q),
    .arrive_class       (arrive_class_q),
    .arrive_ctx         (arrive_ctx_q),
    .arrive_phase       (arrive_phase_q),
    .arrive_hdr         (arrive_hdr_q),
    .arrive_check       (arrive_check_q),
    .done_valid         (done_q),
    .done_slot          (done_slot_q),
    .done_bad           (done_bad_q),
    .root_valid         (root_q),
    .root_slot          (root_slot_q),
    .root_ctx           (root_ctx_q),
    .root_len           (root_len_q),
    .root_phase         (root_phase_q),
    .root_last          (root_last_q),
    .host_offer         (host_offer),
    .root_room          (root_room),
    .tx_done_valid      (tx_done_q),
    .tx_done_slot       (tx_done_slot_q),
    .hx_done_valid      (hx_done_q),
    .hx_done_slot       (hx_done_slot_q),
    .ctx_enabled        (ctx_enabled),
    .ctx_root           (ctx_root),
    .ctx_ring_size      (ctx_ring_size),
    .ctx_own_rank       (ctx_own_rank),
    .ctx_succ_rank      (ctx_succ_rank),
    .ctx_next_chunk     (ctx_next_chunk),
    .ctx_next_position  (ctx_next_position),
    .root_advance       (root_advance),
    .root_advance_ctx   (root_advance_ctx),
    .root_advance_last  (root_advance_last),
    .error_valid        (error_valid),
    .error_ctx          (error_ctx),
    .order_request      (root_read),
    .order_address      (root_address),
    .order_grant        (root_read_grant),
    .order_rank         (order_data[33:29]),
    .bid_valid          (bid_valid),
    .bid_kind           (bid_kind),
    .bid_ctx            (bid_ctx),
    .bid_slot           (bid_slot),
    .bid_phase          (bid_phase),
    .bid_granted        (bid_granted),
    .admit              (admit),
    .insert_valid       (insert_valid),
    .insert_kind        (insert_kind),
    .insert_ctx         (insert_ctx),
    .insert_slot        (insert_slot),
    .insert_phase       (insert_phase),
    .table_arrive_write (table_arrive_write),
    .table_arrive_ctx   (table_arrive_ctx),
    .table_arrive_chunk (table_arrive_chunk),
    .table_arrive_owner (table_arrive_owner),
    .table_arrive_pos   (table_arrive_pos),
    .table_arrive_len   (table_arrive_len),
    .table_root_write   (table_root_write),
    .table_root_slot    (table_root_slot),
    .table_root_ctx     (table_root_ctx),
    .table_root_chunk   (table_root_chunk),
    .table_root_owner   (table_root_owner),
    .table_root_pos     (table_root_pos),
    .table_root_len     (table_root_len),
    .table_root_phase   (table_root_phase),
    .done_ctx           (done_ctx),
    .done_chunk         (done_chunk),
    .done_phase         (done_phase),
    .release_ctx        (release_ctx),
    .release_chunk      (release_chunk),
    .refill_slot        (refill_slot),
    .refill_phase       (refill_phase),
    .refill_ctx         (refill_ctx),
    .release_valid      (release_valid),
    .release_slot       (release_slot),
    .map_arrive_valid   (map_arrive_valid),
    .map_arrive_key     (map_arrive_key),
    .map_arrive_entry   (map_arrive_entry),
    .map_root_valid     (map_root_valid),
    .map_root_key       (map_root_key),
    .map_root_entry     (map_root_entry),
    .map_done_valid     (map_done_valid),
    .map_done_key       (map_done_key),
    .map_done_slot      (map_done_slot),
    .map_done_state     (map_done_state),
    .map_done_cancel    (map_done_cancel),
    .map_release_valid  (map_release_valid),
    .map_release_key    (map_release_key),
    .map_release_ready  (map_release_ready)
  );

  cce_sched_slot_table u_table (
    .clk           (clk),
    .rst_n         (table_rst_n),
    .scan_en       (scan_en),
    .arrive_write  (table_arrive_write),
    .arrive_slot   (arrive_slot_q),
    .arrive_ctx    (table_arrive_ctx),
    .arrive_chunk  (table_arrive_chunk),
    .arrive_owner  (table_arrive_owner),
    .arrive_pos    (table_arrive_pos),
    .arrive_len    (table_arrive_len),
    .arrive_phase  (arrive_phase_q),
    .root_write    (table_root_write),
    .root_slot     (table_root_slot),
    .root_ctx      (table_root_ctx),
    .root_chunk    (table_root_chunk),
    .root_owner    (table_root_owner),
    .root_pos      (table_root_pos),
    .root_len      (table_root_len),
    .root_phase    (table_root_phase),
    .error_pending (ctx_error_pending),
    .grant_slot    (grant_table_slot),
    .grant_ctx     (grant_table_ctx),
    .grant_chunk   (grant_table_chunk),
    .grant_owner   (grant_table_owner),
    .grant_pos     (grant_table_pos),
    .grant_len     (grant_table_len),
    .grant_error   (grant_table_error),
    .done_slot     (done_slot_q),
    .done_ctx      (done_ctx),
    .done_chunk    (done_chunk),
    .done_phase    (done_phase),
    .release_slot  (release_slot),
    .release_ctx   (release_ctx),
    .release_chunk (release_chunk),
    .refill_slot   (refill_slot),
    .refill_phase  (refill_phase),
    .refill_ctx    (refill_ctx)
  );

  cce_sched_egress u_egress (
    .clk                 (clk),
    .rst_n               (egress_rst_n),
    .scan_en             (scan_en),
    .ring_grant_valid    (ring_grant_valid),
    .ring_grant_class    (ring_grant_class),
    .deliver_grant_valid (deliver_grant_valid),
    .grant_slot          (grant_slot),
    .grant_phase         (grant_phase),
    .table_slot          (grant_table_slot),
    .table_ctx           (grant_table_ctx),
    .table_chunk         (grant_table_chunk),
    .table_owner         (grant_table_owner),
    .table_pos           (grant_table_pos),
    .table_len           (grant_table_len),
    .table_error         (grant_table_error),
    .order_read          (header_read),
    .order_address       (header_address),
    .order_addr          (order_data[ADDR_W-1:0]),
    .ctx_succ_addr       (ctx_succ_addr),
    .sent_valid          (sent_valid),
    .sent_ctx            (sent_ctx),
    .delivered_valid     (delivered_valid),
    .delivered_ctx       (delivered_ctx),
    .error_taken         (error_taken),
    .error_taken_ctx     (error_taken_ctx),
    .tx_hdr_valid        (tx_hdr_valid),
    .tx_hdr              (tx_hdr),
    .hx_grant_valid      (hx_grant_valid),
    .hx_grant_slot       (hx_grant_slot),
    .hx_grant_phase      (hx_grant_phase),
    .hx_grant_len        (hx_grant_len),
    .hx_grant_user       (hx_grant_user)
  );

  cce_sched_ctx u_ctx (
    .clk               (clk),
    .rst_n             (ctx_rst_n),
    .scan_en           (scan_en),
    .req_valid         (req_q),
    .req_write         (req_write_q),
    .req_addr          (req_addr_q),
    .req_wdata         (req_wdata_q),
    .core_rsp_valid    (core_rsp_valid),
    .core_rsp_rdata    (core_rsp_rdata),
    .core_rsp_status   (core_rsp_status),
    .pool_ready        (pool_up),
    .order_ready       (order_ready),
    .eg_up             (up_q),
    .free_count        (free_count),
    .stray             (stray_q),
    .link_mismatch     (done_q & done_mismatch_q),
    .clear_start       (clear_start),
    .clearing          (clearing),
    .map_read_valid    (map_read_valid),
    .map_read_key      (map_read_key),
    .map_read_done     (map_read_done),
    .map_read_data     (map_read_data),
    .ctx_enabled       (ctx_enabled),
    .ctx_root          (ctx_root),
    .ctx_ring_size     (ctx_ring_size),
    .ctx_own_rank      (ctx_own_rank),
    .ctx_succ_rank     (ctx_succ_rank),
    .ctx_succ_addr     (ctx_succ_addr),
    .ctx_next_chunk    (ctx_next_chunk),
    .ctx_next_position (ctx_next_position),
    .ctx_error_pending (ctx_error_pending),
    .ctx_host_open     (ctx_host_open),
    .root_advance      (root_advance),
    .root_advance_ctx  (root_advance_ctx),
    .root_advance_last (root_advance_last),
    .error_valid       (error_valid),
    .error_ctx         (error_ctx),
    .host_reject_valid (reject_q),
    .host_reject_ctx   (reject_ctx_q),
    .sent_valid        (sent_valid),
    .sent_ctx          (sent_ctx),
    .delivered_valid   (delivered_valid),
    .delivered_ctx     (delivered_ctx),
    .error_taken       (error_taken),
    .error_taken_ctx   (error_taken_ctx),
    .header_read       (header_read),
    .header_address    (header_address),
    .root_read         (root_read),
    .root_address      (root_address),
    .root_read_grant   (root_read_grant),
    .order_data        (order_data)
  );

  cce_sched_map u_map (
    .clk           (clk),
    .rst_n         (map_rst_n),
    .scan_en       (scan_en),
    .arrive_valid  (map_arrive_valid),
    .arrive_key    (map_arrive_key),
    .arrive_entry  (map_arrive_entry),
    .done_valid    (map_done_valid),
    .done_key      (map_done_key),
    .done_slot     (map_done_slot),
    .done_state    (map_done_state),
    .done_cancel   (map_done_cancel),
    .root_valid    (map_root_valid),
    .root_key      (map_root_key),
    .root_entry    (map_root_entry),
    .release_valid (map_release_valid),
    .release_key   (map_release_key),
    .release_ready (map_release_ready),
    .read_valid    (map_read_valid),
    .read_key      (map_read_key),
    .read_done     (map_read_done),
    .read_data     (map_read_data),
    .clear_start   (clear_start),
    .clearing      (clearing)
  );

  // scan chains are stitched after synthesis
  logic unused_scan;

  assign unused_scan = ^scan_in;

endmodule
