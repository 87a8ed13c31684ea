{"top": "iq_slice",
 "files": ["rtl/iq_pkg.sv", "rtl/iq_clock_gate.sv", "rtl/iq_slice_match.sv", "rtl/iq_slice_source.sv", "rtl/iq_slice_entry.sv", "rtl/iq_slice_age.sv", "rtl/iq_slice_alloc.sv", "rtl/iq_slice.sv"],
 "inc": [],
 "clocks": [{"port": "clk", "period_ns": 1.25, "target_ns": 1.25}],
 "reset": {"port": "rst_n", "active": "low", "sync": true},
 "bench": {"top": "iq_slice_tb", "files": ["tb/iq_slice_tb.sv"], "inc": [], "data": [], "seconds": 10,
           "plusargs": ["+test=virus", "+test=basic,no_destination", "+test=local_gap", "+test=alloc,reused_entry",
                        "+test=remote,held_wake", "+test=replay", "+test=inflight", "+test=reset", "+test=shift",
                        "+test=random +seed=1", "+test=random +seed=2", "+test=random +seed=3"]},
 "spec": "doc/spec.rst", "model": "model/iq_model.py", "macros": [], "platform": "asap7",
 "flow": null,
 "goal": null, "lineage": {"kind": "own", "documents": []}}
