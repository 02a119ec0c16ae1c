{
  "top": "lsh_merge",
  "files": [
    "rtl/lsh_merge.v",
    "rtl/lsh_merge_issue.v",
    "rtl/lsh_merge_keys.v",
    "rtl/lsh_sort16.v",
    "rtl/lsh_merge_compact.v",
    "rtl/lsh_merge_fifo.v",
    "rtl/lsh_clock_gate.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.89286,
      "target_ns": 0.89286
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "lsh_builder_tb",
    "files": [
      "rtl/lsh_builder.v",
      "rtl/lsh_reset_sync.v",
      "rtl/lsh_reset_pipe.v",
      "rtl/lsh_sync.v",
      "rtl/lsh_hit_input.v",
      "rtl/lsh_hit_broadcast.v",
      "rtl/lsh_adj_output.v",
      "rtl/lsh_event_sequencer.v",
      "rtl/lsh_ring_control.v",
      "rtl/lsh_ring_global.v",
      "rtl/lsh_ring_station.v",
      "rtl/lsh_config_commit.v",
      "rtl/lsh_config_copy.v",
      "rtl/lsh_status.v",
      "rtl/lsh_tile.v",
      "rtl/lsh_tile_input.v",
      "rtl/lsh_tile_arrival.v",
      "rtl/lsh_tile_control.v",
      "rtl/lsh_hash.v",
      "rtl/lsh_bucket_table.v",
      "rtl/lsh_prefix.v",
      "rtl/lsh_sort.v",
      "rtl/lsh_sort_banks.v",
      "rtl/lsh_window.v",
      "rtl/lsh_window_lane.v",
      "rtl/lsh_window_sort.v",
      "rtl/lsh_window_merge.v",
      "rtl/lsh_window_entry.v",
      "rtl/lsh_result_banks.v",
      "rtl/lsh_dist_encode.v",
      "rtl/lsh_read_port.v",
      "rtl/lsh_sram_256x34.v",
      "rtl/lsh_sram_256x64.v",
      "rtl/lsh_clock_gate.v",
      "tb/lsh_builder_tb.sv"
    ],
    "inc": [
      "tb",
      "rtl"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=random +seed=1",
      "+test=random_start +seed=3",
      "+test=cases +seed=1 +ring_ns=10",
      "+test=config +seed=1",
      "+test=resets +seed=1",
      "+test=status +seed=1",
      "+test=stall +seed=1"
    ],
    "instance": "dut.u_merge"
  },
  "spec": "doc/spec.rst",
  "model": "model/lsh_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/lsh_merge.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
