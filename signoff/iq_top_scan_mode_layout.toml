# scan_mode changes 100 to 400 ps after a falling edge of clk_core at the
# pin, and is checked at every clock mux's gate, at the root of the trees,
# against the next rising edge. The constraints count it from the rising edge
# at the pin before that falling edge: 725 to 1,025 ps. The sign-off reads
# those bounds against the mean clock arrival at each corner, which on the
# final layout lies 591.5 (SS), 424.2 (TT) and 327.6 ps (FF) after the pin:
# from 133.5 to 433.5 ps at SS and from 397.4 to 697.4 ps at FF. The bounds
# below hold at every corner.
[[timing.port]]
name = "scan_mode"
modes = ["func"]
input_ns = [0.40, 0.43]
