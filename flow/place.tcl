# fec_slice placement
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set_thread_count $::env(THREADS)

# Read the design
read_db $results/4_scan.odb
source flow/libraries.tcl
source flow/parasitics.tcl
read_sdc constraints/flow.sdc
set_dont_use $::env(PLACE_DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Stop on unconstrained endpoints
check_setup -verbose > $reports/place_check_setup.txt
set listing [open $reports/place_check_setup.txt]
set findings [string trim [read $listing]]
close $listing
if {$findings ne ""} {
  error "check_setup found problems:\n$findings"
}

# Buffer the ports
buffer_ports

# Keep the readers of the bit columns east of them
# The west-facing pins of bit column c2 draw the logic that reads it into the
# free region west of the column, and its nets then cross both bit columns on
# M6, the only east-west layer over a macro. A partial blockage over that
# region, from the west reliability columns to a channel in front of the c2
# pins, keeps it to the write-bus pipeline and the ring node. It is removed
# before legalization, which would treat it as a hard blockage.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [[$block getDieArea] xMax]
set region_west 0
set region_east $die_width
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[string match u_rel_* [$inst getName]] && [$box xMax] < $die_width / 3} {
    set region_west [expr {max($region_west, [$box xMax])}]
  }
  if {[string match u_bits_c2_* [$inst getName]]} {
    set region_east [expr {min($region_east, [$box xMin])}]
  }
}
set core [$block getCoreArea]
set region [list [expr {double($region_west) / $dbu + $::env(MACRO_HALO)}] [expr {double([$core yMin]) / $dbu}] \
  [expr {double($region_east) / $dbu - $::env(READER_CHANNEL)}] [expr {double([$core yMax]) / $dbu}]]
create_blockage -region $region -max_density $::env(READER_REGION_DENSITY)
puts "Place: partial blockage of $::env(READER_REGION_DENSITY)% over $region"

# Place globally
set routability [expr {$::env(ROUTABILITY_DRIVEN) ? "-routability_driven" : ""}]
global_placement -timing_driven {*}$routability -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] == $::env(READER_REGION_DENSITY)} {
    odb::dbBlockage_destroy $blockage
  }
}
estimate_parasitics -placement

# Repair slew, capacitance and fanout
repair_design

# Repair setup at the slow corner
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Report timing and area
set report [open $reports/place_summary.txt w]
set block [ord::get_db_block]
set cells 0
set slvt 0
set core_area [expr {[[$block getCoreArea] area] / pow([$block getDbUnitsPerMicron], 2)}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set die [$block getDieArea]
puts $report [format "die_um %.3f x %.3f" [expr {[$die dx] / 1000.0}] [expr {[$die dy] / 1000.0}]]
puts $report [format "wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $report [format "cells %d" $cells]
puts $report [format "utilization_pct %.1f" [expr {100.0 * [rsz::utilization]}]]
puts $report [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
close $report
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/place_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_drv.txt

# Save
write_db $results/5_place.odb
write_def $results/5_place.def
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} $reports/place.png
