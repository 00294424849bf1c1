{
  "top": "bchd",
  "files": [
    "rtl/engine_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/synchronizer.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/engine_input.sv",
    "rtl/engine_syndrome.sv",
    "rtl/engine_solver.sv",
    "rtl/engine_bm.sv",
    "rtl/engine_chien.sv",
    "rtl/engine_buffer.sv",
    "rtl/engine_output.sv",
    "rtl/bchd_engine.sv",
    "rtl/bchd_reset.sv",
    "rtl/bchd_ingress.sv",
    "rtl/bchd_distributor.sv",
    "rtl/bchd_skid.sv",
    "rtl/bchd_crossbar.sv",
    "rtl/bchd_reorder.sv",
    "rtl/bchd_ring.sv",
    "rtl/bchd_egress.sv",
    "rtl/bchd_regs.sv",
    "rtl/bchd.sv"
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
  "spec": "doc/interface.rst",
  "model": "model/bch.py",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist", "bchd_engine"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/bchd/setup.tcl", "sdc": ["constraints/bchd/func.sdc"]},
  "goal": {"figure": "bench_mixed_cycles_per_sector", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Research and ASIC Implementation of the BCH Codec in a NAND Flash Controller"]}
}
