{
  "top": "veneer_chip",
  "files": ["rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "CLK",      "period_ns": 7.30,  "target_ns": 7.30},
    {"port": "SAMP_CLK", "period_ns": 16.29, "target_ns": 16.29},
    {"port": "SPI_SCK",  "period_ns": 50.0,  "target_ns": 50.0},
    {"port": "TEST_CLK", "period_ns": 10.0,  "target_ns": 10.0}
  ],
  "reset": {"port": "RST_N", "active": "low", "sync": false},
  "bench": {"top": "veneer_tb", "files": ["tb/bench_model_pkg.sv", "tb/veneer_tb.sv"], "inc": [], "data": ["tests/cases"], "seconds": 40,
            "defines": ["VENEER_CHIP"],
            "plusargs": ["+test=workload",
                         "+test=registers",
                         "+test=banks",
                         "+test=symbols",
                         "+test=loop",
                         "+test=overflow",
                         "+test=bist",
                         "+test=resets",
                         "+test=reset_sweep",
                         "+test=spi_frames",
                         "+test=slots +samp_ppm=250 +samp_phase_ns=3.7",
                         "+test=shift"]},
  "spec": "doc/specification.rst",
  "model": "model/veneer_model.py",
  "macros": ["veneer_core", "RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/chip/config.mk", "sdc": ["constraints/veneer_chip_func.sdc"]},
  "goal": {"figure": "bench_sample_msps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
