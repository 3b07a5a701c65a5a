# fec_slice scan insertion
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set_thread_count $::env(THREADS)

# Read the design
read_db $results/3_pdn.odb
source flow/libraries.tcl
source flow/parasitics.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]

# Swap every flop for its scan twin
# The platform's scan_replace does not serve ASAP7, so each DFFHQN is rebuilt
# as an SDFHx1 of the same Vt under the same name. Both drive QN with the
# inverse of the captured bit, so the functional netlist is unchanged.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx\d_ASAP7_75t_(\w+)$} [$master getName] -> vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx1_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "Scan: swapped $swapped flops"

# Place roughly for stitching
global_placement -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# Sort the flops by clock
# Each clock pin is traced back through clock gates and buffers to its port.
proc clock_port {net} {
  set port [lindex [$net getBTerms] 0]
  if {$port ne ""} {
    return [$port getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [clock_port [[$driver findITerm CLK] getNet]]
    }
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return [clock_port [[$driver findITerm A] getNet]]
    }
    error "clock net [$net getName] is driven by $master"
  }
  error "clock net [$net getName] has no driver"
}
set sync_prefixes {}
set listing [open $reports/sync_cells.txt]
foreach line [split [read $listing] "\n"] {
  if {$line ne ""} {
    lappend sync_prefixes "$line."
  }
}
close $listing
set flops {dsp_clk {} ring_clk {}}
set sync_flops {}
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $clock]} {
    error "flop [$inst getName] is clocked from $clock"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $clock [list $inst $x $y]
  foreach prefix $sync_prefixes {
    if {[string first $prefix [$inst getName]] == 0} {
      dict set sync_flops $inst 1
    }
  }
}

# Order flops along a serpentine
# Bands 6 um high are swept west to east and back, so that neighbours in a
# chain are neighbours on the die.
proc serpentine {entries band} {
  set keyed {}
  foreach entry $entries {
    lassign $entry inst x y
    set row [expr {$y / $band}]
    lappend keyed [list $inst $row [expr {$row % 2 ? -$x : $x}]]
  }
  return [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $entry 0}]
}

# Cut the chains
# Fifteen balanced chains take the DSP flops and chain 15 the ring flops.
set band [expr {6 * $dbu}]
set dsp_order [serpentine [dict get $flops dsp_clk] $band]
set ring_order [serpentine [dict get $flops ring_clk] $band]
set dsp_chains [expr {$::env(SCAN_CHAINS) - 1}]
set chains {}
set total [llength $dsp_order]
for {set i 0} {$i < $dsp_chains} {incr i} {
  set first [expr {$i * $total / $dsp_chains}]
  set last [expr {($i + 1) * $total / $dsp_chains - 1}]
  dict set chains $i [list dsp_clk [lrange $dsp_order $first $last]]
}
dict set chains $::env(SCAN_RING_CHAIN) [list ring_clk $ring_order]

# Remove drivers that nothing reads
proc remove_dead_driver {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    set driver [$iterm getInst]
  }
  set inputs {}
  if {$driver ne ""} {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dead_driver $input
  }
}

# Stitch the chains
# No chain may end on a synchronizer, because its flop would then also drive
# a port. The last other flop of such a chain moves to the end.
set report [open $reports/scan_chains.txt w]
puts $report "# chain, scan input, scan output, clock, flops; then the flops from scan input to scan output"
dict for {index chain} $chains {
  lassign $chain clock members
  set end [expr {[llength $members] - 1}]
  while {$end >= 0 && [dict exists $sync_flops [lindex $members $end]]} {
    incr end -1
  }
  if {$end < 0} {
    error "chain $index holds only synchronizer flops"
  }
  set members [concat [lreplace $members $end $end] [list [lindex $members $end]]]

  set input [$block findBTerm "scan_in\[$index\]"]
  set output [$block findBTerm "scan_out\[$index\]"]
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $input connect $net
  }
  foreach inst $members {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $net
    }
  }

  # Replace the tie-off on the scan output
  set tie_net [$output getNet]
  $output disconnect
  remove_dead_driver $tie_net
  $output connect $net

  puts $report "chain $index [$input getName] [$output getName] $clock [llength $members]"
  foreach inst $members {
    puts $report "  [string map {\\ {}} [$inst getName]]"
  }
  puts [format "Scan: chain %2d on %s, %d flops" $index $clock [llength $members]]
}
close $report

# Save
write_db $results/4_scan.odb
