rtl/iq_sync.sv
rtl/iq_clock_mux.sv
rtl/iq_clock_mux_async.sv
rtl/iq_lockup.sv
rtl/iq_top_test.sv
rtl/iq_top_dispatch.sv
rtl/iq_top_credit.sv
rtl/iq_top_relay.sv
rtl/iq_top_issue.sv
rtl/iq_top_load.sv
rtl/iq_top_ahb.sv
rtl/iq_top_regs.sv
rtl/iq_top.sv
