{
  "top": "erft_aut",
  "files": [
    "releases/1.1/rtl/aut_benes_routes.sv",
    "releases/1.1/rtl/aut_reset_sync.sv",
    "releases/1.1/rtl/aut_bit_sync.sv",
    "releases/1.1/rtl/aut_clock_gate.sv",
    "releases/1.1/rtl/aut_sram_1r1w.sv",
    "releases/1.1/rtl/aut_cmd_queue.sv",
    "releases/1.1/rtl/aut_regs.sv",
    "releases/1.1/rtl/aut_request.sv",
    "releases/1.1/rtl/aut_route.sv",
    "releases/1.1/rtl/aut_benes.sv",
    "releases/1.1/rtl/aut_tile_buffer.sv",
    "releases/1.1/rtl/aut_out_stage.sv",
    "releases/1.1/rtl/erft_aut.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.943, "target_ns": 0.943},
    {"port": "clk_cfg", "period_ns": 1.886, "target_ns": 1.886}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_cfg_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "erft_aut_tb",
    "files": ["releases/1.1/tb/aut_scratchpad.sv", "releases/1.1/tb/erft_aut_tb.sv"],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=elements +seed=1",
      "+test=stalls +seed=2",
      "+test=errors +seed=3",
      "+test=limbs7 +seed=4",
      "+test=queue +seed=5",
      "+test=axi +seed=6",
      "+test=reset_core +seed=7",
      "+test=reset_cfg +seed=8",
      "+test=reset_both +seed=9",
      "+test=random +seed=10",
      "+test=random +seed=11"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "releases/1.1/model/aut_model.py",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "releases/1.1/flow/config.mk", "sdc": ["releases/1.1/constraints/erft_aut_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
