{
  "top": "mxu_cluster",
  "files": [
    "rtl/common/mxu_pkg.sv",
    "rtl/common/mxu_clock_gate.sv",
    "rtl/common/mxu_regfile_128x64.sv",
    "rtl/common/mxu_reset_sync.sv",
    "rtl/common/mxu_sram_256x128.sv",
    "rtl/common/mxu_sram_256x32.sv",
    "rtl/common/mxu_sync2.sv",
    "rtl/tile/mxu_tile_accum.sv",
    "rtl/tile/mxu_tile_clock.sv",
    "rtl/tile/mxu_tile_control.sv",
    "rtl/tile/mxu_tile_dense.sv",
    "rtl/tile/mxu_tile_drain.sv",
    "rtl/tile/mxu_tile_edge.sv",
    "rtl/tile/mxu_tile_merge.sv",
    "rtl/tile/mxu_tile_outlier.sv",
    "rtl/tile/mxu_tile_shadow.sv",
    "rtl/tile/mxu_tile_weight_mem.sv",
    "rtl/tile/mxu_tile_weight_queue.sv",
    "rtl/tile/mxu_tile.sv",
    "rtl/cluster/mxu_apb_slave.sv",
    "rtl/cluster/mxu_cl_bcast.sv",
    "rtl/cluster/mxu_cl_compact.sv",
    "rtl/cluster/mxu_cl_counter.sv",
    "rtl/cluster/mxu_cl_gather.sv",
    "rtl/cluster/mxu_cl_ingress.sv",
    "rtl/cluster/mxu_cl_jobctl.sv",
    "rtl/cluster/mxu_cl_outfifo.sv",
    "rtl/cluster/mxu_cl_regs.sv",
    "rtl/cluster/mxu_cl_reset.sv",
    "rtl/cluster/mxu_cl_split.sv",
    "rtl/cluster/mxu_cl_wload.sv",
    "rtl/cluster/mxu_cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.6667,
      "target_ns": 0.6667
    },
    {
      "port": "apb_clk",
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
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mxu_cluster_tb",
    "files": [
      "tb/mxu_tb_if.sv",
      "tb/mxu_tb_pkg.sv",
      "tb/mxu_cluster_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=masked",
      "+test=outliers",
      "+test=multipass",
      "+test=weights",
      "+test=backpressure",
      "+test=reset_core,reset_pulse_distance",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=apb",
      "+test=random"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mxu_model.py",
  "macros": [
    {
      "name": "fakeram_256x128",
      "model": [
        "sim/macros/fakeram_256x128.v"
      ]
    },
    {
      "name": "fakeram7_256x32",
      "model": [
        "sim/macros/fakeram7_256x32.v"
      ]
    },
    {
      "name": "fakeregfile_128x64",
      "model": [
        "sim/macros/fakeregfile_128x64.v"
      ]
    },
    {
      "name": "mxu_tile"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mxu_cluster/level.mk",
    "sdc": [
      "constraints/mxu_cluster.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_vectors_per_kcycle",
    "claimed": 1000
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
