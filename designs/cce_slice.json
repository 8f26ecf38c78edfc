{
  "top": "cce_slice",
  "files": [
    "rtl/cce_pkg.sv",
    "rtl/lib/cce_clock_gate.sv",
    "rtl/lib/cce_port_hold.sv",
    "rtl/lib/cce_sram_256x128.sv",
    "rtl/slice/cce_slice_banks.sv",
    "rtl/slice/cce_slice_buffer.sv",
    "rtl/slice/cce_slice_command.sv",
    "rtl/slice/cce_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "azulene_cce_tb",
    "files": [
      "rtl/lib/cce_reset_sync.sv",
      "rtl/lib/cce_sram_256x32.sv",
      "rtl/lib/cce_sram_256x34.sv",
      "rtl/lib/cce_sync.sv",
      "rtl/sched/cce_sched_ctx.sv",
      "rtl/sched/cce_sched_egress.sv",
      "rtl/sched/cce_sched_first.sv",
      "rtl/sched/cce_sched_map.sv",
      "rtl/sched/cce_sched_pool.sv",
      "rtl/sched/cce_sched_ready.sv",
      "rtl/sched/cce_sched_slot_table.sv",
      "rtl/sched/cce_sched_work.sv",
      "rtl/sched/cce_sched.sv",
      "rtl/top/cce_crc32_pkg.sv",
      "rtl/top/cce_cfg_node.sv",
      "rtl/top/cce_chunker.sv",
      "rtl/top/cce_crc32_data.sv",
      "rtl/top/cce_crc32_state.sv",
      "rtl/top/cce_host_tx.sv",
      "rtl/top/cce_ring_rx.sv",
      "rtl/top/cce_ring_tx.sv",
      "rtl/top/azulene_cce.sv",
      "tb/azulene_cce_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=1 +then=slot_fill,fall_count",
      "+test=grants +seed=1 +then=ready_fill,root_stomp,age_order",
      "+test=bubbles +seed=2 +then=pending_turns,tx_up_fall,kept_credit",
      "+test=parse +seed=3 +then=counters,delivery_order",
      "+test=framing +seed=4 +then=map_clear,disable_work,tail_on_head,fall_disable",
      "+test=head_storm +seed=11 +then=slot_return,disable_train,fall_burst",
      "+test=contexts +seed=5 +then=paid_level,root_disable",
      "+test=credits +seed=6 +then=stall,scatter_fall",
      "+test=resets +seed=8 +then=other_level,disable_grant",
      "+test=reset_sweep +seed=9 +verilator+rand+reset+2 +verilator+seed+9",
      "+test=registers +seed=10 +then=cfg_lone_beat,disable_map,root_hold"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cce_model.svh",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cce_slice/config.mk",
    "sdc": [
      "constraints/cce_slice_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
