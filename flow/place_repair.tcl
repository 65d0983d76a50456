# The stock detailed placement reads the kit's wire model again, so the
# fitted one is restored ahead of the repair.
source $::env(LAYER_PARASITICS_FILE)

# Setup repair on the legal placement, ahead of the clock tree, so that the
# tree and the post-tree repair start from paths that are close to closing.
# Hold waits for the tree, since clocks are still ideal here.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_tns
