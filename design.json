{
  "top": "itzehoe_mmse",
  "files": [
    "rtl/itzehoe_mmse.sv",
    "rtl/mmse_apb_regs.sv",
    "rtl/mmse_apply.sv",
    "rtl/mmse_backsub.sv",
    "rtl/mmse_bist.sv",
    "rtl/mmse_boundary.sv",
    "rtl/mmse_carry_save.sv",
    "rtl/mmse_cfg_cdc.sv",
    "rtl/mmse_clock_gate.sv",
    "rtl/mmse_cmac.sv",
    "rtl/mmse_det_egress.sv",
    "rtl/mmse_est_ingress.sv",
    "rtl/mmse_fh_stage.sv",
    "rtl/mmse_mac_lane.sv",
    "rtl/mmse_qr_engine.sv",
    "rtl/mmse_reset_sync.sv",
    "rtl/mmse_rotator.sv",
    "rtl/mmse_smp_ingress.sv",
    "rtl/mmse_sram_256x128.sv",
    "rtl/mmse_sram_256x64.sv",
    "rtl/mmse_sram_64x256.sv",
    "rtl/mmse_sync.sv",
    "rtl/mmse_tap.sv",
    "rtl/mmse_tap_sync.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0172,
      "target_ns": 1.0172
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "itzehoe_mmse_tb",
    "files": [
      "tb/itzehoe_mmse_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=estimates",
      "+test=traffic +seed=1",
      "+test=traffic +seed=2",
      "+test=core_reset",
      "+test=resume",
      "+test=apb_reset",
      "+test=bist",
      "+test=bist_traffic",
      "+test=bist_abort",
      "+test=slots",
      "+test=config"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/datapath.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_element_cycles",
    "claimed": 16
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Park, Cha and Youn, Adaptive beamforming using the Cholesky inverse covariance",
      "Shepherd and McWhirter, Systolic adaptive beamforming, Radar Array Processing, chapter 5"
    ]
  }
}
