{
  "top": "thrift_bf",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/bank_sram.sv",
    "rtl/delay_bank.sv",
    "rtl/stave_writer.sv",
    "rtl/beam_sequencer.sv",
    "rtl/stave_crossbar.sv",
    "rtl/beam_lane.sv",
    "rtl/beam_adder.sv",
    "rtl/beam_fifo.sv",
    "rtl/reg_port.sv",
    "rtl/thrift_bf.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 6.667, "target_ns": 6.667},
    {"port": "reg_clk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "thrift_bf_tb",
    "files": ["tb/thrift_bf_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +period_ns=6.667",
      "+test=vectors +period_ns=6.667",
      "+test=random +seed=1 +period_ns=6.667",
      "+test=backpressure +period_ns=6.667",
      "+test=tlast_reset +period_ns=6.667",
      "+test=coef_timing +period_ns=6.667",
      "+test=reg_phase +period_ns=6.667",
      "+test=reg_reset +period_ns=6.667",
      "+test=reg_reset_edge +period_ns=6.667",
      "+test=rst_reset,status_reset +period_ns=6.667",
      "+test=limits +period_ns=6.667",
      "+test=registers +period_ns=6.667"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/thrift_bf_model.py",
  "macros": ["RM_IHPSG13_1P_512x16_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config_g150.mk", "sdc": ["constraints/thrift_bf_func.sdc"]},
  "goal": {"figure": "bench_frame_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
