// Ring ingress: port register, flit count, head parse, ring-in writes, CRC check, credits.
// A head opens a chunk when its credit pool (scatter, or the ring class of its
// context) has a set-aside slot here, and its eight data flits must follow back to back. Each data flit is written through the
// e-bus to bank (phase + f) of its slot. A gap, a head inside the chunk or a
// misplaced tail ends the chunk at once as bad, and a head that carries the tail
// takes its slot and ends there. A full chunk ends when its CRC has been checked,
// four edges after the tail.
module cce_ring_rx
  import cce_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  ring_rx_valid,
  input  logic                  ring_rx_head,
  input  logic                  ring_rx_tail,
  input  logic                  ring_rx_class,
  input  logic [CTX_W-1:0]      ring_rx_ctx,
  input  logic [FLIT_W-1:0]     ring_rx_data,
  input  logic [CRC_W-1:0]      ring_rx_crc,
  output logic [1:0]            ring_rx_credit,
  output logic [CTX_W-1:0]      ring_rx_credit_ctx,
  output logic                  ring_rx_up,

  input  logic                  rx_slot_valid,
  input  logic [SLOT_W-1:0]     rx_slot_id,
  input  logic [POOLS-1:0]      rx_adv,
  input  logic [CONTEXTS-1:0]   rx_ctx_enabled,
  input  logic                  pool_ready,
  output logic [POOLS-1:0]      rx_take,
  output logic                  rx_arrive_valid,
  output logic [SLOT_W-1:0]     rx_arrive_slot,
  output logic                  rx_arrive_class,
  output logic [CTX_W-1:0]      rx_arrive_ctx,
  output logic [1:0]            rx_arrive_phase,
  output logic [HDR_W-1:0]      rx_arrive_hdr,
  output logic                  rx_done_valid,
  output logic [SLOT_W-1:0]     rx_done_slot,
  output logic                  rx_done_bad,
  output logic                  rx_done_mismatch,
  output logic                  rx_stray,

  output logic                  ri_valid,
  output logic [1:0]            ri_bank,
  output logic [BANK_ADDR_W-1:0] ri_addr,
  output logic [FLIT_W-1:0]     e_bus
);

  // port register
  logic              link_valid;
  logic              link_head;
  logic              link_tail;
  logic              link_class;
  logic [CTX_W-1:0]  link_ctx;
  logic [FLIT_W-1:0] link_data;
  logic [CRC_W-1:0]  link_crc;
  logic              clock_open;
  logic              link_clk;

  // The data and CRC load at every edge, since each flit is read only in the
  // next cycle. Their gate is open from the first edge on, and only puts them on
  // a gated branch of the tree like the registers they feed. Enabled from
  // ring_rx_valid, it took its setup time out of the port's budget.
  always_ff @(posedge clk) begin
    clock_open <= 1'b1;
  end

  cce_clock_gate u_link_gate (
    .clk       (clk),
    .enable    (clock_open),
    .scan_en   (scan_en),
    .gated_clk (link_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
      link_head  <= 1'b0;
      link_tail  <= 1'b0;
      link_class <= 1'b0;
      link_ctx   <= '0;
    end else begin
      link_valid <= ring_rx_valid;
      link_head  <= ring_rx_head;
      link_tail  <= ring_rx_tail;
      link_class <= ring_rx_class;
      link_ctx   <= ring_rx_ctx;
    end
  end

  always_ff @(posedge link_clk) begin
    link_data <= ring_rx_data;
    link_crc  <= ring_rx_crc;
  end

  // link state and bank rotation
  logic [1:0] edge_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_rx_up <= 1'b0;
      edge_count <= 2'd0;
    end else begin
      ring_rx_up <= pool_ready;
      edge_count <= edge_count + 2'd1;
    end
  end

  // set-aside slots of each pool
  // Ingress keeps its own copy of every pool's set-aside slots and takes a slot
  // here in the head's cycle. The scheduler learns of the take a few edges later,
  // so a copy of its queue heads would offer a taken slot again for that round trip.
  logic [POOLS-1:0][ADV_MAX-1:0]             aside_valid;
  logic [POOLS-1:0][ADV_MAX-1:0][SLOT_W-1:0] aside_slot;
  logic [POOLS-1:0][ADV_MAX-1:0]             aside_valid_next;
  logic [POOLS-1:0]                          pool_take;
  logic [POOLS-1:0]                          pool_push;
  logic [3:0]                                head_pool;
  logic                                      slot_ready;
  logic [SLOT_W-1:0]                         offered_id;

  assign head_pool = link_class ? 4'(1) + 4'(link_ctx) : 4'(POOL_SCATTER);
  assign slot_ready = aside_valid[head_pool][0];
  assign offered_id = aside_slot[head_pool][0];

  // flit count
  logic              chunk_open;
  logic [2:0]        chunk_flit;
  logic [SLOT_W-1:0] chunk_slot;
  logic [1:0]        chunk_phase;
  logic              head_in;
  logic              data_flit;
  logic              last_flit;
  logic              accept;
  logic              chunk_end;
  logic              end_bad;
  logic              end_checked;
  logic              stray;
  logic              lone_head;

  assign head_in     = link_valid && link_head;
  assign data_flit   = chunk_open && link_valid && !link_head;
  assign last_flit   = data_flit && chunk_flit == 3'd7;
  assign accept      = head_in && ring_rx_up && slot_ready;
  assign stray       = link_valid && !accept && !data_flit;
  assign end_checked = last_flit && link_tail;

  // A missing flit, a head inside the chunk, an early tail or a ninth flit
  // without a tail all end the chunk here as bad. An accepted head with its tail
  // bit opens no chunk, and its bad end is taken in the next cycle, when
  // chunk_slot holds its slot. No other chunk can end in that cycle, because a
  // chunk open at that head ended with it.
  always_comb begin
    chunk_end = 1'b0;
    end_bad   = 1'b0;
    if (chunk_open) begin
      if (!link_valid || link_head) begin
        chunk_end = 1'b1;
        end_bad   = 1'b1;
      end else if (link_tail && chunk_flit != 3'd7) begin
        chunk_end = 1'b1;
        end_bad   = 1'b1;
      end else if (chunk_flit == 3'd7) begin
        chunk_end = 1'b1;
        end_bad   = !link_tail;
      end
    end else if (lone_head) begin
      chunk_end = 1'b1;
      end_bad   = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lone_head <= 1'b0;
    end else begin
      lone_head <= accept && link_tail;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_open <= 1'b0;
      chunk_flit <= 3'd0;
    end else if (accept) begin
      chunk_open <= !link_tail;
      chunk_flit <= 3'd0;
    end else begin
      if (chunk_end) begin
        chunk_open <= 1'b0;
      end
      if (data_flit) begin
        chunk_flit <= chunk_flit + 3'd1;
      end
    end
  end

  for (genvar p = 0; p < POOLS; p++) begin : g_pool
    logic [ADV_MAX-1:0]             shifted_valid;
    logic [ADV_MAX-1:0][SLOT_W-1:0] shifted_slot;
    logic [ADV_MAX-1:0]             push_place;
    logic                           queue_clk;
    logic [ADV_MAX-1:0]             valid_q;
    logic [ADV_MAX-1:0][SLOT_W-1:0] slot_q;

    assign pool_take[p] = accept && head_pool == 4'(p);
    assign pool_push[p] = rx_slot_valid && rx_adv[p];

    always_comb begin
      shifted_valid = valid_q;
      shifted_slot = slot_q;
      if (pool_take[p]) begin
        shifted_valid = valid_q >> 1;
        for (int e = 0; e < ADV_MAX - 1; e++) begin
          shifted_slot[e] = slot_q[e + 1];
        end
      end
      push_place = pool_push[p] ? (~shifted_valid & (shifted_valid + ADV_MAX'(1))) : '0;
      aside_valid_next[p] = shifted_valid | push_place;
    end

    cce_clock_gate u_queue_gate (
      .clk       (clk),
      .enable    (pool_take[p] || pool_push[p] || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      if (!rst_n) begin
        valid_q <= '0;
      end else begin
        valid_q <= aside_valid_next[p];
      end
    end

    always_ff @(posedge queue_clk) begin
      for (int e = 0; e < ADV_MAX; e++) begin
        slot_q[e] <= push_place[e] ? rx_slot_id : shifted_slot[e];
      end
    end

    assign aside_valid[p] = valid_q;
    assign aside_slot[p] = slot_q;
  end

  // chunk fields
  logic chunk_clk;

  cce_clock_gate u_chunk_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (chunk_clk)
  );

  // A head whose context differs from ring_rx_ctx fails the scheduler's parse
  // check. With a good CRC the fault lies in the link's sideband, and the end
  // report says so.
  logic chunk_mismatch;

  always_ff @(posedge chunk_clk) begin
    chunk_slot     <= offered_id;
    chunk_phase    <= edge_count;
    chunk_mismatch <= link_data[HDR_CTX_LSB +: CTX_W] != link_ctx;
  end

  // arrival and take
  logic arrive_clk;

  cce_clock_gate u_arrive_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (arrive_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_arrive_valid <= 1'b0;
      rx_take         <= '0;
      rx_stray        <= 1'b0;
    end else begin
      rx_arrive_valid <= accept;
      rx_take         <= pool_take;
      rx_stray        <= stray;
    end
  end

  // A head with its tail bit goes to the scheduler with the inverse of
  // ring_rx_ctx in its header's context field, so it fails the parse check and
  // is never forwarded, and its error is charged to ring_rx_ctx.
  logic [CTX_W-1:0] arrive_hdr_ctx;

  assign arrive_hdr_ctx = link_tail ? ~link_ctx : link_data[HDR_CTX_LSB +: CTX_W];

  // D0 is written at the access edge two after its command, which is the
  // bank that edge_count names in the head's cycle.
  always_ff @(posedge arrive_clk) begin
    rx_arrive_slot  <= offered_id;
    rx_arrive_class <= link_class;
    rx_arrive_ctx   <= link_ctx;
    rx_arrive_phase <= edge_count;
    rx_arrive_hdr   <= {link_data[HDR_W-1:CTX_W], arrive_hdr_ctx};
  end

  // ring-in writes
  logic write_clk;

  cce_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (data_flit),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ri_valid <= 1'b0;
    end else begin
      ri_valid <= data_flit;
    end
  end

  always_ff @(posedge write_clk) begin
    ri_bank <= chunk_phase + chunk_flit[1:0];
    ri_addr <= {chunk_slot, chunk_flit[2]};
    e_bus <= link_data;
  end

  // CRC stage 1: contribution of each lane
  logic [CRC_W-1:0]  lane_contribution [LANES];
  logic [CRC_W-1:0]  lane_partial [LANES];
  logic              partial_valid;
  logic              partial_first;
  logic              partial_end;
  logic              partial_bad;
  logic              partial_checked;
  logic              partial_mismatch;
  logic [SLOT_W-1:0] partial_slot;
  logic [CRC_W-1:0]  partial_crc;
  logic              partial_clk;
  logic              partial_end_clk;

  cce_clock_gate u_partial_gate (
    .clk       (clk),
    .enable    (accept || data_flit),
    .scan_en   (scan_en),
    .gated_clk (partial_clk)
  );

  for (genvar k = 0; k < LANES; k++) begin : g_lane_crc
    logic [CRC_W-1:0] partial_value;

    cce_crc32_data #(.DATA_W(LANE_W), .OFFSET(LANE_W*k)) u_crc_lane (
      .data         (link_data[LANE_W*k +: LANE_W]),
      .contribution (lane_contribution[k])
    );

    always_ff @(posedge partial_clk) begin
      partial_value <= lane_contribution[k];
    end

    assign lane_partial[k] = partial_value;
  end

  cce_clock_gate u_partial_end_gate (
    .clk       (clk),
    .enable    (chunk_end),
    .scan_en   (scan_en),
    .gated_clk (partial_end_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
      partial_first <= 1'b0;
      partial_end   <= 1'b0;
    end else begin
      partial_valid <= accept || data_flit;
      partial_first <= accept;
      partial_end   <= chunk_end;
    end
  end

  always_ff @(posedge partial_end_clk) begin
    partial_bad     <= end_bad;
    partial_checked <= end_checked;
    partial_mismatch <= chunk_mismatch;
    partial_slot    <= chunk_slot;
    partial_crc     <= link_crc;
  end

  // CRC stage 2: contribution of the flit
  logic [CRC_W-1:0]  flit_contribution;
  logic              crc_valid;
  logic              crc_first;
  logic [CRC_W-1:0]  crc_contribution;
  logic [CRC_W-1:0]  crc_target;
  logic              ended;
  logic              ended_bad;
  logic              ended_checked;
  logic              ended_mismatch;
  logic [SLOT_W-1:0] ended_slot;
  logic              contribution_clk;
  logic              end_clk;

  assign flit_contribution = lane_partial[0] ^ lane_partial[1] ^ lane_partial[2] ^ lane_partial[3];

  cce_clock_gate u_contribution_gate (
    .clk       (clk),
    .enable    (partial_valid),
    .scan_en   (scan_en),
    .gated_clk (contribution_clk)
  );

  cce_clock_gate u_end_gate (
    .clk       (clk),
    .enable    (partial_end),
    .scan_en   (scan_en),
    .gated_clk (end_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc_valid <= 1'b0;
      crc_first <= 1'b0;
      ended     <= 1'b0;
    end else begin
      crc_valid <= partial_valid;
      crc_first <= partial_first;
      ended     <= partial_end;
    end
  end

  always_ff @(posedge contribution_clk) begin
    crc_contribution <= flit_contribution;
  end

  always_ff @(posedge end_clk) begin
    ended_bad     <= partial_bad;
    ended_checked <= partial_checked;
    ended_mismatch <= partial_mismatch;
    ended_slot    <= partial_slot;
    crc_target    <= ~partial_crc;
  end

  // CRC stage 3: accumulate
  logic [CRC_W-1:0] crc_state;
  logic [CRC_W-1:0] crc_advanced;
  logic [CRC_W-1:0] crc_next;
  logic             crc_clk;

  localparam logic [CRC_W-1:0] CRC_HEAD_BASE = cce_crc32_pkg::init_advanced();

  cce_crc32_state u_crc_state (
    .state    (crc_state),
    .advanced (crc_advanced)
  );

  assign crc_next = (crc_first ? CRC_HEAD_BASE : crc_advanced) ^ crc_contribution;

  cce_clock_gate u_crc_gate (
    .clk       (clk),
    .enable    (crc_valid),
    .scan_en   (scan_en),
    .gated_clk (crc_clk)
  );

  always_ff @(posedge crc_clk) begin
    crc_state <= crc_next;
  end

  // CRC stage 4: the register holds the whole chunk's CRC, so the check
  // compares two registers
  logic              check;
  logic              check_bad;
  logic              check_crc;
  logic              check_mismatch;
  logic [SLOT_W-1:0] check_slot;
  logic [CRC_W-1:0]  check_target;
  logic              check_clk;
  logic              done_clk;

  cce_clock_gate u_check_gate (
    .clk       (clk),
    .enable    (ended),
    .scan_en   (scan_en),
    .gated_clk (check_clk)
  );

  always_ff @(posedge check_clk) begin
    check_bad    <= ended_bad;
    check_crc    <= ended_checked;
    check_mismatch <= ended_mismatch;
    check_slot   <= ended_slot;
    check_target <= crc_target;
  end

  // completion
  cce_clock_gate u_done_gate (
    .clk       (clk),
    .enable    (check),
    .scan_en   (scan_en),
    .gated_clk (done_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check         <= 1'b0;
      rx_done_valid <= 1'b0;
    end else begin
      check         <= ended;
      rx_done_valid <= check;
    end
  end

  logic check_good;

  assign check_good = !check_bad && check_crc && crc_state == check_target;

  always_ff @(posedge done_clk) begin
    rx_done_slot     <= check_slot;
    rx_done_bad      <= check_bad || (check_crc && crc_state != check_target);
    rx_done_mismatch <= check_good && check_mismatch;
  end

  // scatter credits, nine per set-aside slot
  logic [5:0] scatter_pending;
  logic       scatter_send;

  assign scatter_send = ring_rx_up && scatter_pending != 6'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scatter_pending <= 6'd0;
      ring_rx_credit[CLASS_SCATTER] <= 1'b0;
    end else begin
      scatter_pending <= scatter_pending + (pool_push[POOL_SCATTER] ? 6'(FLITS_PER_CHUNK) : 6'd0) - (scatter_send ? 6'd1 : 6'd0);
      ring_rx_credit[CLASS_SCATTER] <= scatter_send;
    end
  end

  // ring credits by context
  // A ring pool is advertised only while its context is enabled. Disabling the
  // context drops its waiting slots and any train of pulses under way, because the
  // transport engine zeroes its count of that pool when the context is set up
  // again. Enabling it advertises every slot the pool holds at that moment.
  logic [CONTEXTS-1:0]      enabled_q;
  logic [CONTEXTS-1:0]      enable_rise;
  logic [CONTEXTS-1:0]      enable_fall;
  logic [CONTEXTS-1:0][2:0] waiting;
  logic [CONTEXTS-1:0]      waiting_any;
  logic                     train_busy;
  logic [CTX_W-1:0]         train_ctx;
  logic [3:0]               train_left;
  logic [CTX_W-1:0]         turn;
  logic                     pick_found;
  logic [CTX_W-1:0]         pick_ctx;
  logic                     ring_send;
  logic                     train_end;
  logic                     train_load;
  logic                     train_abort;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enabled_q <= '0;
    end else begin
      enabled_q <= rx_ctx_enabled;
    end
  end

  assign enable_rise = rx_ctx_enabled & ~enabled_q;
  assign enable_fall = ~rx_ctx_enabled & enabled_q;

  // round robin from the context after the last one served
  // A context in the cycle of its disable starts no train, because the abort only
  // covers the train already under way.
  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      waiting_any[c] = waiting[c] != 3'd0 && !enable_fall[c];
    end
    pick_found = |waiting_any;
    pick_ctx = turn;
    for (int step = CONTEXTS - 1; step >= 0; step--) begin
      if (waiting_any[CTX_W'(turn + CTX_W'(step))]) begin
        pick_ctx = CTX_W'(turn + CTX_W'(step));
      end
    end
  end

  assign ring_send = ring_rx_up && train_busy;
  assign train_abort = train_busy && enable_fall[train_ctx];
  assign train_end = ring_send && train_left == 4'd1;
  assign train_load = ring_rx_up && pick_found && (!train_busy || train_end || train_abort);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      train_busy <= 1'b0;
      train_ctx <= '0;
      train_left <= 4'd0;
      turn <= '0;
    end else if (train_load) begin
      train_busy <= 1'b1;
      train_ctx <= pick_ctx;
      train_left <= 4'(FLITS_PER_CHUNK);
      turn <= pick_ctx + CTX_W'(1);
    end else if (train_abort || train_end) begin
      train_busy <= 1'b0;
    end else if (ring_send) begin
      train_left <= train_left - 4'd1;
    end
  end

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_waiting
    logic counted;
    logic started;

    assign counted = pool_push[1 + c] && rx_ctx_enabled[c];
    assign started = train_load && pick_ctx == CTX_W'(c);

    always_ff @(posedge clk) begin
      if (!rst_n || enable_fall[c]) begin
        waiting[c] <= 3'd0;
      end else if (enable_rise[c]) begin
        waiting[c] <= 3'($countones(aside_valid_next[1 + c]));
      end else begin
        waiting[c] <= waiting[c] + 3'(counted) - 3'(started);
      end
    end
  end

  // A train cut short by its context's disable sends no further pulse.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_rx_credit[CLASS_RING] <= 1'b0;
      ring_rx_credit_ctx <= '0;
    end else begin
      ring_rx_credit[CLASS_RING] <= ring_send && !train_abort;
      ring_rx_credit_ctx <= (ring_send && !train_abort) ? train_ctx : '0;
    end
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

  for (genvar p = 0; p < POOLS; p++) begin : g_pool_check
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) pool_push[p] |-> !(aside_valid[p][ADV_MAX-1] && !pool_take[p]))
      else $error("ring ingress: slot %0d set aside for pool %0d, which holds %0d already", rx_slot_id, p, ADV_MAX);
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) $onehot0(rx_adv) && (rx_slot_valid == |rx_adv))
    else $error("ring ingress: more than one pool given a slot in a cycle");
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) lone_head |-> !chunk_open)
    else $error("ring ingress: a head with its tail ended in the same cycle as an open chunk");
`endif

endmodule
