{
  "top": "bchd",
  "files": [
    "build/bchd_eco1/src/rtl/engine_pkg.sv",
    "build/bchd_eco1/src/rtl/clock_gate.sv",
    "build/bchd_eco1/src/rtl/synchronizer.sv",
    "build/bchd_eco1/src/rtl/sram_2p_512x32.sv",
    "build/bchd_eco1/src/rtl/sram_2p_256x32.sv",
    "build/bchd_eco1/src/rtl/engine_input.sv",
    "build/bchd_eco1/src/rtl/engine_syndrome.sv",
    "build/bchd_eco1/src/rtl/engine_solver.sv",
    "build/bchd_eco1/src/rtl/engine_bm.sv",
    "build/bchd_eco1/src/rtl/engine_chien.sv",
    "build/bchd_eco1/src/rtl/engine_buffer.sv",
    "build/bchd_eco1/src/rtl/engine_output.sv",
    "build/bchd_eco1/src/rtl/bchd_engine.sv",
    "build/bchd_eco1/src/rtl/bchd_reset.sv",
    "build/bchd_eco1/src/rtl/bchd_ingress.sv",
    "build/bchd_eco1/src/rtl/bchd_distributor.sv",
    "build/bchd_eco1/src/rtl/bchd_skid.sv",
    "build/bchd_eco1/src/rtl/bchd_crossbar.sv",
    "build/bchd_eco1/src/rtl/bchd_reorder.sv",
    "build/bchd_eco1/src/rtl/bchd_ring.sv",
    "build/bchd_eco1/src/rtl/bchd_egress.sv",
    "build/bchd_eco1/src/rtl/bchd_regs.sv",
    "build/bchd_eco1/src/rtl/bchd.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.695, "target_ns": 8.695},
    {"port": "axi_clk", "period_ns": 17.39, "target_ns": 17.39}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "axi_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "bchd_tb",
    "files": ["build/bchd_eco1/src/tb/bchd_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": ["+test=workload", "+test=full_path", "+test=stalls", "+test=core_reset", "+test=axi_reset", "+test=registers",
                 "+test=errors", "+test=random +seed=1", "+test=random +seed=2", "+test=ordering", "+test=long",
                 "+test=deep_buffer"]
  },
  "spec": "build/bchd_eco1/src/doc/interface.rst",
  "model": "model/bch.py",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist", "bchd_engine"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/bchd/setup.tcl", "sdc": ["constraints/bchd/func.sdc"]},
  "goal": {"figure": "bench_mixed_cycles_per_sector", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Research and ASIC Implementation of the BCH Codec in a NAND Flash Controller"]}
}
