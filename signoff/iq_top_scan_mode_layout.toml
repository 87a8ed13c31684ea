# scan_mode changes 100 to 400 ps after a falling edge of clk_core at the
# pin, and is checked at every clock mux's gate, at the root of the trees,
# against the next rising edge. The constraints count it from the rising edge
# at the pin before that falling edge: 725 to 1,025 ps. The sign-off reads
# those bounds against the mean clock arrival at each corner, which moves with
# the tree, so the bounds below are the part of the window that every corner
# shares, less a few picoseconds. On run t37 the mean arrival lies 601.6 (SS),
# 427.7 (TT) and 328.2 ps (FF) after the pin, so the window is 123.4 to
# 423.4 ps at SS and 396.8 to 696.8 ps at FF, and every corner shares 396.8 to
# 423.4 ps (t28: 395.2 to 419.8 ps). A tree whose arrivals move by more than
# about 10 ps needs new bounds.
[[timing.port]]
name = "scan_mode"
modes = ["func"]
input_ns = [0.40, 0.41]
