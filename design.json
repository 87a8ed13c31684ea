{"top": "iq_top",
 "files": [],
 "inc": [],
 "clocks": [{"port": "clk_core", "period_ns": 1.25, "target_ns": 1.25},
            {"port": "clk_fabric", "period_ns": 2.0, "target_ns": 2.0}],
 "reset": {"port": "rst_core_n", "active": "low", "sync": false},
 "more_resets": [{"port": "rst_fabric_n", "active": "low", "sync": false}],
 "bench": null,
 "spec": "doc/spec.rst", "model": "model/iq_model.py", "macros": [], "platform": "asap7",
 "flow": null,
 "goal": null, "lineage": {"kind": "own", "documents": []}}
