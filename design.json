{
  "top": "prs_tx",
  "files": [
    "rtl/prs_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_view.sv",
    "rtl/occ.sv",
    "rtl/axi_reg.sv",
    "rtl/axi_regs.sv",
    "rtl/build_seq.sv",
    "rtl/numerology_gold.sv",
    "rtl/numerology_occasion.sv",
    "rtl/numerology.sv",
    "rtl/ifft_saturate.sv",
    "rtl/ifft_butterfly.sv",
    "rtl/ifft_rotate_w8.sv",
    "rtl/ifft_twiddle_rom.sv",
    "rtl/ifft_booth_sum.sv",
    "rtl/ifft_twiddle.sv",
    "rtl/ifft_delay.sv",
    "rtl/ram_256x32.sv",
    "rtl/ifft512.sv",
    "rtl/cp_write.sv",
    "rtl/ram_512x32.sv",
    "rtl/cp_buf.sv",
    "rtl/cp_read.sv",
    "rtl/timing_unit.sv",
    "rtl/dpll.sv",
    "rtl/prs_tx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 12.82,
      "target_ns": 12.82
    },
    {
      "port": "clk_smp",
      "period_ns": 16.276,
      "target_ns": 16.276
    },
    {
      "port": "clk_cfg",
      "period_ns": 25.64,
      "target_ns": 25.64
    },
    {
      "port": "scan_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_smp_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "prs_tx_tb",
    "files": [
      "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv",
      "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv",
      "tb/prs_tx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mixed",
      "+test=dpll +part=loop",
      "+test=dpll +part=edges",
      "+test=resets +part=alone",
      "+test=resets +part=core",
      "+test=resets +part=smp",
      "+test=resets +part=realign",
      "+test=config",
      "+test=axi",
      "+test=occ",
      "+test=advance +part=shift"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/prs_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_feed_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
