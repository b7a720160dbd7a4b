# PARASITICS OF THE ROUTES
# The routes stay in this session only, so their estimate is written out for the stage report,
# one file a corner (5_1_grt_slow.spef and 5_1_grt_fast.spef).
estimate_parasitics -global_routing -spef_file $::env(RESULTS_DIR)/5_1_grt.spef
