include = "signoff/iq_slice.limits.toml"
design = "designs/iq_slice.json"
