{
  "top": "bchd_engine",
  "files": [
    "rtl/engine_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/engine_input.sv",
    "rtl/engine_syndrome.sv",
    "rtl/engine_solver.sv",
    "rtl/engine_bm.sv",
    "rtl/engine_chien.sv",
    "rtl/engine_buffer.sv",
    "rtl/engine_output.sv",
    "rtl/bchd_engine.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 8.695, "target_ns": 8.695}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "engine_tb",
    "files": ["tb/engine_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": ["+test=latency", "+test=vectors +set=clean", "+test=vectors +set=solver", "+test=vectors +set=full",
                 "+test=vectors +set=uncorrectable", "+test=vectors +set=malformed", "+test=saturate", "+test=mixed",
                 "+test=backpressure", "+test=reset", "+test=parity", "+test=bank1"]
  },
  "spec": "doc/interface.rst",
  "model": "model/bch.py",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/bchd_engine/setup.tcl", "sdc": ["constraints/bchd_engine/func.sdc"]},
  "goal": {"figure": "bench_clean_latency_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Research and ASIC Implementation of the BCH Codec in a NAND Flash Controller"]}
}
