{
  "top": "ocd_engine",
  "files": [
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/macro_gate_check.sv",
    "rtl/read_write_check.sv",
    "rtl/clock_divider.sv",
    "rtl/atlas_bank_ram.sv",
    "rtl/context_map_ram.sv",
    "rtl/prob_state_ram.sv",
    "rtl/bitstream_frontend.sv",
    "rtl/arith_decoder.sv",
    "rtl/neighbor_atlas.sv",
    "rtl/pattern_former.sv",
    "rtl/bin_lane.sv",
    "rtl/lookahead_window.sv",
    "rtl/occupancy_output.sv",
    "rtl/axil_regs.sv",
    "rtl/ocd_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.176, "target_ns": 1.176}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "axil_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "ocd_tb",
    "files": ["tb/models/fakeregfile_128x64.sv", "tb/models/fakeregfile_64x64.sv", "tb/models/fakeram7_256x32.sv",
              "tb/models/ICGx2_ASAP7_75t_L.sv", "tb/ocd_tb.sv"],
    "inc": [],
    "timescale": "1ns/1ps",
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=tree", "+test=stalls +seed=1", "+test=stalls +seed=2 +axiphase=1",
                 "+test=tkeep", "+test=underrun", "+test=hazards", "+test=axil", "+test=phase +axiphase=1",
                 "+test=resets +seed=3", "+test=resets +seed=4 +axiphase=1", "+test=small_large"]
  },
  "spec": "doc/specification.rst",
  "model": "model/ocd_model.py",
  "macros": ["fakeram7_256x32", "fakeregfile_128x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/ocd_engine.func.sdc"]},
  "goal": {"figure": "bench_cycles_per_node", "claimed": 8.0},
  "lineage": {"kind": "own", "documents": []}
}
