# fec_slice finishing
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set_thread_count $::env(THREADS)

# Read the design
read_db $results/7_route.odb
source flow/libraries.tcl
source flow/parasitics.tcl
set block [ord::get_db_block]

# Fill the rows
# Only filler cells go in after routing, because the decap cells carry M1
# shapes that the routed wires do not avoid.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# Write the layout views
# The database and DEF are written before extraction, which drops the
# router's patches from the session.
write_db $results/final.odb
write_def $results/final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $results/final.v

# Extract parasitics
# The kit has one set of extraction rules, read at both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $results/final.spef
}

# Read the functional constraints on the built tree
set ::clock_tree_built 1
read_sdc $::env(FINAL_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $results/final.sdc

# Report final timing, area and Vt mix
# Utilization counts cells, taps and macros over the core, without fill.
set cells 0
set slvt 0
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set report [open $reports/final_summary.txt w]
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  puts $report [format "%s_wns_ps %.1f" $corner [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
  puts $report [format "%s_tns_ps %.1f" $corner [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
  puts $report [format "%s_hold_ps %.1f" $corner [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  puts $report [format "%s_hold_tns_ps %.1f" $corner [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}
puts $report [format "cells %d" $cells]
set core_area [expr {[[$block getCoreArea] area] / ($dbu * $dbu)}]
puts $report [format "utilization_pct %.1f" [expr {100.0 * $area / $core_area}]]
puts $report [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
close $report
puts [exec cat $reports/final_summary.txt]
set slow [lindex $::env(CORNERS) 0]
set fast [lindex $::env(CORNERS) end]
report_checks -path_delay max -scenes $slow -group_path_count 20 -sort_by_slack \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/final_setup.txt
report_checks -path_delay min -scenes $fast -group_path_count 20 -sort_by_slack \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_drv.txt
report_design_area
