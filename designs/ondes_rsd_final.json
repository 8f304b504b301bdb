{
  "top": "ondes_rsd",
  "files": [
    "build/final/rtl/ondes_rsd.v",
    "build/final/rtl/rsd_ahb.v",
    "build/final/rtl/rsd_bank.v",
    "build/final/rtl/rsd_bank_write.v",
    "build/final/rtl/rsd_bm.v",
    "build/final/rtl/rsd_chien.v",
    "build/final/rtl/rsd_clock_gate.v",
    "build/final/rtl/rsd_eraloc.v",
    "build/final/rtl/rsd_gf_inv.v",
    "build/final/rtl/rsd_gf_mul.v",
    "build/final/rtl/rsd_gf_scale.v",
    "build/final/rtl/rsd_out.v",
    "build/final/rtl/rsd_regs.v",
    "build/final/rtl/rsd_reset_sync.v",
    "build/final/rtl/rsd_slot.v",
    "build/final/rtl/rsd_sync.v",
    "build/final/rtl/rsd_syndrome.v",
    "build/final/rtl/rsd_track.v"
  ],
  "inc": [
    "build/final/rtl"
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
      "+test=workload +revision=final",
      "+test=skew +revision=final",
      "+test=rate +revision=final",
      "+test=decode +revision=final",
      "+test=stall +revision=final",
      "+test=datasets +revision=final",
      "+test=registers +revision=final",
      "+test=reset_core +revision=final",
      "+test=reset_fabric +revision=final",
      "+test=ranking +revision=final",
      "+test=slots +revision=final",
      "+test=corners +revision=final"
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