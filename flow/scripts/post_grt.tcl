# Slew repair with a margin after global route, then timing after global route and its repair
#
# The flow's repair after global route fixes slew against the global-route parasitics, which read
# lower than the extracted ones of the routed block: on the rebuild of run 11, pins at 262 to 308 ps
# here had 320 to 390 ps after extraction (up to 1.27 times as much), and the repair stage on the
# routed block can only swap threshold voltages, which left 110 pins over the 320 ps limit. Repairing
# here to 25% under the limit (240 ps) leaves room for that ratio. The new buffers are placed and
# routed incrementally, setup and hold are repaired again, and the route guides are written again.
source [file join [file dirname [info script]] corner_report.tcl]

set slew_margin 25
utl::info FLW 946 "slew repair after global route to $slew_margin% under the limit"
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew_margin.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 2 -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -setup_margin 2 -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew_timing.rpt
check_placement -verbose

estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
report_corners
report_check_types -max_slew -max_capacitance -violators -max_count 20
