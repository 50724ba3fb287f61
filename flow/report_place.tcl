source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/rmac_place.rpt

# SETUP AND HOLD
report_wns > $report
report_tns >> $report
report_worst_slack -min >> $report

# TEN WORST ENDPOINTS AT THE SLOW CORNER
set out [open $report a]
set paths [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -corner slow]
foreach path $paths {
  puts $out [format "%8.1f  %-60s %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $out

# PATH DETAIL
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -corner slow \
  -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/rmac_place_paths.rpt

# AREA AND CONGESTION
report_design_area
report_design_area_metrics
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_iterations 10 -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/rmac_place_congestion.rpt
