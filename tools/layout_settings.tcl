# NOISE CURES
# The layout tool sharpens edges on nets into and over hardened blocks, and on
# resets, against switching neighbours. No limit and no sign-off check reads
# crosstalk, and at the top these cures cost about 28,000 buffers
# (runs/placed_cells.rst). The slew, load and fanout repairs stay.
set_signoff_parts -noise_cures 0
