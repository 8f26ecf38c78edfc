// Slot pool with its free bitmap, the set-aside slots of ring ingress and the host's next slot.
// One slot a cycle leaves the bitmap, to the ring class first, then the scatter
// class, then the host. A class has in use its set-aside slots and the slots that
// hold a chunk it brought in, and the host may not take a slot that a reserve not
// yet in use still needs.
module cce_sched_pool
  import cce_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                order_ready,
  input  logic [1:0]          rx_take,
  input  logic                hi_take,
  input  logic                release_valid,
  input  logic [SLOT_W-1:0]   release_slot,

  output logic                pool_ready,
  output logic                pool_up,
  output logic [1:0]          rx_slot_valid,
  output logic [2*SLOT_W-1:0] rx_slot_id,
  output logic [1:0]          rx_adv,
  output logic                hi_slot_valid,
  output logic [SLOT_W-1:0]   hi_slot_id,
  output logic [7:0]          free_count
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

  // set-aside slots, the head of each class in position 0
  // The queues fill from position 0 without gaps, so the last position alone tells
  // whether a class has ADV_MAX slots set aside.
  logic [1:0][ADV_MAX-1:0]             aside_valid;
  logic [1:0][ADV_MAX-1:0][SLOT_W-1:0] aside_slot;
  logic [1:0]                          aside_full;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      aside_full[c] = aside_valid[c][ADV_MAX-1];
    end
  end

  // slots holding a chunk that came in on the ring, by class
  logic [SLOTS-1:0]  held;
  logic [SLOTS-1:0]  held_class;
  logic [1:0]        held_release;
  logic [SLOTS-1:0]  take_onehot;
  logic              held_clk;

  always_comb begin
    take_onehot = '0;
    for (int c = 0; c < 2; c++) begin
      if (rx_take[c]) begin
        take_onehot = take_onehot | (SLOTS'(1) << aside_slot[c][0]);
      end
    end
  end

  assign held_release[CLASS_SCATTER] = release_valid & held[release_slot] & (held_class[release_slot] == CLASS_SCATTER);
  assign held_release[CLASS_RING] = release_valid & held[release_slot] & (held_class[release_slot] == CLASS_RING);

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
      held <= (held & ~(release_valid ? (SLOTS'(1) << release_slot) : '0)) | take_onehot;
    end
  end

  always_ff @(posedge held_clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (take_onehot[s]) begin
        held_class[s] <= rx_take[CLASS_RING] & (aside_slot[CLASS_RING][0] == SLOT_W'(s));
      end
    end
  end

  // reserves not yet in use
  // A class's count of slots in use moves when a slot is set aside for it or freed
  // from one of its chunks. A take only moves a slot from set aside to held.
  logic [1:0][7:0] in_use;
  logic [2:0]      scatter_unused;
  logic [2:0]      ring_unused;
  logic [3:0]      reserve_unused;
  logic            use_clk;

  cce_clock_gate u_use_gate (
    .clk       (clk),
    .enable    ((|to_aside) | release_valid | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (use_clk)
  );

  // The three next counts are formed from the register alone, so the slot lookup
  // of a release only selects one.
  always_ff @(posedge use_clk) begin
    if (!rst_n) begin
      in_use <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (to_aside[c] & ~held_release[c]) begin
          in_use[c] <= in_use[c] + 8'd1;
        end else if (held_release[c] & ~to_aside[c]) begin
          in_use[c] <= in_use[c] - 8'd1;
        end else begin
          in_use[c] <= in_use[c];
        end
      end
    end
  end

  assign scatter_unused = (in_use[CLASS_SCATTER] >= 8'(SCATTER_RESERVE)) ? 3'd0 : 3'(SCATTER_RESERVE) - in_use[CLASS_SCATTER][2:0];
  assign ring_unused = (in_use[CLASS_RING] >= 8'(RING_RESERVE)) ? 3'd0 : 3'(RING_RESERVE) - in_use[CLASS_RING][2:0];
  assign reserve_unused = 4'(scatter_unused) + 4'(ring_unused);

  // who gets the lowest free slot
  logic       ring_may;
  logic       scatter_may;
  logic       host_may;
  logic       host_offered;
  logic       free_any;
  logic [1:0] to_aside;
  logic       to_host;
  logic       allocate;

  assign ring_may = ~aside_full[CLASS_RING] & (free_count > 8'(scatter_unused));
  assign scatter_may = ~aside_full[CLASS_SCATTER] & (free_count > 8'(ring_unused));
  assign host_may = ~host_offered & (free_count > 8'(reserve_unused));
  assign free_any = free_count != 8'd0;

  always_comb begin
    to_aside = 2'b00;
    to_host = 1'b0;
    if (pool_up & free_any) begin
      if (ring_may) begin
        to_aside[CLASS_RING] = 1'b1;
      end else if (scatter_may) begin
        to_aside[CLASS_SCATTER] = 1'b1;
      end else if (host_may) begin
        to_host = 1'b1;
      end
    end
  end

  assign allocate = (|to_aside) | to_host;

  // bitmap and count
  logic [SLOTS-1:0] release_onehot;
  logic             map_clk;

  assign release_onehot = release_valid ? (SLOTS'(1) << release_slot) : '0;

  cce_clock_gate u_map_gate (
    .clk       (clk),
    .enable    (allocate | release_valid | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (map_clk)
  );

  always_ff @(posedge map_clk) begin
    if (!rst_n) begin
      free_map <= '1;
      free_count <= 8'(SLOTS);
    end else begin
      free_map <= (free_map & ~(allocate ? free_first : '0)) | release_onehot;
      free_count <= free_count - 8'(allocate) + 8'(release_valid);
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

  // set-aside queues
  for (genvar c = 0; c < 2; c++) begin : g_class
    logic [ADV_MAX-1:0]             shifted_valid;
    logic [ADV_MAX-1:0][SLOT_W-1:0] shifted_slot;
    logic [ADV_MAX-1:0]             shifted_free;
    logic [ADV_MAX-1:0]             push_place;
    logic                           queue_clk;
    logic [ADV_MAX-1:0]             valid_q;
    logic [ADV_MAX-1:0][SLOT_W-1:0] slot_q;
    logic                           port_valid_q;
    logic [SLOT_W-1:0]              port_slot_q;

    always_comb begin
      shifted_valid = aside_valid[c];
      shifted_slot = aside_slot[c];
      if (rx_take[c]) begin
        shifted_valid = aside_valid[c] >> 1;
        for (int p = 0; p < ADV_MAX - 1; p++) begin
          shifted_slot[p] = aside_slot[c][p + 1];
        end
      end
      shifted_free = ~shifted_valid;
      push_place = to_aside[c] ? (shifted_free & (~shifted_free + ADV_MAX'(1))) : '0;
    end

    cce_clock_gate u_gate (
      .clk       (clk),
      .enable    (rx_take[c] | to_aside[c] | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      if (!rst_n) begin
        valid_q <= '0;
        port_valid_q <= 1'b0;
      end else begin
        valid_q <= shifted_valid | push_place;
        port_valid_q <= shifted_valid[0] | push_place[0];
      end
    end

    // The head of the queue has a second register for the pins.
    always_ff @(posedge queue_clk) begin
      for (int p = 0; p < ADV_MAX; p++) begin
        slot_q[p] <= push_place[p] ? free_index : shifted_slot[p];
      end
      port_slot_q <= push_place[0] ? free_index : shifted_slot[0];
    end

    assign aside_valid[c] = valid_q;
    assign aside_slot[c] = slot_q;

    assign rx_slot_valid[c] = port_valid_q;
    assign rx_slot_id[c*SLOT_W +: SLOT_W] = port_slot_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_adv <= 2'b00;
    end else begin
      rx_adv <= to_aside;
    end
  end

  // host's next slot
  logic host_clk;

  cce_clock_gate u_host_gate (
    .clk       (clk),
    .enable    (to_host),
    .scan_en   (scan_en),
    .gated_clk (host_clk)
  );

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

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) release_valid |-> !free_map[release_slot])
    else $error("slot pool: slot %0d freed twice", release_slot);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) allocate |-> free_map[free_index])
    else $error("slot pool: slot %0d allocated twice", free_index);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) rx_take[0] |-> aside_valid[0][0])
    else $error("slot pool: scatter slot taken while none was set aside");
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) rx_take[1] |-> aside_valid[1][0])
    else $error("slot pool: ring slot taken while none was set aside");
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) hi_take |-> hi_slot_valid)
    else $error("slot pool: host took a slot that was not offered");
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) free_found == free_any)
    else $error("slot pool: free count out of step with the bitmap");
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
                   in_use[CLASS_SCATTER] == 8'($countones(held & ~held_class)) + 8'($countones(aside_valid[CLASS_SCATTER])))
    else $error("slot pool: scatter slots in use miscounted");
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
                   in_use[CLASS_RING] == 8'($countones(held & held_class)) + 8'($countones(aside_valid[CLASS_RING])))
    else $error("slot pool: ring slots in use miscounted");
`endif

endmodule
