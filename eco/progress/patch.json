{
  "top": "aut_progress_patch",
  "files": ["eco/progress/aut_progress_patch.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.943, "target_ns": 0.943}
  ],
  "flow": {"config": "flow/config.mk", "sdc": ["eco/progress/aut_progress_patch.sdc"]}
}
