# LEAKAGE RECOVERY
# Paths with slack to spare give it back for leakage. Without this the
# buffers of the repairs on global routes leave over a quarter of the top's
# cells in SLVT. The flow's own recovery step stops on its power report when
# two corners are loaded, so it runs here.
log_cmd global_route -start_incremental
log_cmd repair_timing -recover_power 50 -verbose
log_cmd detailed_placement
log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_recovery.rpt
