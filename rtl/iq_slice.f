rtl/iq_pkg.sv
rtl/iq_clock_gate.sv
rtl/iq_slice_match.sv
rtl/iq_slice_source.sv
rtl/iq_slice_entry.sv
rtl/iq_slice_age.sv
rtl/iq_slice_alloc.sv
rtl/iq_slice.sv
