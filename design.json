{
  "top": "whistler_lss",
  "files": [],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.25, "target_ns": 1.25}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "axi_rst_n", "active": "low", "sync": false}],
  "bench": {"top": "whistler_lss_tb", "files": ["tb/whistler_lss_tb.sv"], "inc": [], "data": ["tests/cases/*.hex"],
            "seconds": 40, "plusargs": []},
  "spec": "doc/spec.rst",
  "model": "model/lss_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeram7_64x256", "fakeregfile_64x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/whistler_lss_func.sdc", "constraints/whistler_lss_shift.sdc"]},
  "goal": {"figure": "bench_test_interval_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Multi-precision Function Interpolator for Multimedia Applications, chapter 3"]}
}
