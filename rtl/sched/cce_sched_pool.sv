// Slot pool with its free bitmap, the set-aside slots of ring ingress and the host's next slot.
// One slot a cycle leaves the bitmap, to the ring pools from context 0 up, then the
// scatter pool, then the host. A pool has in use its set-aside slots and the slots
// that hold a chunk taken from it, and nobody may take a slot that another pool's
// reserve not yet in use still needs. A freed ring slot goes back to its own pool
// while that pool is short, which keeps a free buffer on every context's ring.
module cce_sched_pool
  import cce_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 order_ready,
  input  logic [POOLS-1:0]     rx_take,
  input  logic [SLOT_W-1:0]    take_slot,
  input  logic                 hi_take,
  input  logic                 release_valid,
  input  logic [SLOT_W-1:0]    release_slot,
  input  logic [CTX_W-1:0]     release_ctx,
  input  logic                 root_room,

  output logic                 pool_ready,
  output logic                 pool_up,
  output logic                 rx_slot_valid,
  output logic [SLOT_W-1:0]    rx_slot_id,
  output logic [POOLS-1:0]     rx_adv,
  output logic                 hi_slot_valid,
  output logic [SLOT_W-1:0]    hi_slot_id,
  output logic                 host_offer,
  output logic [7:0]           free_count
);

  // free bitmap
  logic [SLOTS-1:0]  free_map;
  logic [SLOTS-1:0]  free_first;
  logic              free_found;
  logic [SLOT_W-1:0] free_index;

  cce_sched_first #(
    .WIDTH (SLOTS)
  ) u_free (
    .bits   (free_map),
    .found  (free_found),
    .onehot (free_first),
    .index  (free_index)
  );

  // Ring ingress keeps the set-aside slots themselves. The scheduler counts them
  // per pool, and its count leads the ingress copy, since a take reaches it a few
  // edges late, so the copy never overflows.
  logic [POOLS-1:0][2:0] aside_count;
  logic [POOLS-1:0]      aside_full;
  logic [POOLS-1:0]      to_aside;
  logic [POOLS-1:0]      returned;
  logic [POOLS-1:0]      pushed;

  always_comb begin
    for (int p = 0; p < POOLS; p++) begin
      aside_full[p] = (aside_count[p] == 3'(ADV_MAX)) & ~rx_take[p];
    end
  end

  // slots holding a chunk that came in on the ring, and whether on a ring pool
  logic [SLOTS-1:0] held;
  logic [SLOTS-1:0] held_class;
  logic [SLOTS-1:0] take_onehot;
  logic [SLOTS-1:0] release_onehot;
  logic             held_clk;

  assign take_onehot = (|rx_take) ? (SLOTS'(1) << take_slot) : '0;
  assign release_onehot = release_valid ? (SLOTS'(1) << release_slot) : '0;

  cce_clock_gate u_held_gate (
    .clk       (clk),
    .enable    ((|rx_take) | release_valid | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (!rst_n) begin
      held <= '0;
    end else begin
      held <= (held & ~release_onehot) | take_onehot;
    end
  end

  always_ff @(posedge held_clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (take_onehot[s]) begin
        held_class[s] <= ~rx_take[POOL_SCATTER];
      end
    end
  end

  // release and return
  // The pool of a released ring slot is its context in the slot table, which
  // holds the context from ring_rx_ctx and not from the header.
  logic             release_held;
  logic             release_ring;
  logic [3:0]       release_pool;
  logic [POOLS-1:0] release_pool_onehot;
  logic             return_slot;
  logic             to_map;

  assign release_held = release_valid & held[release_slot];
  assign release_ring = release_held & held_class[release_slot];
  assign release_pool = release_ring ? 4'(1) + 4'(release_ctx) : 4'(POOL_SCATTER);
  assign release_pool_onehot = release_held ? (POOLS'(1) << release_pool) : '0;
  assign return_slot = release_ring & ~aside_full[release_pool];
  assign returned = return_slot ? release_pool_onehot : '0;
  assign to_map = release_valid & ~return_slot;

  // reserves not yet in use
  // A pool's count of slots in use moves when a slot leaves the bitmap for it or a
  // slot of its chunks goes back to the bitmap. A take or a return only moves a
  // slot between set aside and held.
  logic [POOLS-1:0][IN_USE_W-1:0] in_use;
  logic [POOLS-1:0][1:0]          unused;
  logic [4:0]                     unused_total;
  logic [POOLS-1:0]               freed;
  logic                           use_clk;

  assign freed = return_slot ? '0 : release_pool_onehot;

  cce_clock_gate u_use_gate (
    .clk       (clk),
    .enable    ((|to_aside) | release_held | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (use_clk)
  );

  always_ff @(posedge use_clk) begin
    if (!rst_n) begin
      in_use <= '0;
    end else begin
      for (int p = 0; p < POOLS; p++) begin
        if (to_aside[p] & ~freed[p]) begin
          in_use[p] <= in_use[p] + IN_USE_W'(1);
        end else if (freed[p] & ~to_aside[p]) begin
          in_use[p] <= in_use[p] - IN_USE_W'(1);
        end else begin
          in_use[p] <= in_use[p];
        end
      end
    end
  end

  always_comb begin
    unused_total = '0;
    for (int p = 0; p < POOLS; p++) begin
      if (p == POOL_SCATTER) begin
        unused[p] = (in_use[p] >= IN_USE_W'(SCATTER_RESERVE)) ? 2'd0 : 2'(SCATTER_RESERVE) - in_use[p][1:0];
      end else begin
        unused[p] = (in_use[p] >= IN_USE_W'(RING_RESERVE)) ? 2'd0 : 2'(RING_RESERVE) - in_use[p][1:0];
      end
      unused_total = unused_total + 5'(unused[p]);
    end
  end

  // who gets the lowest free slot
  // No slot leaves the bitmap in a cycle with a return, so that ring ingress is
  // given one slot a cycle at most.
  logic [POOLS-1:0] pool_may;
  logic [2:0]       free_over;
  logic             host_may;
  logic             host_offered;
  logic             free_any;
  logic             to_host;
  logic             allocate;

  // A pool's own unused reserve is 0, 1 or 2, so three compares serve all pools.
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      free_over[k] = free_count > 8'(unused_total - 5'(k));
    end
    for (int p = 0; p < POOLS; p++) begin
      pool_may[p] = ~aside_full[p] & free_over[unused[p]];
    end
  end

  // The work unit must have room for the root chunk of every slot offered.
  assign host_may = ~host_offered & root_room & (free_count > 8'(unused_total));
  assign free_any = free_count != 8'd0;

  always_comb begin
    to_aside = '0;
    to_host = 1'b0;
    if (pool_up & free_any & ~return_slot) begin
      if (|pool_may[POOLS-1:1]) begin
        for (int p = POOLS - 1; p >= 1; p--) begin
          if (pool_may[p]) begin
            to_aside = POOLS'(1) << p;
          end
        end
      end else if (pool_may[POOL_SCATTER]) begin
        to_aside[POOL_SCATTER] = 1'b1;
      end else if (host_may) begin
        to_host = 1'b1;
      end
    end
  end

  assign allocate = (|to_aside) | to_host;
  assign pushed = to_aside | returned;

  // bitmap and count
  logic map_clk;

  cce_clock_gate u_map_gate (
    .clk       (clk),
    .enable    (allocate | to_map | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (map_clk)
  );

  always_ff @(posedge map_clk) begin
    if (!rst_n) begin
      free_map <= '1;
      free_count <= 8'(SLOTS);
    end else begin
      free_map <= (free_map & ~(allocate ? free_first : '0)) | (to_map ? release_onehot : '0);
      free_count <= free_count - 8'(allocate) + 8'(to_map);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pool_ready <= 1'b0;
      pool_up <= 1'b0;
    end else begin
      pool_ready <= order_ready;
      pool_up <= order_ready;
    end
  end

  // set-aside counts
  logic aside_clk;

  cce_clock_gate u_aside_gate (
    .clk       (clk),
    .enable    ((|rx_take) | (|pushed) | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (aside_clk)
  );

  always_ff @(posedge aside_clk) begin
    if (!rst_n) begin
      aside_count <= '0;
    end else begin
      for (int p = 0; p < POOLS; p++) begin
        aside_count[p] <= aside_count[p] + 3'(pushed[p]) - 3'(rx_take[p]);
      end
    end
  end

  // slot handed to ring ingress
  logic handed_clk;

  cce_clock_gate u_handed_gate (
    .clk       (clk),
    .enable    (|pushed),
    .scan_en   (scan_en),
    .gated_clk (handed_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_slot_valid <= 1'b0;
      rx_adv <= '0;
    end else begin
      rx_slot_valid <= |pushed;
      rx_adv <= pushed;
    end
  end

  always_ff @(posedge handed_clk) begin
    rx_slot_id <= return_slot ? release_slot : free_index;
  end

  // host's next slot
  logic host_clk;

  cce_clock_gate u_host_gate (
    .clk       (clk),
    .enable    (to_host),
    .scan_en   (scan_en),
    .gated_clk (host_clk)
  );

  // The work unit counts an offer a cycle late, which is safe because the next
  // offer waits for the chunker's take.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_offer <= 1'b0;
    end else begin
      host_offer <= to_host;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hi_slot_valid <= 1'b0;
      host_offered <= 1'b0;
    end else if (to_host) begin
      hi_slot_valid <= 1'b1;
      host_offered <= 1'b1;
    end else if (hi_take) begin
      hi_slot_valid <= 1'b0;
      host_offered <= 1'b0;
    end
  end

  always_ff @(posedge host_clk) begin
    hi_slot_id <= free_index;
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

  logic [IN_USE_W+1:0] ring_in_use;
  logic [IN_USE_W+1:0] ring_aside;

  always_comb begin
    ring_in_use = '0;
    ring_aside = '0;
    for (int p = 1; p < POOLS; p++) begin
      ring_in_use = ring_in_use + (IN_USE_W+2)'(in_use[p]);
      ring_aside = ring_aside + (IN_USE_W+2)'(aside_count[p]);
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) release_valid |-> !free_map[release_slot])
    else $error("slot pool: slot %0d freed twice", release_slot);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) allocate |-> free_map[free_index])
    else $error("slot pool: slot %0d allocated twice", free_index);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) $onehot0(rx_take))
    else $error("slot pool: two takes in one cycle");
  for (genvar p = 0; p < POOLS; p++) begin : g_take_check
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) rx_take[p] |-> aside_count[p] != 3'd0)
      else $error("slot pool: slot of pool %0d taken while none was set aside", p);
  end
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) hi_take |-> hi_slot_valid)
    else $error("slot pool: host took a slot that was not offered");
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) free_found == free_any)
    else $error("slot pool: free count out of step with the bitmap");
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
                   in_use[POOL_SCATTER] == IN_USE_W'($countones(held & ~held_class)) + IN_USE_W'(aside_count[POOL_SCATTER]))
    else $error("slot pool: scatter slots in use miscounted");
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
                   ring_in_use == (IN_USE_W+2)'($countones(held & held_class)) + ring_aside)
    else $error("slot pool: ring slots in use miscounted");
`endif

endmodule
