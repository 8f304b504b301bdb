{
  "top": "ondes_rsd",
  "files": [
    "build/fast/rtl/ondes_rsd.v",
    "build/fast/rtl/rsd_ahb.v",
    "build/fast/rtl/rsd_bank.v",
    "build/fast/rtl/rsd_bank_write.v",
    "build/fast/rtl/rsd_bm.v",
    "build/fast/rtl/rsd_chien.v",
    "build/fast/rtl/rsd_clock_gate.v",
    "build/fast/rtl/rsd_eraloc.v",
    "build/fast/rtl/rsd_gf_inv.v",
    "build/fast/rtl/rsd_gf_mul.v",
    "build/fast/rtl/rsd_gf_scale.v",
    "build/fast/rtl/rsd_out.v",
    "build/fast/rtl/rsd_regs.v",
    "build/fast/rtl/rsd_reset_sync.v",
    "build/fast/rtl/rsd_slot.v",
    "build/fast/rtl/rsd_sync.v",
    "build/fast/rtl/rsd_syndrome.v",
    "build/fast/rtl/rsd_track.v"
  ],
  "inc": [
    "build/fast/rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.667,
      "target_ns": 6.667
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
      "+test=workload +revision=fast",
      "+test=skew +revision=fast",
      "+test=rate +revision=fast",
      "+test=decode +revision=fast",
      "+test=stall +revision=fast",
      "+test=datasets +revision=fast",
      "+test=registers +revision=fast",
      "+test=reset_core +revision=fast",
      "+test=reset_fabric +revision=fast",
      "+test=ranking +revision=fast",
      "+test=slots +revision=fast",
      "+test=corners +revision=fast"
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
