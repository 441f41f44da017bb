{
  "top": "menkib_srt",
  "files": [
    "build/release_1_2/rtl/synchronizer.sv",
    "build/release_1_2/rtl/clock_gate.sv",
    "build/release_1_2/rtl/sram_wrapper.sv",
    "build/release_1_2/rtl/write_stage.sv",
    "build/release_1_2/rtl/run_head.sv",
    "build/release_1_2/rtl/merge_node.sv",
    "build/release_1_2/rtl/node_fifo.sv",
    "build/release_1_2/rtl/slot_fifo.sv",
    "build/release_1_2/rtl/merge_tree.sv",
    "build/release_1_2/rtl/lane_control.sv",
    "build/release_1_2/rtl/lane_output.sv",
    "build/release_1_2/rtl/lane.sv",
    "build/release_1_2/rtl/link_unit.sv",
    "build/release_1_2/rtl/event_control.sv",
    "build/release_1_2/rtl/register_block.sv",
    "build/release_1_2/rtl/register_port.sv",
    "build/release_1_2/rtl/menkib_srt.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "menkib_srt_tb",
    "files": [
      "build/release_1_2/tb/srt_model_pkg.sv",
      "build/release_1_2/tb/menkib_srt_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=truncation +then=enable_traffic +then_seed=21",
      "+test=latency",
      "+test=cut",
      "+test=limits +seed=2",
      "+test=resets +seed=3 +verilator+rand+reset+2",
      "+test=skew +seed=4 +then=enable_timing +then_seed=22",
      "+test=errors +seed=5",
      "+test=registers +seed=6 +then=port_held +then_seed=24",
      "+test=random +seed=11 +then=enable_reset +then_seed=23",
      "+test=random +seed=12",
      "+test=random +seed=13"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/release_1_2/tb/srt_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/menkib_srt_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
