# scan_mode changes 100 to 400 ps after a falling edge of clk_core at the
# pin, and is checked at every clock mux's gate, at the root of the trees,
# against the next rising edge. The constraints count it from the rising edge
# at the pin before that falling edge: 725 to 1,025 ps. The sign-off reads
# those bounds against the mean clock arrival at each corner, which moves with
# the tree, so the bounds below are the part of the window that every corner
# shares, less a few picoseconds. On run t28 the mean arrival lies 605.2 (SS),
# 430.5 (TT) and 329.8 ps (FF) after the pin, so the window is 119.8 to
# 419.8 ps at SS and 395.2 to 695.2 ps at FF, and every corner shares 395.2 to
# 419.8 ps (t27: 397.4 to 433.5 ps). A tree whose arrivals move by more than
# about 10 ps needs new bounds.
[[timing.port]]
name = "scan_mode"
modes = ["func"]
input_ns = [0.40, 0.41]
