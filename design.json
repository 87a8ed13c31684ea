{"top": "iq_top",
 "files": ["rtl/iq_pkg.sv",
           "rtl/iq_clock_gate.sv",
           "rtl/iq_slice_match.sv",
           "rtl/iq_slice_source.sv",
           "rtl/iq_slice_entry.sv",
           "rtl/iq_slice_age.sv",
           "rtl/iq_slice_alloc.sv",
           "rtl/iq_slice.sv",
           "rtl/iq_sync.sv",
           "rtl/iq_clock_mux.sv",
           "rtl/iq_clock_mux_async.sv",
           "rtl/iq_lockup.sv",
           "rtl/iq_top_test.sv",
           "rtl/iq_top_dispatch.sv",
           "rtl/iq_top_credit.sv",
           "rtl/iq_top_relay.sv",
           "rtl/iq_top_issue.sv",
           "rtl/iq_top_load.sv",
           "rtl/iq_top_ahb.sv",
           "rtl/iq_top_regs.sv",
           "rtl/iq_top.sv"],
 "inc": [],
 "clocks": [{"port": "clk_core", "period_ns": 1.25, "target_ns": 1.25},
            {"port": "clk_fabric", "period_ns": 2.0, "target_ns": 2.0}],
 "reset": {"port": "rst_core_n", "active": "low", "sync": false},
 "more_resets": [{"port": "rst_fabric_n", "active": "low", "sync": false}],
 "bench": {"top": "iq_top_tb",
           "files": ["tb/iq_top_tb_pkg.sv", "tb/iq_top_tb_model.sv", "tb/iq_top_tb.sv"],
           "inc": [], "data": [], "seconds": 40, "timescale": "1ns/1ps",
           "plusargs": ["+test=sustained", "+test=peak,hit_edge,completion_queue", "+test=chains,load_wakes", "+test=replay,stale_slot,cancelled_loads,deep_miss",
                        "+test=steer,no_destination,refill", "+test=done_race,ready_window", "+test=reset_core", "+test=reset_fabric",
                        "+test=ahb", "+test=virus", "+test=shift", "+test=random +seed=1"]},
 "spec": "doc/spec.rst", "model": "model/iq_model.py", "macros": ["iq_slice"], "platform": "asap7",
 "flow": null,
 "goal": null, "lineage": {"kind": "own", "documents": []}}
