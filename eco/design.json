{
  "top": "kirkwall_auth",
  "files": [
    "build/eco/src/rtl/kirkwall_auth.sv",
    "build/eco/src/rtl/kw_aes_sbox.sv",
    "build/eco/src/rtl/kw_apb_bridge.sv",
    "build/eco/src/rtl/kw_clock_gate.sv",
    "build/eco/src/rtl/kw_code_expander.sv",
    "build/eco/src/rtl/kw_control.sv",
    "build/eco/src/rtl/kw_core_reset.sv",
    "build/eco/src/rtl/kw_lane.sv",
    "build/eco/src/rtl/kw_marker_gen.sv",
    "build/eco/src/rtl/kw_mont_mul.sv",
    "build/eco/src/rtl/kw_msg_rx.sv",
    "build/eco/src/rtl/kw_regs.sv",
    "build/eco/src/rtl/kw_request_reg.sv",
    "build/eco/src/rtl/kw_reset_sync.sv",
    "build/eco/src/rtl/kw_results.sv",
    "build/eco/src/rtl/kw_snapshot.sv",
    "build/eco/src/rtl/kw_sram_1024x64.sv",
    "build/eco/src/rtl/kw_sram_256x32.sv",
    "build/eco/src/rtl/kw_sram_512x32.sv",
    "build/eco/src/rtl/kw_sync.sv",
    "build/eco/src/rtl/kw_verifier.sv"
  ],
  "inc": [
    "build/eco/src/rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.775,
      "target_ns": 9.775
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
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
    }
  ],
  "bench": {
    "top": "kirkwall_auth_tb",
    "files": [
      "build/eco/src/tb/kirkwall_auth_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "data": [
      "tests/cases_eco"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=errors",
      "+test=fail_then_pass",
      "+test=capture",
      "+test=registers",
      "+test=resets",
      "+test=high_x",
      "+test=reset_access"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/kirkwall.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/kirkwall_auth_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_auth_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Digital Signature Standard (FIPS 186-4)",
      "Advanced Encryption Standard (FIPS 197)",
      "Navstar GPS Space Segment/User Segment L1C Interface (IS-GPS-800)",
      "High-Throughput Low-Cost AES Processor",
      "Design of a High-Throughput Low-Power AES Cipher for Network Applications"
    ]
  }
}
