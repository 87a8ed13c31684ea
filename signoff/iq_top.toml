include = "signoff/iq_top.limits.toml"
design = "design.json"
