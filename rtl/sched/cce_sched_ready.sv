// Ready list and pick. Every cycle the oldest eligible entry, by an age matrix, is
// granted, unless the arriving forward bids and is eligible, in which case it wins.
// An entry is eligible when the credits and queue space of its kind, and for a ring
// kind of its context, are there. We keep each entry's eligibility in a flop, work out
// its next value for every possible grant ahead of the pick, and let the grant only
// select it, so the loop holds no more than the age compare and the winner's kind.
// A ring grant pays its context's credits one cycle late, and the next pick judges
// every ring entry as if its own context had paid, which keeps the winner's context
// out of the loop.
module cce_sched_ready
  import cce_pkg::*;
#(
  parameter int ENTRIES = cce_pkg::READY_ENTRIES
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic [1:0]        eg_credit,
  input  logic [CTX_W-1:0]  eg_credit_ctx,
  input  logic              eg_up,
  input  logic [CONTEXTS-1:0] ctx_enabled,
  input  logic              tx_free,
  input  logic              hx_free,

  input  logic              bid_valid,
  input  logic [1:0]        bid_kind,
  input  logic [CTX_W-1:0]  bid_ctx,
  input  logic [SLOT_W-1:0] bid_slot,
  input  logic [1:0]        bid_phase,
  output logic              bid_granted,

  output logic [GROUPS-1:0] admit,
  input  logic              insert_valid,
  input  logic [1:0]        insert_kind,
  input  logic [CTX_W-1:0]  insert_ctx,
  input  logic [SLOT_W-1:0] insert_slot,
  input  logic [1:0]        insert_phase,

  output logic              tx_grant_valid,
  output logic [SLOT_W-1:0] tx_grant_slot,
  output logic [1:0]        tx_grant_phase,
  output logic              tx_grant_class,
  output logic              ring_grant_valid,
  output logic              ring_grant_class,
  output logic              deliver_grant_valid,
  output logic [SLOT_W-1:0] grant_slot_q,
  output logic [1:0]        grant_phase_q
);

  localparam int PAIRS = ENTRIES * (ENTRIES - 1) / 2;
  localparam int COUNT_W = $clog2(ENTRIES + 1);
  localparam int QUEUE_W = 3;
  localparam int SUM_W = COUNT_W + 2;

  // bit of the age matrix for entries low < high: set when low is the older one
  function automatic int pair(input int low, input int high);
    return low * ENTRIES - (low * (low + 1)) / 2 + (high - low - 1);
  endfunction

  // entries
  // entry_kind is one-hot by kind and all zero for an empty entry
  logic [ENTRIES-1:0][3:0]        entry_kind;
  logic [ENTRIES-1:0][CTX_W-1:0]  entry_ctx;
  logic [ENTRIES-1:0][SLOT_W-1:0] entry_slot;
  logic [ENTRIES-1:0][1:0]        entry_phase;
  logic [PAIRS-1:0]               older;

  logic [ENTRIES-1:0] occupied;
  logic [ENTRIES-1:0] eligible;
  logic [ENTRIES-1:0] blocked;
  logic [ENTRIES-1:0] winner;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      occupied[i] = |entry_kind[i];
    end
  end

  // age compare
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      blocked[i] = 1'b0;
      for (int j = 0; j < ENTRIES; j++) begin
        if (j < i) begin
          blocked[i] = blocked[i] | (eligible[j] & older[pair(j, i)]);
        end else if (j > i) begin
          blocked[i] = blocked[i] | (eligible[j] & ~older[pair(i, j)]);
        end
      end
      winner[i] = eligible[i] & ~blocked[i];
    end
  end

  // winner's fields
  logic [3:0]        won_kind;
  logic [CTX_W-1:0]  won_ctx;
  logic [SLOT_W-1:0] won_slot;
  logic [1:0]        won_phase;

  always_comb begin
    won_kind = '0;
    won_ctx = '0;
    won_slot = '0;
    won_phase = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      won_kind = won_kind | (winner[i] ? entry_kind[i] : 4'b0);
      won_ctx = won_ctx | (winner[i] ? entry_ctx[i] : '0);
      won_slot = won_slot | (winner[i] ? entry_slot[i] : '0);
      won_phase = won_phase | (winner[i] ? entry_phase[i] : 2'b0);
    end
  end

  // arriving forward
  // A forward is always a lap entry or a continue, and its check selects the
  // registered flags of its own context by a registered context.
  logic [CONTEXTS-1:0][1:0] ring_ok;
  logic [3:0]               bid_onehot;
  logic [3:0]               grant_kind;
  logic [3:0]               removed_kind;
  logic                     grant_any;

  assign bid_onehot = 4'b0001 << bid_kind;
  assign bid_granted = bid_valid & (bid_onehot[KIND_LAP_ENTRY] ? ring_ok[bid_ctx][1] : ring_ok[bid_ctx][0]);
  assign grant_kind = bid_granted ? bid_onehot : won_kind;
  assign removed_kind = bid_granted ? 4'b0 : won_kind;
  assign grant_any = bid_granted | (|eligible);

  logic grant_scatter;
  logic grant_ring;
  logic grant_deliver;

  assign grant_scatter = grant_kind[KIND_SCATTER];
  assign grant_ring = grant_kind[KIND_LAP_ENTRY] | grant_kind[KIND_CONTINUE];
  assign grant_deliver = grant_kind[KIND_DELIVER];

  // credits and queue space
  logic [CREDIT_W-1:0] scatter_credit;
  logic [QUEUE_W-1:0]  txq_space;
  logic [QUEUE_W-1:0]  hxq_space;

  logic [CREDIT_W-1:0] scatter_plus;
  logic [CREDIT_W-1:0] scatter_left;
  logic [QUEUE_W-1:0]  txq_plus;
  logic [QUEUE_W-1:0]  hxq_plus;

  // A scatter granted in the cycle in which eg_up falls was judged on credits
  // from before the fall. The zeroed count must not pay for it, or it wraps.
  assign scatter_plus = eg_up ? scatter_credit + CREDIT_W'(eg_credit[CLASS_SCATTER]) : '0;
  assign scatter_left = eg_up ? scatter_plus - CREDIT_W'(ONE_CHUNK) : '0;
  assign txq_plus = txq_space + QUEUE_W'(tx_free);
  assign hxq_plus = hxq_space + QUEUE_W'(hx_free);

  localparam int ONE_CHUNK = FLITS_PER_CHUNK;
  localparam int TWO_CHUNKS = 2 * FLITS_PER_CHUNK;
  localparam int THREE_CHUNKS = 3 * FLITS_PER_CHUNK;
  localparam int FOUR_CHUNKS = 4 * FLITS_PER_CHUNK;

  // credit thresholds
  // Each count keeps flags for "at least n" and "at least n-1" at every threshold,
  // so that a flit of credit arriving in this cycle lowers each threshold by one
  // without an adder in the pick. The scatter flags are worked out for both grant
  // outcomes and selected by the grant.
  localparam int SCATTER_FLAGS = 4;
  localparam int RING_FLAGS = 8;
  localparam int SCATTER_LEVEL [SCATTER_FLAGS] = '{ONE_CHUNK - 1, ONE_CHUNK, TWO_CHUNKS - 1, TWO_CHUNKS};
  localparam int RING_LEVEL [RING_FLAGS] = '{ONE_CHUNK - 1, ONE_CHUNK, TWO_CHUNKS - 1, TWO_CHUNKS,
                                             THREE_CHUNKS - 1, THREE_CHUNKS, FOUR_CHUNKS - 1, FOUR_CHUNKS};

  logic [SCATTER_FLAGS-1:0] scatter_at;
  logic [SCATTER_FLAGS-1:0] scatter_at_next;
  logic                     scatter_in;
  logic                     scatter_one;
  logic                     scatter_two;

  always_comb begin
    for (int n = 0; n < SCATTER_FLAGS; n++) begin
      scatter_at_next[n] = grant_scatter ? (scatter_plus >= CREDIT_W'(SCATTER_LEVEL[n] + ONE_CHUNK))
                                         : (scatter_plus >= CREDIT_W'(SCATTER_LEVEL[n]));
    end
  end

  assign scatter_in = eg_credit[CLASS_SCATTER];
  assign scatter_one = eg_up & (scatter_at[1] | (scatter_in & scatter_at[0]));
  assign scatter_two = eg_up & (scatter_at[3] | (scatter_in & scatter_at[2]));

  // ring credits by context
  // A ring grant is registered in paid and taken off its context's count at the
  // next edge. While paid is set the count still holds those nine credits, so the
  // flags are read one chunk higher. Disabling a context zeroes its count, because
  // its ring order may change before it is enabled again. The eligibility flags
  // are a cycle behind the count, so a grant in the cycle of a disable and one in
  // the next cycle still spend credits that the zeroing has taken, as does a grant
  // in the cycle in which eg_up falls. Their payments are dropped rather than
  // taken from the new count.
  logic [CONTEXTS-1:0][CREDIT_W-1:0]   ring_credit;
  logic [CONTEXTS-1:0][RING_FLAGS-1:0] ring_at;
  logic [CONTEXTS-1:0]                 paid;
  logic [CONTEXTS-1:0]                 enabled_q;
  logic [CONTEXTS-1:0]                 zeroed;
  logic [CONTEXTS-1:0]                 zeroed_before;
  logic [CONTEXTS-1:0]                 ring_in;
  logic [CONTEXTS-1:0]                 ring_one;
  logic [CONTEXTS-1:0]                 ring_two;
  logic [CONTEXTS-1:0]                 ring_three;
  logic [CONTEXTS-1:0][CREDIT_W-1:0]   ring_next;
  logic [CONTEXTS-1:0][RING_FLAGS-1:0] ring_at_next;
  logic [CONTEXTS-1:0]                 paid_next;
  logic [CTX_W-1:0]                    grant_ctx;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      logic [3:0] level_met;
      ring_in[c] = eg_credit[CLASS_RING] & (eg_credit_ctx == CTX_W'(c));
      for (int k = 0; k < 4; k++) begin
        level_met[k] = ring_at[c][2 * k + 1] | (ring_in[c] & ring_at[c][2 * k]);
      end
      ring_one[c] = eg_up & (paid[c] ? level_met[1] : level_met[0]);
      ring_two[c] = eg_up & (paid[c] ? level_met[2] : level_met[1]);
      ring_three[c] = eg_up & (paid[c] ? level_met[3] : level_met[2]);
    end
  end

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      if (~eg_up | (enabled_q[c] & ~ctx_enabled[c])) begin
        ring_next[c] = '0;
      end else begin
        ring_next[c] = ring_credit[c] + CREDIT_W'(ring_in[c]) - ((paid[c] & ~zeroed[c] & ~zeroed_before[c]) ? CREDIT_W'(ONE_CHUNK) : '0);
      end
      for (int n = 0; n < RING_FLAGS; n++) begin
        ring_at_next[c][n] = ring_next[c] >= CREDIT_W'(RING_LEVEL[n]);
      end
    end
  end

  // The winner's context only reaches registers, never the next eligibility.
  assign grant_ctx = bid_granted ? bid_ctx : won_ctx;
  assign paid_next = grant_ring ? (CONTEXTS'(1) << grant_ctx) : '0;

  // queue space
  logic txq_one;
  logic txq_two;
  logic hxq_one;
  logic hxq_two;

  assign txq_one = txq_plus >= QUEUE_W'(1);
  assign txq_two = txq_plus >= QUEUE_W'(2);
  assign hxq_one = hxq_plus >= QUEUE_W'(1);
  assign hxq_two = hxq_plus >= QUEUE_W'(2);

  // eligibility by kind for each outcome, before the pick
  // For a ring kind, light is the credit that it needs and heavy one chunk more,
  // which is what it needs after a ring grant of any context.
  logic [CONTEXTS-1:0][1:0] ring_light;
  logic [CONTEXTS-1:0][1:0] ring_heavy;
  logic [CONTEXTS-1:0][1:0] ring_ok_next;
  logic                     deliver_ok;
  logic                     scatter_ok;
  logic                     deliver_ok_next;
  logic                     scatter_ok_next;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      ring_light[c] = {ring_two[c], ring_one[c]};
      ring_heavy[c] = {ring_three[c], ring_two[c]};
      ring_ok_next[c] = ({2{grant_scatter}} & ring_light[c] & {2{txq_two}})
                      | ({2{grant_ring}} & ring_heavy[c] & {2{txq_two}})
                      | ({2{grant_deliver | ~grant_any}} & ring_light[c] & {2{txq_one}});
    end
    deliver_ok_next = grant_deliver ? hxq_two : hxq_one;
    scatter_ok_next = (grant_scatter & scatter_two & txq_two)
                    | (grant_ring & scatter_one & txq_two)
                    | ((grant_deliver | ~grant_any) & scatter_one & txq_one);
  end

  // eligibility of each entry for each outcome
  // The kind and context that an entry holds next cycle are known before the pick,
  // except for the winner's removal, which clears its flag at the end. The new
  // entry's four outcomes are worked out once, since the insertion settles late.
  logic [3:0]         insert_onehot;
  logic [ENTRIES-1:0] allocate;
  logic [3:0]         insert_if;
  logic [ENTRIES-1:0] next_if_none;
  logic [ENTRIES-1:0] next_if_scatter;
  logic [ENTRIES-1:0] next_if_ring;
  logic [ENTRIES-1:0] next_if_deliver;
  logic [ENTRIES-1:0] eligible_next;

  function automatic logic [3:0] outcomes(input logic [3:0] kind, input logic [1:0] light, input logic [1:0] heavy);
    logic need_light;
    logic need_heavy;
    need_light = (kind[KIND_LAP_ENTRY] & light[1]) | (kind[KIND_CONTINUE] & light[0]);
    need_heavy = (kind[KIND_LAP_ENTRY] & heavy[1]) | (kind[KIND_CONTINUE] & heavy[0]);
    outcomes[0] = (kind[KIND_DELIVER] & hxq_one) | (kind[KIND_SCATTER] & scatter_one & txq_one) | (need_light & txq_one);
    outcomes[1] = (kind[KIND_DELIVER] & hxq_one) | (kind[KIND_SCATTER] & scatter_two & txq_two) | (need_light & txq_two);
    outcomes[2] = (kind[KIND_DELIVER] & hxq_one) | (kind[KIND_SCATTER] & scatter_one & txq_two) | (need_heavy & txq_two);
    outcomes[3] = (kind[KIND_DELIVER] & hxq_two) | (kind[KIND_SCATTER] & scatter_one & txq_one) | (need_light & txq_one);
  endfunction

  assign insert_if = outcomes(insert_onehot, ring_light[insert_ctx], ring_heavy[insert_ctx]);

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      logic [3:0] entry_if;
      entry_if = outcomes(entry_kind[i], ring_light[entry_ctx[i]], ring_heavy[entry_ctx[i]]);
      if (allocate[i]) begin
        entry_if = insert_if;
      end
      next_if_none[i] = entry_if[0];
      next_if_scatter[i] = entry_if[1];
      next_if_ring[i] = entry_if[2];
      next_if_deliver[i] = entry_if[3];
      eligible_next[i] = ~(winner[i] & ~bid_granted)
                       & ((grant_scatter & next_if_scatter[i])
                        | (grant_ring & next_if_ring[i])
                        | (grant_deliver & next_if_deliver[i])
                        | (~grant_any & next_if_none[i]));
    end
  end

  // The counters and flags close the pick loop, so they are left ungated: a clock
  // gate enable would sit at the very end of that path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scatter_credit <= '0;
      scatter_at <= '0;
      ring_credit <= '0;
      ring_at <= '0;
      paid <= '0;
      enabled_q <= '0;
      zeroed <= '0;
      zeroed_before <= '0;
      txq_space <= QUEUE_W'(TXQ_DEPTH);
      hxq_space <= QUEUE_W'(HXQ_DEPTH);
      deliver_ok <= 1'b1;
      scatter_ok <= 1'b0;
      ring_ok <= '0;
      eligible <= '0;
    end else begin
      scatter_credit <= grant_scatter ? scatter_left : scatter_plus;
      scatter_at <= scatter_at_next;
      ring_credit <= ring_next;
      ring_at <= ring_at_next;
      paid <= paid_next;
      enabled_q <= ctx_enabled;
      zeroed <= {CONTEXTS{~eg_up}} | (enabled_q & ~ctx_enabled);
      zeroed_before <= zeroed;
      txq_space <= (grant_scatter | grant_ring) ? txq_plus - QUEUE_W'(1) : txq_plus;
      hxq_space <= grant_deliver ? hxq_plus - QUEUE_W'(1) : hxq_plus;
      deliver_ok <= deliver_ok_next;
      scatter_ok <= scatter_ok_next;
      ring_ok <= ring_ok_next;
      eligible <= eligible_next;
    end
  end

  // occupancy by group and admission
  // Admission is registered from the counts of the cycle before, so it keeps one
  // entry in hand for the insertion that the counts do not show yet. A removal can
  // only make room.
  logic [GROUPS-1:0][COUNT_W-1:0] group_count;
  logic [GROUPS-1:0][1:0]         reserve_left;
  logic [SUM_W-1:0]               reserve_total;
  logic [SUM_W-1:0]               free_entries;
  logic [GROUPS-1:0]              admit_next;
  logic [2:0]                     admit_if_left;
  logic [GROUPS-1:0]              insert_group;
  logic [GROUPS-1:0]              removed_group;

  always_comb begin
    reserve_total = '0;
    free_entries = SUM_W'(ENTRIES);
    for (int g = 0; g < GROUPS; g++) begin
      reserve_left[g] = (group_count[g] >= COUNT_W'(KIND_RESERVE)) ? 2'd0 : 2'(KIND_RESERVE) - group_count[g][1:0];
      reserve_total = reserve_total + SUM_W'(reserve_left[g]);
      free_entries = free_entries - SUM_W'(group_count[g]);
    end
    // A group's own unused reserve is 0, 1 or 2, so three compares serve all groups.
    for (int k = 0; k < 3; k++) begin
      admit_if_left[k] = free_entries > (reserve_total - SUM_W'(k) + SUM_W'(1));
    end
    for (int g = 0; g < GROUPS; g++) begin
      admit_next[g] = admit_if_left[reserve_left[g]];
    end
  end

  assign insert_onehot = insert_valid ? (4'b0001 << insert_kind) : 4'b0;
  assign insert_group = {insert_onehot[KIND_CONTINUE] ? (CONTEXTS'(1) << insert_ctx) : CONTEXTS'(0),
                         insert_onehot[KIND_LAP_ENTRY], insert_onehot[KIND_SCATTER], insert_onehot[KIND_DELIVER]};
  assign removed_group = {removed_kind[KIND_CONTINUE] ? (CONTEXTS'(1) << won_ctx) : CONTEXTS'(0),
                          removed_kind[KIND_LAP_ENTRY], removed_kind[KIND_SCATTER], removed_kind[KIND_DELIVER]};

  // The pick's removal reaches the counts one cycle late. The count register holds
  // the insertions and the older removals, and the removal of the last cycle is
  // taken off here, ahead of the admission compare.
  logic [GROUPS-1:0][COUNT_W-1:0] count_base;
  logic [GROUPS-1:0]              removed_last;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_count[g] = count_base[g] - COUNT_W'(removed_last[g]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_base <= '0;
      removed_last <= '0;
      admit <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        count_base[g] <= count_base[g] + COUNT_W'(insert_group[g]) - COUNT_W'(removed_last[g]);
      end
      removed_last <= removed_group;
      admit <= admit_next;
    end
  end

  // insertion into the lowest empty entry
  logic [ENTRIES-1:0]         empty_first;
  logic                       empty_found;
  logic [$clog2(ENTRIES)-1:0] empty_index;

  cce_sched_first #(
    .WIDTH (ENTRIES)
  ) u_empty (
    .bits   (~occupied),
    .found  (empty_found),
    .onehot (empty_first),
    .index  (empty_index)
  );

  assign allocate = insert_valid ? empty_first : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_kind <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (allocate[i]) begin
          entry_kind[i] <= insert_onehot;
        end else if (winner[i] & ~bid_granted) begin
          entry_kind[i] <= 4'b0;
        end
      end
    end
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic              entry_clk;
    logic [CTX_W-1:0]  ctx_q;
    logic [SLOT_W-1:0] slot_q;
    logic [1:0]        phase_q;

    cce_clock_gate u_gate (
      .clk       (clk),
      .enable    (allocate[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      ctx_q <= insert_ctx;
      slot_q <= insert_slot;
      phase_q <= insert_phase;
    end

    assign entry_ctx[i] = ctx_q;
    assign entry_slot[i] = slot_q;
    assign entry_phase[i] = phase_q;
  end

  // age update
  // A new entry becomes younger than every other, and a removal leaves the matrix alone.
  logic age_clk;

  cce_clock_gate u_age_gate (
    .clk       (clk),
    .enable    (insert_valid),
    .scan_en   (scan_en),
    .gated_clk (age_clk)
  );

  always_ff @(posedge age_clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = i + 1; j < ENTRIES; j++) begin
        if (allocate[i]) begin
          older[pair(i, j)] <= 1'b0;
        end else if (allocate[j]) begin
          older[pair(i, j)] <= 1'b1;
        end
      end
    end
  end

  // grant registers
  // The port copies drive their pins alone, and the scheduler's own logic reads a
  // second set, so that no pin waits for an internal load.
  logic [SLOT_W-1:0] grant_slot;
  logic [1:0]        grant_phase;
  logic              grant_clk;

  assign grant_slot = bid_granted ? bid_slot : won_slot;
  assign grant_phase = bid_granted ? bid_phase : won_phase;

  cce_clock_gate u_grant_gate (
    .clk       (clk),
    .enable    (grant_any),
    .scan_en   (scan_en),
    .gated_clk (grant_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_grant_valid <= 1'b0;
      ring_grant_valid <= 1'b0;
      deliver_grant_valid <= 1'b0;
    end else begin
      tx_grant_valid <= grant_scatter | grant_ring;
      ring_grant_valid <= grant_scatter | grant_ring;
      deliver_grant_valid <= grant_deliver;
    end
  end

  always_ff @(posedge grant_clk) begin
    tx_grant_slot <= grant_slot;
    tx_grant_phase <= grant_phase;
    tx_grant_class <= grant_ring;
    ring_grant_class <= grant_ring;
    grant_slot_q <= grant_slot;
    grant_phase_q <= grant_phase;
  end

  // checks
  logic unused_empty;

  assign unused_empty = ^empty_index;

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

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) $onehot0(winner))
    else $error("ready list: more than one winner");
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) $onehot0({grant_scatter, grant_ring, grant_deliver}))
    else $error("ready list: more than one grant in a cycle");
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) grant_any |=> (tx_grant_valid | deliver_grant_valid))
    else $error("ready list: an eligible entry or bid was not granted");
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
                   grant_scatter |-> scatter_credit >= CREDIT_W'(ONE_CHUNK))
    else $error("ready list: scatter credit below zero");
  // A grant in the cycle after a disable spends credits from before it, which the
  // zeroed count no longer holds.
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
                   grant_kind[KIND_CONTINUE] & ~zeroed[grant_ctx]
                   |-> ring_credit[grant_ctx] + CREDIT_W'(ring_in[grant_ctx]) >= CREDIT_W'(ONE_CHUNK) * CREDIT_W'(1 + paid[grant_ctx]))
    else $error("ready list: ring credit of context %0d below zero", grant_ctx);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
                   grant_kind[KIND_LAP_ENTRY] & ~zeroed[grant_ctx]
                   |-> ring_credit[grant_ctx] + CREDIT_W'(ring_in[grant_ctx]) >= CREDIT_W'(ONE_CHUNK) * CREDIT_W'(2 + paid[grant_ctx]))
    else $error("ready list: lap entry of context %0d granted without two chunks of ring credit", grant_ctx);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
                   (grant_scatter | grant_ring) |-> txq_space != '0)
    else $error("ready list: ring egress queue overrun");
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) grant_deliver |-> hxq_space != '0)
    else $error("ready list: delivery queue overrun");
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) insert_valid |-> empty_found)
    else $error("ready list: insertion into a full list");
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) insert_valid |-> |(admit & insert_group))
    else $error("ready list: insertion past the group reserves");

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !eg_up |=> (scatter_credit == '0) && (ring_credit == '0))
    else $error("ready list: credit count not zero after a cycle with eg_up low");

  for (genvar n = 0; n < SCATTER_FLAGS; n++) begin : g_scatter_check
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) scatter_at[n] == (scatter_credit >= CREDIT_W'(SCATTER_LEVEL[n])))
      else $error("ready list: scatter credit flag %0d out of step with the count", n);
  end

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_ring_check
    for (genvar n = 0; n < RING_FLAGS; n++) begin : g_flag
      assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) ring_at[c][n] == (ring_credit[c] >= CREDIT_W'(RING_LEVEL[n])))
        else $error("ready list: ring credit flag %0d of context %0d out of step with the count", n, c);
    end
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_check
    logic entry_ok;

    assign entry_ok = (entry_kind[i][KIND_DELIVER] & deliver_ok)
                    | (entry_kind[i][KIND_SCATTER] & scatter_ok)
                    | (entry_kind[i][KIND_LAP_ENTRY] & ring_ok[entry_ctx[i]][1])
                    | (entry_kind[i][KIND_CONTINUE] & ring_ok[entry_ctx[i]][0]);

    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) eligible[i] == entry_ok)
      else $error("ready list: eligibility of entry %0d out of step with its kind", i);
  end
`endif

endmodule
