{
  "top": "isobar_dpa",
  "files": [
    "rtl/dpa_pkg.sv",
    "rtl/dpa_clock_gate.sv",
    "rtl/dpa_element_decode.sv",
    "rtl/dpa_slot.sv",
    "rtl/dpa_beat_max.sv",
    "rtl/dpa_aligner.sv",
    "rtl/dpa_adder_tree.sv",
    "rtl/dpa_block_round.sv",
    "rtl/dpa_fp32_add.sv",
    "rtl/dpa_accumulator.sv",
    "rtl/dpa_tile_control.sv",
    "rtl/dpa_tile.sv",
    "rtl/dpa_operand_fifo.sv",
    "rtl/dpa_sequencer.sv",
    "rtl/dpa_drain.sv",
    "rtl/dpa_axi_regs.sv",
    "rtl/dpa_run_control.sv",
    "rtl/isobar_dpa.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "axi_clk",
      "period_ns": 1.904,
      "target_ns": 1.904
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "isobar_dpa_tb",
    "files": [
      "tb/mx_reference_pkg.sv",
      "tb/mx_stimulus_pkg.sv",
      "tb/isobar_dpa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=formats +seed=2",
      "+test=specials +seed=3",
      "+test=vectors +seed=4",
      "+test=control +seed=5",
      "+test=stall +seed=6",
      "+test=registers +seed=7",
      "+test=core_reset +seed=8",
      "+test=axi_reset +seed=9",
      "+test=reset_crossing +seed=10",
      "+test=random_start +seed=11 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=result_held,mixed +seed=12 +verilator+rand+reset+2 +verilator+seed+12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mxdpa.py",
  "macros": [
    "dpa_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/isobar_dpa/setup.tcl",
    "sdc": [
      "constraints/isobar_dpa.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fp8_macs_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
