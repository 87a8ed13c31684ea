{"top": "iq_slice",
 "files": [],
 "inc": [],
 "clocks": [{"port": "clk", "period_ns": 1.25, "target_ns": 1.25}],
 "reset": {"port": "rst_n", "active": "low", "sync": true},
 "bench": null,
 "spec": "doc/spec.rst", "model": "model/iq_model.py", "macros": [], "platform": "asap7",
 "flow": null,
 "goal": null, "lineage": {"kind": "own", "documents": []}}
