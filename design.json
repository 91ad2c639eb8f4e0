{
  "top": "erft_aut",
  "files": [
    "rtl/aut_benes_routes.sv",
    "rtl/aut_reset_sync.sv",
    "rtl/aut_bit_sync.sv",
    "rtl/aut_clock_gate.sv",
    "rtl/aut_sram_1r1w.sv",
    "rtl/aut_cmd_queue.sv",
    "rtl/aut_regs.sv",
    "rtl/aut_request.sv",
    "rtl/aut_route.sv",
    "rtl/aut_benes.sv",
    "rtl/aut_tile_buffer.sv",
    "rtl/aut_out_stage.sv",
    "rtl/erft_aut.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.833, "target_ns": 0.833},
    {"port": "clk_cfg", "period_ns": 1.666, "target_ns": 1.666}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_cfg_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "erft_aut_tb",
    "files": ["tb/aut_scratchpad.sv", "tb/erft_aut_tb.sv"],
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
  "model": "model/aut_model.py",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/erft_aut_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
