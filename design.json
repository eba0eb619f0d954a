{
  "top": "fairmont_sar",
  "files": [
    "rtl/sar_pkg.sv",
    "rtl/sar_sync.sv",
    "rtl/sar_clock_gate.sv",
    "rtl/sar_clock_mux.sv",
    "rtl/sar_sram_deskew.sv",
    "rtl/sar_sram_reasm.sv",
    "rtl/sar_ingress.sv",
    "rtl/sar_tx_plane.sv",
    "rtl/sar_rx_plane.sv",
    "rtl/sar_align.sv",
    "rtl/sar_rebuild.sv",
    "rtl/sar_reasm.sv",
    "rtl/sar_egress.sv",
    "rtl/sar_reg_bridge.sv",
    "rtl/sar_regs.sv",
    "rtl/fairmont_sar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "clk_reg",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "clk_scan",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "fairmont_sar_tb",
    "files": [
      "model/sar_model.sv",
      "tb/sar_bench_pkg.sv",
      "tb/sar_link_model.sv",
      "tb/sar_far_end.sv",
      "tb/sar_tx_checker.sv",
      "tb/sar_cin_driver.sv",
      "tb/sar_cout_monitor.sv",
      "tb/sar_reg_driver.sv",
      "tb/sar_reset_image.sv",
      "tb/fairmont_sar_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=check_errors",
      "+test=silent_plane",
      "+test=sparse",
      "+test=resets",
      "+test=pause",
      "+test=skew",
      "+test=erasures",
      "+test=registers",
      "+test=tx_planes",
      "+test=resync"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/sar_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/fairmont_sar.func.sdc",
      "constraints/fairmont_sar.shift.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "Progettazione e Realizzazione di un Sistema di Test per Dispositivi di Identificazione a RadioFrequenza, section 4.7 (frame check sequence)"
    ]
  }
}
