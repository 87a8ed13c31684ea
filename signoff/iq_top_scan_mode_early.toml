# scan_mode changes 100 to 400 ps after a falling edge of clk_core at the
# pin, and the constraints count it from the rising edge at the pin before
# that falling edge: 725 to 1,025 ps. Before the clock tree the sign-off
# reads those bounds as written, against the ideal clock. The entry for the
# layout, against the mean clock arrival, is signoff/iq_top_scan_mode_layout.toml.
[[timing.port]]
name = "scan_mode"
modes = ["func"]
input_ns = [0.725, 1.025]
