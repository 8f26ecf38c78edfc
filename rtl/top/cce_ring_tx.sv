// Ring egress: grant queue, ring-out reads, head compose, CRC generation and stomp.
// Grants queue in order. The reader takes one flit a cycle from the bank that
// ring-out owns, a group of four flits at a time, and starts a chunk only once the
// head before it has left on the link. An early forward needs no reads, because the
// slices copy its flits from the ring-in lane as they arrive. The sender then selects
// the entries one a cycle, so a chunk leaves as nine back-to-back flits, and the tail
// carries the CRC, inverted if the source chunk was bad. When ring_tx_up falls, we
// abandon the chunk open on the link and keep every other grant, which then waits for
// nine credits of its pool from after the rise before it leaves.
module cce_ring_tx
  import cce_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  output logic                   ring_tx_valid,
  output logic                   ring_tx_head,
  output logic                   ring_tx_tail,
  output logic                   ring_tx_class,
  output logic [CTX_W-1:0]       ring_tx_ctx,
  output logic [FLIT_W-1:0]      ring_tx_data,
  output logic [CRC_W-1:0]       ring_tx_crc,
  input  logic [1:0]             ring_tx_credit,
  input  logic [CTX_W-1:0]       ring_tx_credit_ctx,
  input  logic                   ring_tx_up,

  output logic [1:0]             eg_credit,
  output logic [CTX_W-1:0]       eg_credit_ctx,
  output logic                   eg_up,
  input  logic                   tx_grant_valid,
  input  logic [SLOT_W-1:0]      tx_grant_slot,
  input  logic [1:0]             tx_grant_phase,
  input  logic                   tx_grant_class,
  input  logic                   tx_hdr_valid,
  input  logic [HDR_W-1:0]       tx_hdr,
  output logic                   tx_free,
  output logic                   tx_done_valid,
  output logic [SLOT_W-1:0]      tx_done_slot,

  input  logic                   rx_arrive_valid,
  input  logic [SLOT_W-1:0]      rx_arrive_slot,
  input  logic                   rx_done_valid,
  input  logic [SLOT_W-1:0]      rx_done_slot,
  input  logic                   rx_done_bad,
  input  logic [CONTEXTS-1:0]    rx_ctx_enabled,
  input  logic                   hi_slot_valid,
  input  logic [SLOT_W-1:0]      hi_slot_id,

  output logic                   ro_read,
  output logic [1:0]             ro_bank,
  output logic [BANK_ADDR_W-1:0] ro_addr,
  output logic [2:0]             ro_idx,
  output logic [2:0]             ro_sel,
  output logic                   ro_copy,
  output logic [2:0]             ro_copy_idx,
  input  logic [FLIT_W-1:0]      w_bus
);

  localparam int QUEUE_W = $clog2(TXQ_DEPTH);
  localparam int DEFER_DEPTH = 4;
  localparam int DEFER_W = $clog2(DEFER_DEPTH + 1);

  logic [SLOTS-1:0]  bad_slots;
  logic              host_take;
  logic [SLOT_W-1:0] host_take_slot;

  // link state
  logic [1:0] up_before;
  logic       window;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eg_up     <= 1'b0;
      up_before <= 2'b00;
    end else begin
      eg_up     <= ring_tx_up;
      up_before <= {up_before[0], eg_up};
    end
  end

  // The scheduler registers eg_up and then its eligibility, so a grant that
  // reaches us up to two cycles after a low cycle of eg_up may have been paid
  // from credits held before a fall.
  assign window = !eg_up || !up_before[0] || !up_before[1];

  // contexts enabled
  logic [CONTEXTS-1:0] enabled_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enabled_q <= '0;
    end else begin
      enabled_q <= rx_ctx_enabled;
    end
  end

  // bank rotation
  logic [1:0] edge_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edge_count <= 2'd0;
    end else begin
      edge_count <= edge_count + 2'd1;
    end
  end

  // grant queue pointers, one wrap bit above the index
  logic [QUEUE_W:0] grant_ptr;
  logic [QUEUE_W:0] hdr_ptr;
  logic [QUEUE_W:0] read_ptr;
  logic [QUEUE_W:0] send_ptr;
  logic [QUEUE_W:0] free_ptr;
  logic [QUEUE_W:0] free_next;

  logic [SLOT_W-1:0] queue_slot [TXQ_DEPTH];
  logic [1:0]        queue_phase [TXQ_DEPTH];
  logic              queue_class [TXQ_DEPTH];
  logic [HDR_W-1:0]  queue_hdr [TXQ_DEPTH];
  logic              queue_bad [TXQ_DEPTH];
  logic [CRC_W-1:0]  queue_head_crc [TXQ_DEPTH];
  logic [CRC_W-1:0]  hdr_contribution;

  localparam logic [CRC_W-1:0] CRC_HEAD_BASE = cce_crc32_pkg::init_advanced();

  // the head flit's share of the CRC, taken as its header arrives
  cce_crc32_data #(.DATA_W(HDR_W)) u_crc_hdr (
    .data         (tx_hdr),
    .contribution (hdr_contribution)
  );
  logic [TXQ_DEPTH-1:0] queue_read_done;

  // queue entries by age
  logic [TXQ_DEPTH-1:0] live;
  logic [TXQ_DEPTH-1:0] with_header;
  logic [TXQ_DEPTH-1:0] kept;

  always_comb begin
    for (int e = 0; e < TXQ_DEPTH; e++) begin
      logic [QUEUE_W:0] age;
      logic [QUEUE_W:0] age_kept;
      age = {1'b0, QUEUE_W'(e) - free_ptr[QUEUE_W-1:0]};
      age_kept = {1'b0, QUEUE_W'(e) - free_next[QUEUE_W-1:0]};
      live[e] = age < grant_ptr - free_ptr;
      with_header[e] = age < hdr_ptr - free_ptr;
      kept[e] = age_kept < grant_ptr - free_next;
    end
  end

  // the oldest entry of a request, counted from the entry at free_ptr
  function automatic logic [TXQ_DEPTH-1:0] oldest(input logic [TXQ_DEPTH-1:0] request, input logic [QUEUE_W-1:0] first);
    logic [TXQ_DEPTH-1:0] pick;
    logic [QUEUE_W-1:0]   e;
    pick = '0;
    for (int k = TXQ_DEPTH - 1; k >= 0; k--) begin
      e = first + QUEUE_W'(k);
      if (request[e]) begin
        pick = '0;
        pick[e] = 1'b1;
      end
    end
    return pick;
  endfunction

  // credits owed after a fall
  logic [TXQ_DEPTH-1:0] owing;
  logic [TXQ_DEPTH-1:0] dropped;
  logic [TXQ_DEPTH-1:0] collecting;
  logic [TXQ_DEPTH-1:0] scatter_want;
  logic [TXQ_DEPTH-1:0] ring_want;
  logic [TXQ_DEPTH-1:0] ring_unknown;
  logic [TXQ_DEPTH-1:0] scatter_to;
  logic [TXQ_DEPTH-1:0] ring_to;
  logic [TXQ_DEPTH-1:0] drop_mark;
  logic [TXQ_DEPTH-1:0] ring_entry;
  logic                 scatter_in;
  logic                 ring_in;
  logic [CTX_W-1:0]     ring_in_ctx;

  for (genvar e = 0; e < TXQ_DEPTH; e++) begin : g_entry
    logic grant_here;
    logic hdr_here;
    logic grant_clk;
    logic hdr_clk;
    logic [SLOT_W-1:0] slot_value;
    logic [1:0]        phase_value;
    logic              class_value;
    logic [HDR_W-1:0]  hdr_value;
    logic [CRC_W-1:0]  head_crc_value;
    logic              bad_value;
    logic [CTX_W-1:0]  ctx_value;

    assign grant_here = tx_grant_valid && grant_ptr[QUEUE_W-1:0] == QUEUE_W'(e);
    assign hdr_here   = tx_hdr_valid && hdr_ptr[QUEUE_W-1:0] == QUEUE_W'(e);

    cce_clock_gate u_grant_gate (
      .clk       (clk),
      .enable    (grant_here),
      .scan_en   (scan_en),
      .gated_clk (grant_clk)
    );

    cce_clock_gate u_hdr_gate (
      .clk       (clk),
      .enable    (hdr_here),
      .scan_en   (scan_en),
      .gated_clk (hdr_clk)
    );

    always_ff @(posedge grant_clk) begin
      slot_value  <= tx_grant_slot;
      phase_value <= tx_grant_phase;
      class_value <= tx_grant_class;
    end

    always_ff @(posedge hdr_clk) begin
      hdr_value      <= tx_hdr;
      head_crc_value <= CRC_HEAD_BASE ^ hdr_contribution;
    end

    assign queue_slot[e]  = slot_value;
    assign queue_phase[e] = phase_value;
    assign queue_class[e] = class_value;
    assign queue_hdr[e]   = hdr_value;
    assign queue_head_crc[e] = head_crc_value;
    assign queue_bad[e]   = bad_value;
    assign ctx_value      = hdr_value[HDR_CTX_LSB +: CTX_W];
    assign ring_entry[e]  = class_value == CLASS_RING;

    // Each entry follows its source slot's bad mark, so the stomp decision
    // needs no lookup in the slot bitmap on its way out. The bitmap is read
    // in the cycle after the grant, from the entry's own slot register, and
    // by then it holds a mark made in the grant cycle too. A grant kept over a
    // fall can outlive its slot, so the entry stops following the slot once a
    // new chunk is written into it.
    logic fresh;
    logic watching;
    logic marked_now;
    logic reused;

    assign marked_now = watching && rx_done_valid && rx_done_bad && rx_done_slot == slot_value;
    assign reused     = (rx_arrive_valid && rx_arrive_slot == slot_value) || (host_take && host_take_slot == slot_value);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fresh     <= 1'b0;
        watching  <= 1'b0;
        bad_value <= 1'b0;
      end else if (grant_here) begin
        fresh     <= 1'b1;
        watching  <= 1'b1;
        bad_value <= 1'b0;
      end else begin
        fresh <= 1'b0;
        if (fresh) begin
          bad_value <= bad_slots[slot_value] || marked_now;
        end else if (marked_now) begin
          bad_value <= 1'b1;
        end
        if (reused) begin
          watching <= 1'b0;
        end
      end
    end

    // credits owed after a fall
    logic       owing_value;
    logic       dropped_value;
    logic [3:0] credit_count;
    logic       credit_here;

    assign credit_here   = scatter_to[e] || ring_to[e];
    assign owing[e]      = owing_value;
    assign dropped[e]    = dropped_value;
    assign collecting[e] = live[e] && owing_value && !dropped_value;
    assign scatter_want[e] = collecting[e] && !ring_entry[e];
    assign ring_want[e]    = collecting[e] && ring_entry[e] && with_header[e] && ctx_value == ring_in_ctx;
    assign ring_unknown[e] = collecting[e] && ring_entry[e] && !with_header[e];
    assign drop_mark[e]    = collecting[e] && ring_entry[e] && with_header[e] && !enabled_q[ctx_value];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        owing_value   <= 1'b0;
        dropped_value <= 1'b0;
        credit_count  <= 4'd0;
      end else if (grant_here) begin
        owing_value   <= window;
        dropped_value <= 1'b0;
        credit_count  <= 4'd0;
      end else if (!eg_up) begin
        owing_value  <= kept[e];
        credit_count <= 4'd0;
      end else begin
        if (credit_here && credit_count == 4'(FLITS_PER_CHUNK - 1)) begin
          owing_value <= 1'b0;
        end
        if (credit_here) begin
          credit_count <= credit_count + 4'd1;
        end
        if (drop_mark[e]) begin
          dropped_value <= 1'b1;
        end
      end
    end
  end

  // credits to the scheduler
  // Pulses pass straight from the pins while no queued grant owes credit. Otherwise
  // they take one more register, where those of an owing grant's pool are kept back.
  // A pulse taken in there holds the divert one more cycle, so that it is not lost,
  // and the pins reach every register here through a single gate.
  logic [1:0]       divert;
  logic [1:0]       divert_now;
  logic [1:0]       held_credit;
  logic [CTX_W-1:0] held_ctx;
  logic [1:0]       keep_divert;
  logic [1:0]       emit;

  assign divert_now = divert | held_credit | {2{!eg_up}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eg_credit     <= 2'b00;
      eg_credit_ctx <= '0;
      divert        <= 2'b11;
      held_credit   <= 2'b00;
      held_ctx      <= '0;
    end else begin
      eg_credit[CLASS_SCATTER] <= divert_now[CLASS_SCATTER] ? emit[CLASS_SCATTER] : ring_tx_credit[CLASS_SCATTER];
      eg_credit[CLASS_RING]    <= divert_now[CLASS_RING] ? emit[CLASS_RING] : ring_tx_credit[CLASS_RING];
      eg_credit_ctx            <= divert_now[CLASS_RING] ? ring_in_ctx : ring_tx_credit_ctx;
      divert      <= keep_divert;
      held_credit <= divert_now & ring_tx_credit;
      held_ctx    <= ring_tx_credit_ctx;
    end
  end

  // A ring pulse cannot be given out while an owing ring chunk still waits for
  // its header, which names its context. Such pulses wait here in order, and
  // then one is given out a cycle ahead of any new one. A fall voids them, also
  // in a single low cycle of eg_up, so none is given out while eg_up is low.
  logic [DEFER_W-1:0] defer_count;
  logic [DEFER_W-1:0] defer_next;
  logic [CTX_W-1:0]   defer_ctx [DEFER_DEPTH];
  logic               ring_live;
  logic               ring_wait;
  logic               defer_push;
  logic               defer_pop;

  assign scatter_in  = held_credit[CLASS_SCATTER] && eg_up;
  assign ring_live   = held_credit[CLASS_RING] && eg_up;
  assign ring_wait   = |ring_unknown;
  assign defer_pop   = eg_up && !ring_wait && defer_count != '0;
  assign defer_push  = ring_live && (ring_wait || defer_count != '0);
  assign ring_in     = eg_up && !ring_wait && (defer_count != '0 || ring_live);
  assign ring_in_ctx = defer_count != '0 ? defer_ctx[0] : held_ctx;
  assign defer_next  = eg_up ? defer_count + DEFER_W'(defer_push) - DEFER_W'(defer_pop) : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      defer_count <= '0;
    end else begin
      defer_count <= defer_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < DEFER_DEPTH; i++) begin
        defer_ctx[i] <= '0;
      end
    end else begin
      for (int i = 0; i < DEFER_DEPTH; i++) begin
        if (defer_push && DEFER_W'(i) == defer_count - DEFER_W'(defer_pop)) begin
          defer_ctx[i] <= held_ctx;
        end else if (defer_pop && i < DEFER_DEPTH - 1) begin
          defer_ctx[i] <= defer_ctx[i + 1];
        end
      end
    end
  end

  // share out
  assign scatter_to = scatter_in ? oldest(scatter_want, free_ptr[QUEUE_W-1:0]) : '0;
  assign ring_to    = ring_in ? oldest(ring_want, free_ptr[QUEUE_W-1:0]) : '0;

  assign emit[CLASS_SCATTER] = scatter_in && scatter_want == '0;
  assign emit[CLASS_RING]    = ring_in && ring_want == '0;

  assign keep_divert[CLASS_SCATTER] = window || |(collecting & ~ring_entry);
  assign keep_divert[CLASS_RING]    = window || |(collecting & ring_entry) || defer_next != '0;

  // sender stage 0 state
  logic              send_valid;
  logic              send_head;
  logic [2:0]        send_flit;

  // reader
  logic              reading;
  logic [2:0]        read_count;
  logic [1:0]        read_offset;
  logic [SLOT_W-1:0] read_slot;
  logic [QUEUE_W-1:0] read_entry;
  logic [1:0]        since_head;
  logic              bypass;
  logic              read_owing;
  logic [SLOT_W-1:0] start_slot;
  logic [1:0]        start_phase;
  logic [1:0]        start_offset;
  logic              start_read;
  logic              issue_read;
  logic [2:0]        issue_count;
  logic [1:0]        issue_offset;
  logic [SLOT_W-1:0] issue_slot;
  logic [1:0]        issue_lane;
  logic [2:0]        issue_flit;
  logic              last_read;
  logic              copy_decide;
  logic              copy_busy;

  // A grant that finds the queue read out is started in its own cycle, so a
  // forward that is not copied still issues D0's read at edge 5.
  assign bypass       = read_ptr == grant_ptr;
  assign read_owing   = bypass ? window : owing[read_ptr[QUEUE_W-1:0]];
  assign start_slot   = bypass ? tx_grant_slot : queue_slot[read_ptr[QUEUE_W-1:0]];
  assign start_phase  = bypass ? tx_grant_phase : queue_phase[read_ptr[QUEUE_W-1:0]];
  assign start_offset = edge_count + 2'd1 - start_phase;

  // The next chunk's flit f must not reach buffer entry f before the link has
  // taken the previous chunk's flit f, and a fall of ring_tx_up must find a
  // kept chunk's buffer entries whole. Both hold when the read starts only after
  // the previous head has left, and it still starts early enough for the chunk
  // to follow that one without a gap.
  assign start_read = !reading && eg_up
                   && (!bypass || tx_grant_valid)
                   && !read_owing
                   && !copy_decide && !copy_busy
                   && send_ptr == read_ptr
                   && since_head == 2'd3;

  // The read fields are taken whenever no chunk is being read, so that only
  // the enables wait for the start decision.
  assign issue_read   = start_read || reading;
  assign issue_count  = reading ? read_count : 3'd0;
  assign issue_offset = reading ? read_offset : start_offset;
  assign issue_slot   = reading ? read_slot : start_slot;
  assign issue_lane   = issue_offset + issue_count[1:0];
  assign issue_flit   = {issue_count[2], issue_lane};
  assign last_read    = reading && read_count == 3'd7;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading    <= 1'b0;
      read_count <= 3'd0;
      ro_read    <= 1'b0;
    end else if (!eg_up) begin
      reading    <= 1'b0;
      read_count <= 3'd0;
      ro_read    <= 1'b0;
    end else begin
      reading    <= issue_read && !last_read;
      read_count <= reading ? read_count + 3'd1 : 3'd1;
      ro_read    <= issue_read;
    end
  end

  logic start_clk;
  logic read_clk;

  cce_clock_gate u_start_gate (
    .clk       (clk),
    .enable    (start_read),
    .scan_en   (scan_en),
    .gated_clk (start_clk)
  );

  always_ff @(posedge start_clk) begin
    read_offset <= start_offset;
    read_slot   <= start_slot;
    read_entry  <= read_ptr[QUEUE_W-1:0];
  end

  cce_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (issue_read),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    ro_bank <= edge_count + 2'd1;
    ro_addr <= {issue_slot, issue_count[2]};
    ro_idx  <= issue_flit;
  end

  // Reads started on the aligned edge come out in order, so the head may
  // follow the first read by one edge. Otherwise the latest flit of the first
  // group is read 3 - offset edges after that.
  logic [2:0] read_lead;
  logic       lead_done;

  assign read_lead = read_offset == 2'd0 ? 3'd0 : 3'd4 - {1'b0, read_offset};
  assign lead_done = !reading || read_count > read_lead;

  // early forward copy
  // The slices copy flit f of an arriving chunk into entry f at its bank write
  // (edge 5 + f). The copies of D0 and D1 are issued before the grant can come,
  // so we issue them on the arrival alone, and they are left unused when the
  // grant two edges later is not for that slot or finds the queue still unread.
  logic               copy_offer;
  logic               copy_offered;
  logic               copy_take;
  logic               copying;
  logic [2:0]         copy_count;
  logic               last_copy;
  logic               issue_copy;
  logic [SLOT_W-1:0]  copy_slot;
  logic [QUEUE_W-1:0] copy_entry;
  logic               copy_clk;
  logic               copy_index_clk;

  // The copied head enters the sender in the cycle after its grant, so the chunk
  // ahead of it must be at D4 or later at the offer.
  assign copy_offer  = rx_arrive_valid && eg_up
                    && !copy_offered && !copying && !reading && !ro_read
                    && !tx_grant_valid && bypass && send_ptr == read_ptr
                    && (!send_valid || (!send_head && send_flit[2]));
  assign copy_decide = copy_offered && copy_count == 3'd2;
  assign copy_take   = copy_decide && tx_grant_valid && tx_grant_slot == copy_slot
                    && bypass && !reading && eg_up;
  assign last_copy   = copying && copy_count == 3'd7;
  assign copy_busy   = copying && !last_copy;
  assign issue_copy  = copy_offer || (copy_offered && !copy_decide) || copy_take || copying;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_offered <= 1'b0;
      copying      <= 1'b0;
      copy_count   <= 3'd0;
      ro_copy      <= 1'b0;
    end else if (!eg_up) begin
      copy_offered <= 1'b0;
      copying      <= 1'b0;
      copy_count   <= 3'd0;
      ro_copy      <= 1'b0;
    end else begin
      copy_offered <= copy_offer || (copy_offered && !copy_decide);
      copying      <= copy_take || (copying && !last_copy);
      ro_copy      <= issue_copy;
      if (copy_offer) begin
        copy_count <= 3'd1;
      end else if (issue_copy) begin
        copy_count <= copy_count + 3'd1;
      end
    end
  end

  // No grant can come between the offer and the take, so the forward takes the
  // queue entry after the last one granted at the offer.
  cce_clock_gate u_copy_gate (
    .clk       (clk),
    .enable    (copy_offer),
    .scan_en   (scan_en),
    .gated_clk (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    copy_slot  <= rx_arrive_slot;
    copy_entry <= grant_ptr[QUEUE_W-1:0];
  end

  cce_clock_gate u_copy_index_gate (
    .clk       (clk),
    .enable    (issue_copy),
    .scan_en   (scan_en),
    .gated_clk (copy_index_clk)
  );

  always_ff @(posedge copy_index_clk) begin
    ro_copy_idx <= copy_offer ? 3'd0 : copy_count;
  end

  // sender stage 0: one item a cycle, the head and then D0 to D7
  logic [QUEUE_W-1:0] send_entry;
  logic              send_more;
  logic              start_send;

  assign send_more  = send_valid && (send_head || send_flit != 3'd7);
  assign start_send = !send_more && eg_up
                   && send_ptr != read_ptr && lead_done
                   && !owing[send_ptr[QUEUE_W-1:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_valid <= 1'b0;
      send_head  <= 1'b0;
      ro_sel     <= 3'd0;
      send_entry <= '0;
      since_head <= 2'd3;
    end else if (!eg_up) begin
      send_valid <= 1'b0;
      send_head  <= 1'b0;
      since_head <= 2'd3;
    end else begin
      if (start_send) begin
        send_valid <= 1'b1;
        send_head  <= 1'b1;
        send_entry <= send_ptr[QUEUE_W-1:0];
        since_head <= 2'd0;
      end else begin
        send_valid <= send_more;
        send_head  <= 1'b0;
        if (since_head != 2'd3) begin
          since_head <= since_head + 2'd1;
        end
      end
      if (start_send) begin
        ro_sel <= 3'd0;
      end else if (send_more && ro_sel != 3'd7) begin
        ro_sel <= ro_sel + 3'd1;
      end
    end
  end

  // The slices register ro_sel an edge before their lane registers load, so
  // ro_sel runs one edge ahead of stage 0 and holds the flit it sends next.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_flit <= 3'd0;
    end else begin
      send_flit <= ro_sel;
    end
  end

  // stages 1 and 2 follow the selected entry to the lane register
  logic              stage1_valid;
  logic              stage1_head;
  logic [2:0]        stage1_flit;
  logic [QUEUE_W-1:0] stage1_entry;
  logic              stage2_valid;
  logic              stage2_head;
  logic [2:0]        stage2_flit;
  logic [QUEUE_W-1:0] stage2_entry;
  logic              stage2_zero;
  logic              stage2_class;
  logic [CTX_W-1:0]  stage2_ctx;
  logic              stage2_stomp;
  logic [LEN_W-1:0]  stage1_len;
  logic [3:0]        stage1_last_flit;
  logic              stage1_zero;
  logic [FLIT_W-1:0] lane_data;
  logic              lane_clk;

  always_ff @(posedge clk) begin
    if (!rst_n || !eg_up) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= send_valid;
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_head  <= send_head;
    stage1_flit  <= send_flit;
    stage1_entry <= send_entry;
    stage2_head  <= stage1_head;
    stage2_flit  <= stage1_flit;
    stage2_entry <= stage1_entry;
    stage2_zero  <= stage1_zero;
    stage2_class <= queue_class[stage1_entry];
    stage2_ctx   <= queue_hdr[stage1_entry][HDR_CTX_LSB +: CTX_W];
    stage2_stomp <= queue_bad[stage1_entry];
  end

  // The header of a grant is in the queue by the time its head reaches stage 1,
  // so the length check is made a cycle before the port.
  assign stage1_len       = queue_hdr[stage1_entry][HDR_LEN_LSB +: LEN_W];
  assign stage1_last_flit = 4'((stage1_len - LEN_W'(1)) >> 6);
  assign stage1_zero      = !stage1_head && {1'b0, stage1_flit} > stage1_last_flit;

  cce_clock_gate u_lane_gate (
    .clk       (clk),
    .enable    (stage1_valid && !stage1_head),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  // The w bus runs east to west, so lane k sits at position 3 - k. The lane
  // register also takes the CRC shares of eight 64-bit parts, which splits the
  // XOR tree across the register and keeps the tail's CRC off the latency.
  localparam int CRC_PARTS = 8;
  localparam int PART_W = FLIT_W / CRC_PARTS;

  logic [FLIT_W-1:0] ring_out_data;
  logic [CRC_W-1:0]  lane_partial [CRC_PARTS];

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    assign ring_out_data[LANE_W*k +: LANE_W] = w_bus[LANE_W*(LANES-1-k) +: LANE_W];
  end

  for (genvar p = 0; p < CRC_PARTS; p++) begin : g_part
    logic [CRC_W-1:0] share;
    logic [CRC_W-1:0] partial_value;

    cce_crc32_data #(.DATA_W(PART_W), .OFFSET(PART_W*p)) u_crc_part (
      .data         (ring_out_data[PART_W*p +: PART_W]),
      .contribution (share)
    );

    always_ff @(posedge lane_clk) begin
      partial_value <= share;
    end

    assign lane_partial[p] = partial_value;
  end

  always_ff @(posedge lane_clk) begin
    lane_data <= ring_out_data;
  end

  // port register contents
  logic [HDR_W-1:0]  out_hdr;
  logic              out_zero;
  logic              out_tail;
  logic [FLIT_W-1:0] out_data;

  assign out_hdr       = queue_hdr[stage2_entry];
  assign out_zero      = stage2_zero;
  assign out_tail      = !stage2_head && stage2_flit == 3'd7;

  always_comb begin
    out_data = '0;
    if (stage2_head) begin
      out_data[HDR_W-1:0] = out_hdr;
    end else if (!out_zero) begin
      out_data = lane_data;
    end
  end

  // CRC over the flits as sent
  logic [CRC_W-1:0] lane_contribution;
  logic [CRC_W-1:0] lane_term;
  logic [CRC_W-1:0] crc_state;
  logic [CRC_W-1:0] crc_advanced;
  logic [CRC_W-1:0] crc_next;
  logic [CRC_W-1:0] tail_base;
  logic             crc_clk;

  always_comb begin
    lane_contribution = '0;
    for (int p = 0; p < CRC_PARTS; p++) begin
      lane_contribution = lane_contribution ^ lane_partial[p];
    end
  end

  cce_crc32_state u_crc_state (
    .state    (crc_state),
    .advanced (crc_advanced)
  );

  assign lane_term = lane_contribution & {CRC_W{!out_zero}};
  assign crc_next  = stage2_head ? queue_head_crc[stage2_entry] : crc_advanced ^ lane_term;
  assign tail_base = ~crc_advanced ^ {CRC_W{stage2_stomp}};

  cce_clock_gate u_crc_gate (
    .clk       (clk),
    .enable    (stage2_valid),
    .scan_en   (scan_en),
    .gated_clk (crc_clk)
  );

  always_ff @(posedge crc_clk) begin
    crc_state <= crc_next;
  end

  // the chunker's take of a slot, seen as the scheduler withdraws its offer
  logic offer_q;
  logic offer_before;
  logic offer_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_q      <= 1'b0;
      offer_before <= 1'b0;
    end else begin
      offer_q      <= hi_slot_valid;
      offer_before <= offer_q;
    end
  end

  cce_clock_gate u_offer_gate (
    .clk       (clk),
    .enable    (!rst_n || hi_slot_valid),
    .scan_en   (scan_en),
    .gated_clk (offer_clk)
  );

  always_ff @(posedge offer_clk) begin
    if (!rst_n) begin
      host_take_slot <= '0;
    end else begin
      host_take_slot <= hi_slot_id;
    end
  end

  assign host_take = offer_before && !offer_q;

  // bad source slots, marked by ingress until a new chunk is written into the slot
  logic             bad_clk;

  cce_clock_gate u_bad_gate (
    .clk       (clk),
    .enable    (!rst_n || rx_arrive_valid || host_take || (rx_done_valid && rx_done_bad)),
    .scan_en   (scan_en),
    .gated_clk (bad_clk)
  );

  always_ff @(posedge bad_clk) begin
    if (!rst_n) begin
      bad_slots <= '0;
    end else begin
      if (rx_arrive_valid) begin
        bad_slots[rx_arrive_slot] <= 1'b0;
      end
      if (host_take) begin
        bad_slots[host_take_slot] <= 1'b0;
      end
      if (rx_done_valid && rx_done_bad) begin
        bad_slots[rx_done_slot] <= 1'b1;
      end
    end
  end

  // port register
  // The ring_tx_up pin arrives late in the cycle, so it gates only the valid
  // and the sideband of the flit, which stop in the first cycle after a fall.
  // Everything else sees the fall a cycle later through eg_up.
  logic             port_load;
  logic             load_head;
  logic             load_tail;
  logic             load_class;
  logic [CTX_W-1:0] load_ctx;
  logic             head_left;
  logic             tail_loaded;
  logic             data_clk;
  logic             crc_out_clk;

  assign port_load  = stage2_valid && eg_up;
  assign load_head  = port_load && stage2_head;
  assign load_tail  = port_load && out_tail;
  assign load_class = port_load && stage2_class;
  assign load_ctx   = port_load ? stage2_ctx : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_tx_valid <= 1'b0;
      ring_tx_head  <= 1'b0;
      ring_tx_tail  <= 1'b0;
      ring_tx_class <= 1'b0;
      ring_tx_ctx   <= '0;
      head_left     <= 1'b0;
      tail_loaded   <= 1'b0;
    end else begin
      ring_tx_valid <= ring_tx_up && port_load;
      ring_tx_head  <= ring_tx_up && load_head;
      ring_tx_tail  <= ring_tx_up && load_tail;
      ring_tx_class <= ring_tx_up && load_class;
      ring_tx_ctx   <= {CTX_W{ring_tx_up}} & load_ctx;
      head_left     <= ring_tx_up && load_head;
      tail_loaded   <= load_tail;
    end
  end

  cce_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (port_load),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    ring_tx_data <= out_data;
  end

  cce_clock_gate u_crc_out_gate (
    .clk       (clk),
    .enable    (!rst_n || port_load || tail_loaded),
    .scan_en   (scan_en),
    .gated_clk (crc_out_clk)
  );

  always_ff @(posedge crc_out_clk) begin
    if (!rst_n || !port_load || !out_tail) begin
      ring_tx_crc <= '0;
    end else begin
      ring_tx_crc <= tail_base ^ lane_term;
    end
  end

  // chunk open on the link
  // A head counts as sent only if the pin let it through, which head_left shows
  // in the cycle the head is on the link. A tail that the pin held back ends the
  // chunk all the same, since the engine then abandons it.
  logic open;
  logic tail_sent;
  logic abandon;
  logic drop;

  assign tail_sent = load_tail;
  assign abandon   = !eg_up && open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= 1'b0;
    end else if (head_left) begin
      open <= 1'b1;
    end else if (tail_sent || abandon) begin
      open <= 1'b0;
    end
  end

  // An owing ring chunk whose context was disabled gets no credit until the
  // next enable, so it is dropped once it reaches the head of the queue.
  assign drop = eg_up && free_ptr != grant_ptr && send_ptr == free_ptr && dropped[free_ptr[QUEUE_W-1:0]];

  // queue pointers
  // While eg_up is low, the sender and the reader start again from the oldest
  // kept grant. A kept grant whose reads were all done is sent from the buffer.
  logic skip_read;

  assign free_next = free_ptr + {{QUEUE_W{1'b0}}, tail_sent || abandon || drop};
  assign skip_read = free_next != grant_ptr && queue_read_done[free_next[QUEUE_W-1:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_ptr <= '0;
      hdr_ptr   <= '0;
      read_ptr  <= '0;
      send_ptr  <= '0;
      free_ptr  <= '0;
    end else begin
      if (tx_grant_valid) begin
        grant_ptr <= grant_ptr + 1'b1;
      end
      if (tx_hdr_valid) begin
        hdr_ptr <= hdr_ptr + 1'b1;
      end
      if (!eg_up) begin
        read_ptr <= free_next + {{QUEUE_W{1'b0}}, skip_read};
        send_ptr <= free_next;
      end else begin
        if (start_read || copy_take || (drop && read_ptr == free_ptr)) begin
          read_ptr <= read_ptr + 1'b1;
        end
        if (start_send || drop) begin
          send_ptr <= send_ptr + 1'b1;
        end
      end
      free_ptr <= free_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_read_done <= '0;
    end else begin
      for (int e = 0; e < TXQ_DEPTH; e++) begin
        if (tx_grant_valid && grant_ptr[QUEUE_W-1:0] == QUEUE_W'(e)) begin
          queue_read_done[e] <= 1'b0;
        end else if (last_read && eg_up && read_entry == QUEUE_W'(e)) begin
          queue_read_done[e] <= 1'b1;
        end else if (last_copy && eg_up && copy_entry == QUEUE_W'(e)) begin
          queue_read_done[e] <= 1'b1;
        end
      end
    end
  end

  // Completion follows the last read by two edges, when its bank access is done,
  // and the last copy command of an early forward alike. An abandoned or dropped
  // grant whose reads or copies were cut short reports through the same stages.
  logic              done_stage1;
  logic              done_stage2;
  logic [SLOT_W-1:0] done_slot1;
  logic [SLOT_W-1:0] done_slot2;
  logic              cut_done;
  logic              done_clk1;
  logic              done_clk2;
  logic              done_clk3;

  assign cut_done = (abandon || drop) && !queue_read_done[free_ptr[QUEUE_W-1:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_stage1   <= 1'b0;
      done_stage2   <= 1'b0;
      tx_done_valid <= 1'b0;
      tx_free       <= 1'b0;
    end else begin
      done_stage1   <= ((last_read || last_copy) && eg_up) || cut_done;
      done_stage2   <= done_stage1;
      tx_done_valid <= done_stage2;
      tx_free       <= tail_sent || abandon || drop;
    end
  end

  cce_clock_gate u_done_gate1 (
    .clk       (clk),
    .enable    (last_read || last_copy || cut_done),
    .scan_en   (scan_en),
    .gated_clk (done_clk1)
  );

  cce_clock_gate u_done_gate2 (
    .clk       (clk),
    .enable    (done_stage1),
    .scan_en   (scan_en),
    .gated_clk (done_clk2)
  );

  always_ff @(posedge done_clk1) begin
    if (cut_done) begin
      done_slot1 <= queue_slot[free_ptr[QUEUE_W-1:0]];
    end else if (last_copy) begin
      done_slot1 <= copy_slot;
    end else begin
      done_slot1 <= issue_slot;
    end
  end

  always_ff @(posedge done_clk2) begin
    done_slot2 <= done_slot1;
  end

  cce_clock_gate u_done_gate3 (
    .clk       (clk),
    .enable    (done_stage2),
    .scan_en   (scan_en),
    .gated_clk (done_clk3)
  );

  always_ff @(posedge done_clk3) begin
    tx_done_slot <= done_slot2;
  end

  // checks
`ifndef SYNTHESIS
  // From a random start the reset can look released before it has acted, so the
  // checks begin only after it has been seen low at three edges in a row.
  /* verilator lint_off PROCASSINIT */
  logic [1:0] reset_cycles = 2'd0;
  logic       reset_seen;

  always_ff @(posedge clk) begin
    if (!rst_n && reset_cycles != 2'd3) begin
      reset_cycles <= reset_cycles + 2'd1;
    end else if (rst_n && reset_cycles != 2'd3) begin
      reset_cycles <= 2'd0;
    end
  end

  assign reset_seen = reset_cycles == 2'd3;
  /* verilator lint_on PROCASSINIT */

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) tx_grant_valid |-> grant_ptr - free_ptr != (QUEUE_W+1)'(TXQ_DEPTH))
    else $error("ring egress: grant into a full queue");
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) (tail_sent || abandon || drop) |-> free_ptr != grant_ptr)
    else $error("ring egress: queue entry freed with none granted");
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) $onehot0({tail_sent, abandon, drop}))
    else $error("ring egress: two queue entries freed in one cycle");
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) copy_take |-> !window)
    else $error("ring egress: an early forward copied on credits from before a fall");
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) $onehot0({(last_read || last_copy) && eg_up, cut_done}))
    else $error("ring egress: two completions in one cycle");
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) defer_push && !defer_pop |-> defer_count != DEFER_W'(DEFER_DEPTH))
    else $error("ring egress: more ring credits held back than the deferral queue holds");
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
                   !divert_now[CLASS_RING] |-> !ring_live && defer_count == '0 && (collecting & ring_entry) == '0)
    else $error("ring egress: ring credit passed straight through while a chunk owes it");
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
                   !divert_now[CLASS_SCATTER] |-> !scatter_in && (collecting & ~ring_entry) == '0)
    else $error("ring egress: scatter credit passed straight through while a chunk owes it");
`endif

endmodule
