// Work creation and slot life. An accepted head is parsed and, when it must go on,
// bids in the pick at once. A root chunk looks up its owner in the ring order and
// becomes a scatter or a lap entry, and a good chunk that has ended becomes a
// delivery. Work that finds no ready-list entry waits in the pending bitmap of its
// kind, and a slot goes back to the pool once its chunk has ended and no forward or
// delivery still reads it.
module cce_sched_work
  import cce_pkg::*;
#(
  parameter int ROOT_WAIT = 4
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  input  logic                           arrive_valid,
  input  logic [SLOT_W-1:0]              arrive_slot,
  input  logic                           arrive_class,
  input  logic [CTX_W-1:0]               arrive_ctx,
  input  logic [1:0]                     arrive_phase,
  input  logic [HDR_W-1:0]               arrive_hdr,
  input  logic [HDR_POS_LSB+RANK_W-1:0]  arrive_check,
  input  logic                           done_valid,
  input  logic [SLOT_W-1:0]              done_slot,
  input  logic                           done_bad,
  input  logic                           root_valid,
  input  logic [SLOT_W-1:0]              root_slot,
  input  logic [CTX_W-1:0]               root_ctx,
  input  logic [LEN_W-1:0]               root_len,
  input  logic [1:0]                     root_phase,
  input  logic                           root_last,
  input  logic                           host_offer,
  output logic                           root_room,
  input  logic                           tx_done_valid,
  input  logic [SLOT_W-1:0]              tx_done_slot,
  input  logic                           hx_done_valid,
  input  logic [SLOT_W-1:0]              hx_done_slot,

  input  logic [CONTEXTS-1:0]            ctx_enabled,
  input  logic [CONTEXTS-1:0]            ctx_root,
  input  logic [CONTEXTS-1:0][5:0]       ctx_ring_size,
  input  logic [CONTEXTS-1:0][RANK_W-1:0] ctx_own_rank,
  input  logic [CONTEXTS-1:0][RANK_W-1:0] ctx_succ_rank,
  input  logic [CONTEXTS-1:0][CHUNK_W-1:0] ctx_next_chunk,
  input  logic [CONTEXTS-1:0][RANK_W-1:0] ctx_next_position,
  output logic                           root_advance,
  output logic [CTX_W-1:0]               root_advance_ctx,
  output logic                           root_advance_last,
  output logic                           error_valid,
  output logic [CTX_W-1:0]               error_ctx,

  output logic                           order_request,
  output logic [7:0]                     order_address,
  input  logic                           order_grant,
  input  logic [RANK_W-1:0]              order_rank,

  output logic                           bid_valid,
  output logic [1:0]                     bid_kind,
  output logic [CTX_W-1:0]               bid_ctx,
  output logic [SLOT_W-1:0]              bid_slot,
  output logic [1:0]                     bid_phase,
  input  logic                           bid_granted,
  input  logic [GROUPS-1:0]              admit,
  output logic                           insert_valid,
  output logic [1:0]                     insert_kind,
  output logic [CTX_W-1:0]               insert_ctx,
  output logic [SLOT_W-1:0]              insert_slot,
  output logic [1:0]                     insert_phase,

  output logic                           table_arrive_write,
  output logic [CTX_W-1:0]               table_arrive_ctx,
  output logic [CHUNK_W-1:0]             table_arrive_chunk,
  output logic [RANK_W-1:0]              table_arrive_owner,
  output logic [RANK_W-1:0]              table_arrive_pos,
  output logic [LEN_W-1:0]               table_arrive_len,
  output logic                           table_root_write,
  output logic [SLOT_W-1:0]              table_root_slot,
  output logic [CTX_W-1:0]               table_root_ctx,
  output logic [CHUNK_W-1:0]             table_root_chunk,
  output logic [RANK_W-1:0]              table_root_owner,
  output logic [RANK_W-1:0]              table_root_pos,
  output logic [LEN_W-1:0]               table_root_len,
  output logic [1:0]                     table_root_phase,
  input  logic [CTX_W-1:0]               done_ctx,
  input  logic [CHUNK_W-1:0]             done_chunk,
  input  logic [1:0]                     done_phase,
  input  logic [CTX_W-1:0]               release_ctx,
  input  logic [CHUNK_W-1:0]             release_chunk,
  output logic [SLOT_W-1:0]              refill_slot,
  input  logic [1:0]                     refill_phase,
  input  logic [CTX_W-1:0]               refill_ctx,

  output logic                           release_valid,
  output logic [SLOT_W-1:0]              release_slot,

  output logic                           map_arrive_valid,
  output logic [CTX_W+CHUNK_W-1:0]       map_arrive_key,
  output logic [29:0]                    map_arrive_entry,
  output logic                           map_root_valid,
  output logic [CTX_W+CHUNK_W-1:0]       map_root_key,
  output logic [29:0]                    map_root_entry,
  output logic                           map_done_valid,
  output logic [CTX_W+CHUNK_W-1:0]       map_done_key,
  output logic [SLOT_W-1:0]              map_done_slot,
  output logic [2:0]                     map_done_state,
  input  logic                           map_done_cancel,
  output logic                           map_release_valid,
  output logic [CTX_W+CHUNK_W-1:0]       map_release_key,
  input  logic                           map_release_ready
);

  localparam logic [2:0] STATE_RECEIVING = 3'd1;
  localparam logic [2:0] STATE_STORED = 3'd2;
  localparam logic [2:0] STATE_BAD = 3'd3;

  // slot flags
  logic [SLOTS-1:0] active;
  logic [SLOTS-1:0] ended;
  logic [SLOTS-1:0] forward_due;
  logic [SLOTS-1:0] deliver_due;
  logic [SLOTS-1:0] bad;
  logic [SLOTS-1:0] recorded;

  // header fields
  logic [CTX_W-1:0]   head_ctx;
  logic [CHUNK_W-1:0] head_chunk;
  logic [RANK_W-1:0]  head_owner;
  logic [RANK_W-1:0]  head_pos;
  logic [LEN_W-1:0]   head_len;

  assign head_ctx = arrive_hdr[HDR_CTX_LSB +: CTX_W];
  assign head_chunk = arrive_hdr[HDR_CHUNK_LSB +: CHUNK_W];
  assign head_owner = arrive_hdr[HDR_OWNER_LSB +: RANK_W];
  assign head_pos = arrive_hdr[HDR_POS_LSB +: RANK_W];
  assign head_len = arrive_hdr[HDR_LEN_LSB +: LEN_W];

  // parse check and forward decision
  // Each context checks the header against its own registers and the context field
  // only selects the result, which keeps the context select off the bid's path. The
  // check reads its own copy of the header fields, since the slot table and the map
  // load the other copy into every row. A header whose context differs from the
  // link's fails, so a forward always pays from the pool that its slot came from.
  logic [CTX_W-1:0]    check_ctx;
  logic [RANK_W-1:0]   check_owner;
  logic [RANK_W-1:0]   check_pos;
  logic [CONTEXTS-1:0] parse_by_ctx;
  logic [CONTEXTS-1:0] forward_by_ctx;
  logic                parse_ok;
  logic                forward;
  logic [RANK_W-1:0]   forward_pos;

  assign check_ctx = arrive_check[HDR_CTX_LSB +: CTX_W];
  assign check_owner = arrive_check[HDR_OWNER_LSB +: RANK_W];
  assign check_pos = arrive_check[HDR_POS_LSB +: RANK_W];

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      parse_by_ctx[c] = ctx_enabled[c]
                      & (arrive_ctx == CTX_W'(c))
                      & ({1'b0, check_owner} < ctx_ring_size[c])
                      & ({1'b0, check_pos} < ctx_ring_size[c])
                      & ((arrive_class == CLASS_RING) | (check_owner == ctx_own_rank[c]));
      forward_by_ctx[c] = (ctx_succ_rank[c] != check_owner) & (({1'b0, check_pos} + 6'd1) < ctx_ring_size[c]);
    end
  end

  assign parse_ok = parse_by_ctx[check_ctx];
  assign forward = parse_ok & forward_by_ctx[check_ctx];
  assign forward_pos = (arrive_class == CLASS_RING) ? head_pos + RANK_W'(1) : RANK_W'(1);

  assign bid_valid = arrive_valid & forward;
  assign bid_kind = (arrive_class == CLASS_RING) ? KIND_CONTINUE : KIND_LAP_ENTRY;
  assign bid_ctx = arrive_ctx;
  assign bid_slot = arrive_slot;
  assign bid_phase = arrive_phase;

  // The slot table keeps the link's context, so that an error is charged to it and
  // a freed ring slot goes back to the pool that it was taken from. Only a header
  // that agrees with the link is recorded in the map.
  assign table_arrive_write = arrive_valid;
  assign table_arrive_ctx = arrive_ctx;
  assign table_arrive_chunk = head_chunk;
  assign table_arrive_owner = head_owner;
  assign table_arrive_pos = forward_pos;
  assign table_arrive_len = head_len;

  assign map_arrive_valid = arrive_valid & ctx_enabled[head_ctx] & (head_ctx == arrive_ctx);
  assign map_arrive_key = {head_ctx, head_chunk};
  assign map_arrive_entry = {head_len, STATE_RECEIVING, arrive_slot, head_pos, head_owner};

  // root chunk numbering and owner lookup
  // Root chunks wait in a queue for the ring order SRAM, which serves a scatter's
  // header first, so a lookup can wait for several cycles. The pool offers the
  // chunker a slot only while fewer than ROOT_WAIT offered slots have not yet left
  // this queue, which bounds the root chunks that can be here at once, because the
  // chunker's reports cannot be held back. Lookups start at least three cycles
  // apart, so that a queue drained after a wait does not overrun the map's queue
  // of root chunks.
  localparam int ROOT_PTR_W = $clog2(ROOT_WAIT);

  logic                  hold_valid;
  logic                  hold_drop;
  logic [SLOT_W-1:0]     hold_slot;
  logic [CTX_W-1:0]      hold_ctx;
  logic [LEN_W-1:0]      hold_len;
  logic [1:0]            hold_phase;
  logic [CHUNK_W-1:0]    hold_chunk;
  logic [RANK_W-1:0]     hold_position;
  logic                  root_accept;
  logic                  hold_leave;
  logic [ROOT_PTR_W:0]   hold_write;
  logic [ROOT_PTR_W:0]   hold_read;
  logic [ROOT_PTR_W:0]   root_out;
  logic [1:0]            looked_up;

  assign root_accept = ctx_enabled[root_ctx] & ctx_root[root_ctx];
  assign root_advance = root_valid & root_accept;
  assign root_advance_ctx = root_ctx;
  assign root_advance_last = root_last;

  assign hold_valid = hold_write != hold_read;
  assign order_request = hold_valid & ~hold_drop & ~|looked_up;
  assign order_address = {hold_ctx, hold_position};
  assign hold_leave = hold_valid & (hold_drop | order_grant);

  // offered slots whose root chunk has not yet left the queue
  assign root_room = root_out < (ROOT_PTR_W + 1)'(ROOT_WAIT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_write <= '0;
      hold_read <= '0;
      root_out <= '0;
      looked_up <= '0;
    end else begin
      hold_write <= hold_write + (ROOT_PTR_W + 1)'(root_valid);
      hold_read <= hold_read + (ROOT_PTR_W + 1)'(hold_leave);
      root_out <= root_out + (ROOT_PTR_W + 1)'(host_offer) - (ROOT_PTR_W + 1)'(hold_leave);
      looked_up <= {looked_up[0], hold_leave & ~hold_drop};
    end
  end

  logic [ROOT_WAIT-1:0]              entry_drop;
  logic [ROOT_WAIT-1:0][SLOT_W-1:0]  entry_slot;
  logic [ROOT_WAIT-1:0][CTX_W-1:0]   entry_ctx;
  logic [ROOT_WAIT-1:0][LEN_W-1:0]   entry_len;
  logic [ROOT_WAIT-1:0][1:0]         entry_phase;
  logic [ROOT_WAIT-1:0][CHUNK_W-1:0] entry_chunk;
  logic [ROOT_WAIT-1:0][RANK_W-1:0]  entry_position;

  for (genvar e = 0; e < ROOT_WAIT; e++) begin : g_hold
    logic               entry_clk;
    logic               drop_q;
    logic [SLOT_W-1:0]  slot_q;
    logic [CTX_W-1:0]   ctx_q;
    logic [LEN_W-1:0]   len_q;
    logic [1:0]         phase_q;
    logic [CHUNK_W-1:0] chunk_q;
    logic [RANK_W-1:0]  position_q;

    cce_clock_gate u_gate (
      .clk       (clk),
      .enable    (root_valid & (hold_write[ROOT_PTR_W-1:0] == ROOT_PTR_W'(e))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      drop_q <= ~root_accept;
      slot_q <= root_slot;
      ctx_q <= root_ctx;
      len_q <= root_len;
      phase_q <= root_phase;
      chunk_q <= ctx_next_chunk[root_ctx];
      position_q <= ctx_next_position[root_ctx];
    end

    assign entry_drop[e] = drop_q;
    assign entry_slot[e] = slot_q;
    assign entry_ctx[e] = ctx_q;
    assign entry_len[e] = len_q;
    assign entry_phase[e] = phase_q;
    assign entry_chunk[e] = chunk_q;
    assign entry_position[e] = position_q;
  end

  assign hold_drop = entry_drop[hold_read[ROOT_PTR_W-1:0]];
  assign hold_slot = entry_slot[hold_read[ROOT_PTR_W-1:0]];
  assign hold_ctx = entry_ctx[hold_read[ROOT_PTR_W-1:0]];
  assign hold_len = entry_len[hold_read[ROOT_PTR_W-1:0]];
  assign hold_phase = entry_phase[hold_read[ROOT_PTR_W-1:0]];
  assign hold_chunk = entry_chunk[hold_read[ROOT_PTR_W-1:0]];
  assign hold_position = entry_position[hold_read[ROOT_PTR_W-1:0]];

  // root chunk owner read
  logic               owner_valid;
  logic               owner_drop;
  logic [SLOT_W-1:0]  owner_slot;
  logic [CTX_W-1:0]   owner_ctx;
  logic [LEN_W-1:0]   owner_len;
  logic [1:0]         owner_phase;
  logic [CHUNK_W-1:0] owner_chunk;
  logic [RANK_W-1:0]  owner_position;
  logic               owner_clk;

  cce_clock_gate u_owner_gate (
    .clk       (clk),
    .enable    (hold_leave),
    .scan_en   (scan_en),
    .gated_clk (owner_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owner_valid <= 1'b0;
    end else begin
      owner_valid <= hold_leave;
    end
  end

  always_ff @(posedge owner_clk) begin
    owner_drop <= hold_drop;
    owner_slot <= hold_slot;
    owner_ctx <= hold_ctx;
    owner_len <= hold_len;
    owner_phase <= hold_phase;
    owner_chunk <= hold_chunk;
    owner_position <= hold_position;
  end

  // root chunk placement
  logic               place_valid;
  logic               place_drop;
  logic [SLOT_W-1:0]  place_slot;
  logic [CTX_W-1:0]   place_ctx;
  logic [LEN_W-1:0]   place_len;
  logic [1:0]         place_phase;
  logic [CHUNK_W-1:0] place_chunk;
  logic [RANK_W-1:0]  place_position;
  logic [RANK_W-1:0]  owner_rank;
  logic               place_clk;

  cce_clock_gate u_place_gate (
    .clk       (clk),
    .enable    (owner_valid),
    .scan_en   (scan_en),
    .gated_clk (place_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      place_valid <= 1'b0;
    end else begin
      place_valid <= owner_valid;
    end
  end

  always_ff @(posedge place_clk) begin
    place_drop <= owner_drop;
    place_slot <= owner_slot;
    place_ctx <= owner_ctx;
    place_len <= owner_len;
    place_phase <= owner_phase;
    place_chunk <= owner_chunk;
    place_position <= owner_position;
    owner_rank <= order_rank;
  end

  logic owner_is_self;
  logic root_forward;
  logic [1:0] root_kind;

  assign owner_is_self = owner_rank == ctx_own_rank[place_ctx];
  assign root_forward = ~place_drop & (~owner_is_self | (ctx_ring_size[place_ctx] > 6'd1));
  assign root_kind = owner_is_self ? KIND_LAP_ENTRY : KIND_SCATTER;

  // A scatter keeps its ring position in the slot table instead of its hop count,
  // so that its header can read the destination from the ring order again.
  assign table_root_write = place_valid & ~place_drop;
  assign table_root_slot = place_slot;
  assign table_root_ctx = place_ctx;
  assign table_root_chunk = place_chunk;
  assign table_root_owner = owner_rank;
  assign table_root_pos = owner_is_self ? RANK_W'(1) : place_position;
  assign table_root_len = place_len;
  assign table_root_phase = place_phase;

  assign map_root_valid = place_valid & ~place_drop;
  assign map_root_key = {place_ctx, place_chunk};
  assign map_root_entry = {place_len, STATE_STORED, place_slot, owner_is_self ? RANK_W'(1) : RANK_W'(0), owner_rank};

  // end of a ring chunk
  logic done_good;
  logic deliver;

  assign done_good = ~done_bad & ~bad[done_slot];
  assign deliver = done_good & ctx_enabled[done_ctx] & ~ctx_root[done_ctx];

  assign error_valid = done_valid & ~done_good;
  assign error_ctx = done_ctx;

  assign map_done_valid = done_valid & recorded[done_slot] & ctx_enabled[done_ctx];
  assign map_done_key = {done_ctx, done_chunk};
  assign map_done_slot = done_slot;
  assign map_done_state = done_good ? STATE_STORED : STATE_BAD;

  // new work and the single insertion
  // New work is registered before it bids for the insertion, which keeps the parse,
  // the slot table lookup and the ring order data off the insertion path.
  logic              late_arrive;
  logic [1:0]        late_arrive_kind;
  logic [CTX_W-1:0]  late_arrive_ctx;
  logic [SLOT_W-1:0] late_arrive_slot;
  logic [1:0]        late_arrive_phase;
  logic              late_root;
  logic [1:0]        late_root_kind;
  logic [CTX_W-1:0]  late_root_ctx;
  logic [SLOT_W-1:0] late_root_slot;
  logic [1:0]        late_root_phase;
  logic              late_done;
  logic [SLOT_W-1:0] late_done_slot;
  logic [1:0]        late_done_phase;
  logic              late_clk;

  cce_clock_gate u_late_gate (
    .clk       (clk),
    .enable    (arrive_valid | place_valid | done_valid),
    .scan_en   (scan_en),
    .gated_clk (late_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_arrive <= 1'b0;
      late_root <= 1'b0;
      late_done <= 1'b0;
    end else begin
      late_arrive <= bid_valid & ~bid_granted;
      late_root <= place_valid & root_forward;
      late_done <= done_valid & deliver;
    end
  end

  always_ff @(posedge late_clk) begin
    if (arrive_valid) begin
      late_arrive_kind <= bid_kind;
      late_arrive_ctx <= arrive_ctx;
      late_arrive_slot <= arrive_slot;
      late_arrive_phase <= arrive_phase;
    end
    if (place_valid) begin
      late_root_kind <= root_kind;
      late_root_ctx <= place_ctx;
      late_root_slot <= place_slot;
      late_root_phase <= place_phase;
    end
    if (done_valid) begin
      late_done_slot <= done_slot;
      late_done_phase <= done_phase;
    end
  end

  logic take_arrive;
  logic take_root;
  logic take_done;
  logic take_refill;

  // a kind's group: the continues of each context have their own
  function automatic logic admitted(input logic [GROUPS-1:0] groups, input logic [1:0] kind, input logic [CTX_W-1:0] ctx);
    logic [3:0] kind_groups;
    kind_groups = {1'b0, groups[2:0]};
    return (kind == KIND_CONTINUE) ? groups[GROUP_CONTINUE + 32'(ctx)] : kind_groups[kind];
  endfunction

  logic [3:0] kind_admit;

  assign kind_admit = {1'b0, admit[2:0]};

  assign take_arrive = late_arrive & admitted(admit, late_arrive_kind, late_arrive_ctx);
  assign take_root = late_root & kind_admit[late_root_kind] & ~take_arrive;
  assign take_done = late_done & kind_admit[KIND_DELIVER] & ~take_arrive & ~take_root;

  // refill stage
  // The lowest pending slot of a kind is moved into a stage register ahead of its
  // insertion, so that the bitmap search and the phase lookup stay off the insertion
  // path. A staged kind that loses its admission goes back to its bitmap, so that it
  // never holds up other kinds. Pending continues are searched round robin from
  // the slot after the last one staged, because a continue whose context's group is
  // full goes back, and a lowest-first search would stage it again and again ahead
  // of the continues of every other context.
  logic [3:0][SLOTS-1:0] pending;
  logic [3:0]            pending_any;
  logic [3:0]            refill_ready;
  logic [1:0]            refill_turn;
  logic [1:0]            refill_kind;
  logic                  refill_found;
  logic [SLOTS-1:0]      refill_first;
  logic [SLOT_W-1:0]     refill_next;
  logic                  stage_valid;
  logic                  stage_ready;
  logic [1:0]            stage_phase;
  logic [1:0]            stage_kind;
  logic [CTX_W-1:0]      stage_ctx;
  logic [SLOT_W-1:0]     stage_slot;
  logic                  stage_admitted;
  logic [SLOT_W-1:0]     continue_from;
  logic [SLOTS-1:0]      continue_above;
  logic [3:0][SLOTS-1:0] search;
  logic                  stage_return;
  logic                  stage_drop;
  logic                  stage_load;
  logic                  stage_clk;

  always_comb begin
    continue_above = pending[KIND_CONTINUE] & ~((SLOTS'(1) << continue_from) - SLOTS'(1));
    for (int k = 0; k < 4; k++) begin
      search[k] = pending[k];
    end
    if (|continue_above) begin
      search[KIND_CONTINUE] = continue_above;
    end
    for (int k = 0; k < 4; k++) begin
      pending_any[k] = |search[k];
    end
    refill_ready = pending_any & {1'b1, kind_admit[KIND_LAP_ENTRY:KIND_DELIVER]};
    refill_kind = refill_turn;
    for (int step = 3; step >= 0; step--) begin
      if (refill_ready[2'(refill_turn + 2'(step))]) begin
        refill_kind = 2'(refill_turn + 2'(step));
      end
    end
  end

  // Every kind searches its own bitmap, and the kind only selects the result, which
  // keeps the kind choice and the search side by side.
  logic [3:0]             kind_found;
  logic [3:0][SLOTS-1:0]  kind_first;
  logic [3:0][SLOT_W-1:0] kind_next;

  for (genvar k = 0; k < 4; k++) begin : g_refill
    cce_sched_first #(
      .WIDTH (SLOTS)
    ) u_refill (
      .bits   (search[k]),
      .found  (kind_found[k]),
      .onehot (kind_first[k]),
      .index  (kind_next[k])
    );
  end

  assign refill_found = kind_found[refill_kind];
  assign refill_first = kind_first[refill_kind];
  assign refill_next = kind_next[refill_kind];

  assign refill_slot = stage_slot;

  // The context of a staged slot is looked up with its phase, a cycle after it
  // was staged, so a staged continue is judged only from then on.
  assign stage_admitted = admitted(admit, stage_kind, stage_ctx);
  assign take_refill = stage_ready & stage_admitted & ~stage_drop & ~take_arrive & ~take_root & ~take_done;
  // A slot with a forward was never marked bad at its arrival, so only the end
  // report can make it bad here, and the bad flag lookup stays off the insertion.
  assign stage_drop = stage_valid & done_valid & done_bad & (stage_slot == done_slot) & stage_kind[1];
  assign stage_return = stage_valid & ~stage_drop
                      & ((stage_kind == KIND_CONTINUE) ? (stage_ready & ~stage_admitted) : ~kind_admit[stage_kind]);
  assign stage_load = (|refill_ready) & (~stage_valid | take_refill);

  cce_clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (stage_load),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  // The phase and context of a staged slot are looked up in the cycle after it
  // was staged.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_ready <= 1'b0;
      refill_turn <= 2'd0;
      continue_from <= '0;
    end else begin
      if (stage_load & (refill_kind == KIND_CONTINUE)) begin
        continue_from <= refill_next + SLOT_W'(1);
      end
      if (stage_load) begin
        stage_valid <= 1'b1;
        stage_ready <= 1'b0;
        refill_turn <= refill_kind + 2'd1;
      end else if (take_refill | stage_return | stage_drop) begin
        stage_valid <= 1'b0;
        stage_ready <= 1'b0;
      end else begin
        stage_ready <= stage_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_phase <= refill_phase;
    stage_ctx <= refill_ctx;
  end

  always_ff @(posedge stage_clk) begin
    stage_kind <= refill_kind;
    stage_slot <= refill_next;
  end

  always_comb begin
    insert_valid = 1'b1;
    insert_kind = KIND_DELIVER;
    insert_ctx = '0;
    insert_slot = late_done_slot;
    insert_phase = late_done_phase;
    if (take_arrive) begin
      insert_kind = late_arrive_kind;
      insert_ctx = late_arrive_ctx;
      insert_slot = late_arrive_slot;
      insert_phase = late_arrive_phase;
    end else if (take_root) begin
      insert_kind = late_root_kind;
      insert_ctx = late_root_ctx;
      insert_slot = late_root_slot;
      insert_phase = late_root_phase;
    end else if (take_done) begin
      insert_kind = KIND_DELIVER;
    end else if (take_refill) begin
      insert_kind = stage_kind;
      insert_ctx = stage_ctx;
      insert_slot = stage_slot;
      insert_phase = stage_phase;
    end else begin
      insert_valid = 1'b0;
    end
  end

  // pending bitmaps
  // A chunk found bad before its forward left the bitmap loses the forward here,
  // unless the refill takes that slot in the same cycle. The refill takes it when no
  // lower slot of its kind is pending, and we test that against the end report's own
  // slot, which keeps the refill search off the drop.
  logic [3:0][SLOTS-1:0] pending_set;
  logic [3:0][SLOTS-1:0] pending_clear;
  logic [SLOTS-1:0]      drop_forward;
  logic [SLOTS-1:0]      below_done;
  logic [3:0]            lowest_pending;
  logic [3:0]            forward_drop;

  assign below_done = (SLOTS'(1) << done_slot) - SLOTS'(1);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      lowest_pending[k] = ~|(search[k] & below_done) & search[k][done_slot];
      forward_drop[k] = 1'b0;
    end
    for (int k = 2; k < 4; k++) begin
      forward_drop[k] = done_valid & done_bad & pending[k][done_slot]
                      & ~(stage_load & (refill_kind == 2'(k)) & lowest_pending[k]);
    end
  end

  always_comb begin
    pending_set = '0;
    pending_clear = '0;
    if (late_arrive & ~take_arrive) begin
      pending_set[late_arrive_kind] = pending_set[late_arrive_kind] | (SLOTS'(1) << late_arrive_slot);
    end
    if (late_root & ~take_root) begin
      pending_set[late_root_kind] = pending_set[late_root_kind] | (SLOTS'(1) << late_root_slot);
    end
    if (late_done & ~take_done) begin
      pending_set[KIND_DELIVER] = pending_set[KIND_DELIVER] | (SLOTS'(1) << late_done_slot);
    end
    if (stage_load) begin
      pending_clear[refill_kind] = refill_first;
    end
    if (stage_return) begin
      pending_set[stage_kind] = pending_set[stage_kind] | (SLOTS'(1) << stage_slot);
    end
    drop_forward = '0;
    if (stage_drop) begin
      drop_forward[done_slot] = 1'b1;
    end
    for (int k = 2; k < 4; k++) begin
      if (forward_drop[k]) begin
        pending_clear[k][done_slot] = 1'b1;
        drop_forward[done_slot] = 1'b1;
      end
    end
  end

  // The gate enables come from the events themselves, not from the wide set and
  // clear vectors, which settle late.
  logic [3:0] pending_touch;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      pending_touch[k] = (late_arrive & ~take_arrive & (late_arrive_kind == 2'(k)))
                       | (late_root & ~take_root & (late_root_kind == 2'(k)))
                       | (stage_load & (refill_kind == 2'(k)))
                       | (stage_return & (stage_kind == 2'(k)))
                       | ~rst_n;
    end
    pending_touch[KIND_DELIVER] = pending_touch[KIND_DELIVER] | (late_done & ~take_done);
    pending_touch[KIND_LAP_ENTRY] = pending_touch[KIND_LAP_ENTRY] | (done_valid & done_bad);
    pending_touch[KIND_CONTINUE] = pending_touch[KIND_CONTINUE] | (done_valid & done_bad);
  end

  for (genvar k = 0; k < 4; k++) begin : g_pending
    logic             pending_clk;
    logic [SLOTS-1:0] bits_q;

    cce_clock_gate u_gate (
      .clk       (clk),
      .enable    (pending_touch[k]),
      .scan_en   (scan_en),
      .gated_clk (pending_clk)
    );

    always_ff @(posedge pending_clk) begin
      if (!rst_n) begin
        bits_q <= '0;
      end else begin
        bits_q <= (bits_q & ~pending_clear[k]) | pending_set[k];
      end
    end

    assign pending[k] = bits_q;
  end

  // release, one slot a cycle, when the lookup port is free
  // The next slot to release is chosen a cycle ahead into a register, which keeps
  // the search over all slots away from the slot table lookup.
  logic [SLOTS-1:0]  releasable;
  logic [SLOTS-1:0]  release_first;
  logic              release_found;
  logic [SLOT_W-1:0] release_next;
  logic              release_pick;
  logic              release_clk;
  logic              chosen_valid;
  logic [SLOT_W-1:0] chosen_slot;

  assign releasable = active & ended & ~forward_due & ~deliver_due & ~(chosen_valid ? (SLOTS'(1) << chosen_slot) : '0);

  cce_sched_first #(
    .WIDTH (SLOTS)
  ) u_release (
    .bits   (releasable),
    .found  (release_found),
    .onehot (release_first),
    .index  (release_next)
  );

  assign release_valid = chosen_valid & ~done_valid & map_release_ready;
  assign release_slot = chosen_slot;
  assign release_pick = release_found & (~chosen_valid | release_valid);
  assign map_release_valid = release_valid & recorded[release_slot] & ctx_enabled[release_ctx];
  assign map_release_key = {release_ctx, release_chunk};

  cce_clock_gate u_release_gate (
    .clk       (clk),
    .enable    (release_pick),
    .scan_en   (scan_en),
    .gated_clk (release_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chosen_valid <= 1'b0;
    end else if (release_pick) begin
      chosen_valid <= 1'b1;
    end else if (release_valid) begin
      chosen_valid <= 1'b0;
    end
  end

  always_ff @(posedge release_clk) begin
    chosen_slot <= release_next;
  end

  // slot flags
  logic [SLOTS-1:0] arrive_onehot;
  logic [SLOTS-1:0] owner_onehot;
  logic [SLOTS-1:0] done_onehot;
  logic [SLOTS-1:0] tx_done_onehot;
  logic [SLOTS-1:0] hx_done_onehot;
  logic [SLOTS-1:0] release_onehot;
  logic             flags_clk;

  assign arrive_onehot = arrive_valid ? (SLOTS'(1) << arrive_slot) : '0;
  assign owner_onehot = place_valid ? (SLOTS'(1) << place_slot) : '0;
  assign done_onehot = done_valid ? (SLOTS'(1) << done_slot) : '0;
  assign tx_done_onehot = tx_done_valid ? (SLOTS'(1) << tx_done_slot) : '0;
  assign hx_done_onehot = hx_done_valid ? (SLOTS'(1) << hx_done_slot) : '0;
  assign release_onehot = release_valid ? (SLOTS'(1) << release_slot) : '0;

  cce_clock_gate u_flags_gate (
    .clk       (clk),
    .enable    (arrive_valid | place_valid | done_valid | tx_done_valid | hx_done_valid | release_valid | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (flags_clk)
  );

  always_ff @(posedge flags_clk) begin
    if (!rst_n) begin
      active <= '0;
      ended <= '0;
      forward_due <= '0;
      deliver_due <= '0;
      bad <= '0;
      recorded <= '0;
    end else begin
      active <= (active & ~release_onehot) | arrive_onehot | owner_onehot;
      ended <= (ended & ~arrive_onehot) | owner_onehot | done_onehot;
      forward_due <= (forward_due & ~arrive_onehot & ~owner_onehot & ~tx_done_onehot & ~drop_forward)
                   | (forward ? arrive_onehot : '0)
                   | (root_forward ? owner_onehot : '0);
      deliver_due <= (deliver_due & ~arrive_onehot & ~owner_onehot & ~hx_done_onehot)
                   | (deliver ? done_onehot : '0);
      bad <= (bad & ~arrive_onehot & ~owner_onehot)
           | (parse_ok ? '0 : arrive_onehot)
           | (done_bad ? done_onehot : '0);
      recorded <= (recorded & ~arrive_onehot & ~owner_onehot & ~(map_done_cancel ? done_onehot : '0))
                | (map_arrive_valid ? arrive_onehot : '0)
                | (map_root_valid ? owner_onehot : '0);
    end
  end

  // checks
  logic unused_fields;

  assign unused_fields = (^arrive_check[HDR_CHUNK_LSB +: CHUNK_W]) ^ refill_found ^ (^release_first) ^ (^arrive_hdr[HDR_W-1:HDR_LEN_LSB+LEN_W]) ^ (^arrive_hdr[HDR_DEST_LSB +: ADDR_W]);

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

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) arrive_valid |-> !active[arrive_slot])
    else $error("work: chunk arrived in slot %0d, which is in use", arrive_slot);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) place_valid |-> !active[place_slot])
    else $error("work: root chunk in slot %0d, which is in use", place_slot);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) done_valid |-> (active[done_slot] & !ended[done_slot]))
    else $error("work: end of a chunk that is not open in slot %0d", done_slot);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) tx_done_valid |-> forward_due[tx_done_slot])
    else $error("work: ring egress finished slot %0d, which had no forward", tx_done_slot);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) hx_done_valid |-> deliver_due[hx_done_slot])
    else $error("work: host delivery finished slot %0d, which had no delivery", hx_done_slot);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
                   root_valid |-> (hold_write - hold_read) != (ROOT_PTR_W + 1)'(ROOT_WAIT) | hold_leave)
    else $error("work: root chunk while all %0d held root chunks still wait for the ring order", ROOT_WAIT);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
                   root_out >= hold_write - hold_read && root_out <= (ROOT_PTR_W + 1)'(ROOT_WAIT))
    else $error("work: %0d offered slots for %0d waiting root chunks", root_out, hold_write - hold_read);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) root_valid |-> root_out != hold_write - hold_read)
    else $error("work: root chunk in slot %0d, which was never offered", root_slot);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
                   done_valid & (pending[KIND_LAP_ENTRY][done_slot] | pending[KIND_CONTINUE][done_slot]
                                 | (stage_valid & stage_kind[1] & (stage_slot == done_slot))) |-> !bad[done_slot])
    else $error("work: slot %0d holds a forward but was marked bad at its arrival", done_slot);

  for (genvar k = 0; k < 4; k++) begin : g_pending_check
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) (|pending_set[k]) | (|pending_clear[k]) |-> pending_touch[k])
      else $error("work: pending bitmap %0d changed with its clock gated", k);
  end
`endif

endmodule
