{
  "top": "isobar_dpa",
  "files": [
    "build/isobar_dpa_eco/src/rtl/dpa_pkg.sv",
    "build/isobar_dpa_eco/src/rtl/dpa_clock_gate.sv",
    "build/isobar_dpa_eco/src/rtl/dpa_element_decode.sv",
    "build/isobar_dpa_eco/src/rtl/dpa_slot.sv",
    "build/isobar_dpa_eco/src/rtl/dpa_beat_max.sv",
    "build/isobar_dpa_eco/src/rtl/dpa_aligner.sv",
    "build/isobar_dpa_eco/src/rtl/dpa_adder_tree.sv",
    "build/isobar_dpa_eco/src/rtl/dpa_block_round.sv",
    "build/isobar_dpa_eco/src/rtl/dpa_fp32_add.sv",
    "build/isobar_dpa_eco/src/rtl/dpa_accumulator.sv",
    "build/isobar_dpa_eco/src/rtl/dpa_tile_control.sv",
    "build/isobar_dpa_eco/src/rtl/dpa_tile.sv",
    "build/isobar_dpa_eco/src/rtl/dpa_operand_fifo.sv",
    "build/isobar_dpa_eco/src/rtl/dpa_sequencer.sv",
    "build/isobar_dpa_eco/src/rtl/dpa_drain.sv",
    "build/isobar_dpa_eco/src/rtl/dpa_axi_regs.sv",
    "build/isobar_dpa_eco/src/rtl/dpa_run_control.sv",
    "build/isobar_dpa_eco/src/rtl/isobar_dpa.sv"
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
      "build/isobar_dpa_eco/src/tb/mx_reference_pkg.sv",
      "build/isobar_dpa_eco/src/tb/mx_stimulus_pkg.sv",
      "build/isobar_dpa_eco/src/tb/isobar_dpa_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/isobar_dpa_eco/src/tb/vectors"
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
