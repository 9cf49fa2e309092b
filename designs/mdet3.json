{
  "top": "mdet3",
  "files": [
    "rtl/mdet_sync.v",
    "rtl/mdet_rst_sync.v",
    "rtl/mdet_icg.v",
    "rtl/mdet_sram.v",
    "rtl/mdet_sorter.v",
    "rtl/mdet_enum.v",
    "rtl/mdet_resid.v",
    "rtl/mdet_lane.v",
    "rtl/mdet_unpack.v",
    "rtl/mdet_rfile.v",
    "rtl/mdet_llr.v",
    "rtl/mdet_ahb.v",
    "rtl/mdet.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.01725,
      "target_ns": 1.01725
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mdet_tb",
    "files": [
      "tb/mdet_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=sizes",
      "+test=ties",
      "+test=modulations",
      "+test=backpressure",
      "+test=errors",
      "+test=core_reset",
      "+test=reset_beats",
      "+test=fabric_reset",
      "+test=both_resets",
      "+test=config",
      "+test=registers"
    ],
    "defines": [
      "MDET3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mdet_model.py",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mdet3/settings.tcl",
    "sdc": [
      "constraints/mdet3_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_vector",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": [
    "MDET3"
  ]
}