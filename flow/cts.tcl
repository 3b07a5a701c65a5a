# fec_slice clock tree
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set_thread_count $::env(THREADS)

# Read the design
read_db $results/5_place.odb
source flow/libraries.tcl
source flow/parasitics.tcl
read_sdc constraints/flow.sdc
set_dont_use $::env(PLACE_DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the SRAM clock pins off the tree
# The tree builder would put the fourteen macros on a separate macro tree,
# clocked well apart from the registers that feed and capture them, so they
# are hung on the register tree once it is built.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {[[$pin getNet] getName] ne "dsp_clk"} {
    error "[$inst getName] is clocked by [[$pin getNet] getName], not dsp_clk"
  }
  lappend sram_clocks $pin
  $pin disconnect
}
puts "CTS: [llength $sram_clocks] SRAM clock pins taken off the tree"

# Upsize the clock gates
# A gate drives its group of flops directly, and the weakest gate's slow and
# load-dependent edge spread the arrivals in the lanes by several tens of ps.
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_$::env(PRIMARY_VT)"} {
    $inst swapMaster [$db findMaster $::env(CTS_GATE_CELL)]
    incr gates
  }
}
puts "CTS: $gates clock gates upsized to $::env(CTS_GATE_CELL)"

# Move the clock gates to their registers
# The placer leaves half of the gates more than 20 um from the centre of the
# registers they drive, some over 100 um, and the tree below such a gate then
# arrives up to 100 ps late. Each gate is moved to that centre before the
# tree is built.
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm GCLK] getNet]
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count > 0} {
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    incr moved
  }
}
detailed_placement
puts "CTS: $moved clock gates moved to the centre of their registers"

# Build the trees
clock_tree_synthesis \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable \
  -balance_levels \
  -dont_use_dummy_load \
  -repair_clock_nets

# Join each SRAM to the register tree
# Each macro gets a buffer of its own beside its clock pin, fed from the net
# that drives the ungated leaf buffer nearest to the pin. The macro then sits
# one buffer below that point, level with the registers of that leaf.
proc clock_port {net} {
  set port [lindex [$net getBTerms] 0]
  if {$port ne ""} {
    return [$port getName]
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return ""
  }
  return [clock_port [[[$driver getInst] findITerm A] getNet]]
}
proc leaf_nets {block port} {
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        if {[clock_port $net] eq $port} {
          lappend leaves $net
        }
        break
      }
    }
  }
  return $leaves
}
set leaves [leaf_nets $block dsp_clk]
puts "CTS: [llength $leaves] ungated leaf nets on dsp_clk"
set sram_buffer [$db findMaster $::env(SRAM_CLOCK_BUFFER)]
foreach pin $sram_clocks {
  lassign [$pin getAvgXY] found pin_x pin_y
  set nearest ""
  set best 0
  foreach net $leaves {
    lassign [[$net getFirstOutput] getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $net
      set best $distance
    }
  }
  set leaf_buffer [[$nearest getFirstOutput] getInst]
  set feed [[$leaf_buffer findITerm A] getNet]
  set name [[$pin getInst] getName]
  regsub -all {[.\[\]]} $name _ stem
  set buffer [odb::dbInst_create $block $sram_buffer clkbuf_sram_$stem]
  set net [odb::dbNet_create $block clknet_sram_$stem]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net
  # Place the buffer just outside the macro, on the side of the pin
  set macro_box [[$pin getInst] getBBox]
  set x [expr {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2 ?
    [$macro_box xMin] - 2 * $dbu - [$sram_buffer getWidth] : [$macro_box xMax] + 2 * $dbu}]
  $buffer setLocation $x [expr {min($pin_y, [[$block getCoreArea] yMax] - 2 * $dbu)}]
  $buffer setPlacementStatus PLACED
  puts [format "CTS: %s clocked from %s through %s, %.1f um from the leaf driver" \
    $name [$feed getName] [$buffer getName] [expr {double($best) / $dbu}]]
}

# Legalize the tree
detailed_placement
global_connect
estimate_parasitics -placement

# Save the tree as built
write_db $results/6_1_tree.odb

# Balance the leaf groups
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source flow/clock_balance.tcl

# Reread the constraints on the built tree
# The port budgets count from the mean register clock arrival, which exists
# only once the tree is built, so the constraints are sourced again.
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Report the tree before repair
report_cts -out_file $reports/cts_tree.txt
foreach corner $::env(CORNERS) {
  report_clock_skew -setup -scenes $corner > $reports/cts_skew_$corner.txt
  report_clock_latency -scenes $corner > $reports/cts_latency_$corner.txt
}
puts "CTS: before repair"
report_worst_slack -max
report_worst_slack -min

# Repair slew, capacitance and fanout left by the tree
repair_design

# Repair setup at the slow corner and hold at both
repair_timing -setup -skip_gate_cloning -repair_tns 100 -setup_margin $::env(CTS_SETUP_MARGIN)
# The kit's hold buffers are free for this repair alone, because each gives
# two to three times the delay of the smallest plain buffer.
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN) -max_buffer_percent $::env(CTS_HOLD_BUFFER_PCT)
set_dont_use $::env(HOLD_CELLS)

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Report timing, area and Vt mix
set cells 0
set slvt 0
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
set report [open $reports/cts_summary.txt w]
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  puts $report [format "%s_wns_ps %.1f" $corner [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
  puts $report [format "%s_tns_ps %.1f" $corner [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
  puts $report [format "%s_hold_ps %.1f" $corner [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
puts $report [format "cells %d" $cells]
puts $report [format "utilization_pct %.1f" [expr {100.0 * [rsz::utilization]}]]
puts $report [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
close $report
puts [exec cat $reports/cts_summary.txt]
foreach corner $::env(CORNERS) {
  report_clock_skew -setup -scenes $corner >> $reports/cts_skew_$corner.txt
  report_clock_latency -scenes $corner >> $reports/cts_latency_$corner.txt
}
report_checks -path_delay max -scenes [lindex $::env(CORNERS) 0] -group_path_count 20 -sort_by_slack \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/cts_setup.txt
report_checks -path_delay min -scenes [lindex $::env(CORNERS) end] -group_path_count 20 -sort_by_slack \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_drv.txt
if {$slvt * 100.0 > $cells * $::env(SLVT_MAX_PCT)} {
  error "SLVT cells are [format %.1f [expr {100.0 * $slvt / $cells}]]% of the cells, over $::env(SLVT_MAX_PCT)%"
}

# Save
write_db $results/6_cts.odb
