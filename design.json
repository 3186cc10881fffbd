{
  "top": "eq_slice",
  "files": [
    "rtl/eq_pkg.sv",
    "rtl/eq_tables_pkg.sv",
    "rtl/eq_binmul.sv",
    "rtl/eq_cfg.sv",
    "rtl/eq_cfg_round.sv",
    "rtl/eq_clk_gate.sv",
    "rtl/eq_clk_mux.sv",
    "rtl/eq_clk_owner.sv",
    "rtl/eq_cmul_booth.sv",
    "rtl/eq_cmul_csa.sv",
    "rtl/eq_cmul_dot.sv",
    "rtl/eq_cmul_sat.sv",
    "rtl/eq_coef_store.sv",
    "rtl/eq_corr.sv",
    "rtl/eq_delay.sv",
    "rtl/eq_egress.sv",
    "rtl/eq_fft_beats.sv",
    "rtl/eq_fft_colsum.sv",
    "rtl/eq_fft.sv",
    "rtl/eq_fft_cmul.sv",
    "rtl/eq_fft_split.sv",
    "rtl/eq_ifft_product.sv",
    "rtl/eq_ifft_split.sv",
    "rtl/eq_ifft_lane.sv",
    "rtl/eq_ifft_twiddle.sv",
    "rtl/eq_ifft.sv",
    "rtl/eq_ingress.sv",
    "rtl/eq_lms.sv",
    "rtl/eq_mlse.sv",
    "rtl/eq_mlse_engine.sv",
    "rtl/eq_mlse_lifo.sv",
    "rtl/eq_mlse_llr.sv",
    "rtl/eq_rst_sync.sv",
    "rtl/eq_slice.sv",
    "rtl/eq_spec_store.sv",
    "rtl/eq_sram_2p_32x46.sv",
    "rtl/eq_sram_2p_64x64.sv",
    "rtl/eq_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_a", "period_ns": 0.70731, "target_ns": 0.70731},
    {"port": "clk_b", "period_ns": 1.36533, "target_ns": 1.36533},
    {"port": "scan_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "eq_slice_tb",
    "files": ["tb/eq_slice_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=rate25",
      "+test=switch",
      "+test=packets",
      "+test=freeze",
      "+test=saturate",
      "+test=passthru",
      "+test=adapt",
      "+test=reset",
      "+test=framing",
      "+test=clocks"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/eq_model.py",
  "macros": ["fakeregfile_32x46", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/func_50g.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
