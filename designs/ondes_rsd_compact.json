{
  "top": "ondes_rsd",
  "files": [
    "build/final_metal/rtl/ondes_rsd.v",
    "build/final_metal/rtl/rsd_ahb.v",
    "build/final_metal/rtl/rsd_bank.v",
    "build/final_metal/rtl/rsd_bank_write.v",
    "build/final_metal/rtl/rsd_bm.v",
    "build/final_metal/rtl/rsd_chien.v",
    "build/final_metal/rtl/rsd_clock_gate.v",
    "build/final_metal/rtl/rsd_eraloc.v",
    "build/final_metal/rtl/rsd_gf_inv.v",
    "build/final_metal/rtl/rsd_gf_mul.v",
    "build/final_metal/rtl/rsd_gf_scale.v",
    "build/final_metal/rtl/rsd_out.v",
    "build/final_metal/rtl/rsd_regs.v",
    "build/final_metal/rtl/rsd_reset_sync.v",
    "build/final_metal/rtl/rsd_slot.v",
    "build/final_metal/rtl/rsd_sync.v",
    "build/final_metal/rtl/rsd_syndrome.v",
    "build/final_metal/rtl/rsd_track.v"
  ],
  "inc": [
    "build/final_metal/rtl"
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
      "+test=workload +revision=final_metal",
      "+test=skew +revision=final_metal",
      "+test=rate +revision=final_metal",
      "+test=decode +revision=final_metal",
      "+test=stall +revision=final_metal",
      "+test=datasets +revision=final_metal",
      "+test=registers +revision=final_metal",
      "+test=reset_core +revision=final_metal",
      "+test=reset_fabric +revision=final_metal",
      "+test=ranking +revision=final_metal",
      "+test=slots +revision=final_metal",
      "+test=corners +revision=final_metal"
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