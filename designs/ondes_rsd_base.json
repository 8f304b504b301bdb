{
  "top": "ondes_rsd",
  "files": [
    "rtl/ondes_rsd.v",
    "rtl/rsd_ahb.v",
    "rtl/rsd_bank.v",
    "rtl/rsd_bank_write.v",
    "rtl/rsd_bm.v",
    "rtl/rsd_chien.v",
    "rtl/rsd_clock_gate.v",
    "rtl/rsd_eraloc.v",
    "rtl/rsd_gf_inv.v",
    "rtl/rsd_gf_mul.v",
    "rtl/rsd_gf_scale.v",
    "rtl/rsd_out.v",
    "rtl/rsd_regs.v",
    "rtl/rsd_reset_sync.v",
    "rtl/rsd_slot.v",
    "rtl/rsd_sync.v",
    "rtl/rsd_syndrome.v",
    "rtl/rsd_track.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.518,
      "target_ns": 7.518
    },
    {
      "port": "hclk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "ondes_rsd_tb",
    "files": [
      "tb/ondes_rsd_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/decode.hex",
      "tests/cases/ranking.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=skew",
      "+test=rate",
      "+test=decode",
      "+test=stall",
      "+test=datasets",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=ranking",
      "+test=slots",
      "+test=corners"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rsd_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ondes_rsd_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_codeword",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}