{
  "top": "trigger_engine",
  "files": [
    "rtl/trigger_engine_pkg.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_256x32.sv",
    "rtl/apb_bridge.sv",
    "rtl/config_registers.sv",
    "rtl/header_intake.sv",
    "rtl/tag_table.sv",
    "rtl/timeout_scanner.sv",
    "rtl/event_broadcast.sv",
    "rtl/trigger_condition.sv",
    "rtl/trigger_sequencer.sv",
    "rtl/trigger_prescaler.sv",
    "rtl/summary_fifo.sv",
    "rtl/trigger_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 12.5, "target_ns": 12.5},
    {"port": "apb_clk", "period_ns": 25.0, "target_ns": 25.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "apb_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "trigger_engine_tb",
    "files": ["tb/trigger_engine_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload +seed=1", "+test=cases +seed=2", "+test=table +seed=3", "+test=timeout +seed=4", "+test=sequencer +seed=5", "+test=fifo +seed=6", "+test=conditions +seed=7", "+test=registers +seed=8", "+test=random +seed=9", "+test=reset_core +seed=10", "+test=reset_apb +seed=11", "+test=reset_both +seed=12"]
  },
  "spec": "doc/interface.rst",
  "model": "model/trigger_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/trigger_engine.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
