{
  "top": "aut_progress_patch",
  "files": ["releases/1.1/eco/progress/aut_progress_patch.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.943, "target_ns": 0.943}
  ],
  "flow": {"config": "releases/1.1/flow/config.mk", "sdc": ["releases/1.1/eco/progress/aut_progress_patch.sdc"]}
}
