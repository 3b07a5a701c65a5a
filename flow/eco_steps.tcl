# fec_slice incremental placement and routing

# Read the routed database with sign-off's parasitics
# Fillers come out first, because the estimator counts their supply pins as
# changed nets and then refuses any repair (EST-0104). Each corner takes the
# SPEF that sign-off extracted for it, so that the repair starts from
# sign-off's own figures. The placement estimate goes in first and the SPEF
# over it, so that a net the repair changes is estimated again while every
# other net keeps its extracted parasitics.
proc eco_read_design {database spef_dir sdc} {
  read_db $database
  remove_fillers
  source flow/libraries.tcl
  source flow/parasitics.tcl
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    puts "ECO: reading $spef_dir/$corner.spef"
    read_spef -corner $corner $spef_dir/$corner.spef
  }
  set ::clock_tree_built 1
  uplevel #0 [list read_sdc $sdc]
  set_propagated_clock [all_clocks]

  # Stop when the SPEF does not belong to the database
  # An output without loads has no wires to extract, so only drivers of
  # loaded nets count.
  tee -variable annotation -quiet {report_parasitic_annotation -report_unannotated}
  set missing {}
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ partially} $line]} {
      set partial 1
    } elseif {[regexp {^Found } $line]} {
      set partial 0
    } elseif {[regexp {^\s+(\S+)$} $line match name]} {
      set loads 1
      set pin [get_pins -quiet $name]
      if {[llength $pin] == 1} {
        set net [get_nets -quiet -of_objects $pin]
        set loads 0
        if {$net ne "" && $net ne "NULL"} {
          set loads [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
        }
      }
      if {$partial || $loads > 0} {
        lappend missing $name
      }
    } elseif {[string trim $line] ne ""} {
      error "unexpected line in the annotation report: $line"
    }
  }
  if {[llength $missing] > 0} {
    error "the parasitics in $spef_dir do not cover $database, [llength $missing] loaded drivers\
      unannotated, first [lindex $missing 0]"
  }
}

# Record the time and peak memory of a step
# The kernel's peak resident size is cleared after each step, so that each
# figure belongs to its own step.
set ::eco_steps {}
set ::eco_step_start [clock seconds]
proc eco_step {name} {
  set peak 0
  set status [open /proc/self/status]
  foreach line [split [read $status] "\n"] {
    if {[regexp {^VmHWM:\s+(\d+)} $line match kilobytes]} {
      set peak [expr {$kilobytes / 1048576.0}]
    }
  }
  close $status
  set clear [open /proc/self/clear_refs w]
  puts $clear 5
  close $clear
  set seconds [expr {[clock seconds] - $::eco_step_start}]
  lappend ::eco_steps $name $seconds $peak
  puts [format "ECO: step \"%s\" took %d s, peak %.1f GB" $name $seconds $peak]
  set ::eco_step_start [clock seconds]
}

# Name the typical corner
proc eco_typical_corner {} {
  if {"TT" in $::env(CORNERS)} {
    return TT
  }
  return [lindex $::env(CORNERS) 0]
}

# List the slew at each register clock pin at one corner
proc eco_clock_pin_slews {corner} {
  set scenes [list [sta::find_scene $corner]]
  set slews {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set worst 0.0
    foreach vertex [$pin vertices] {
      foreach edge {rise fall} {
        set slew [$vertex slew_scenes_string $edge $scenes max 0 3]
        if {$slew > $worst} {
          set worst $slew
        }
      }
    }
    lappend slews $pin $worst
  }
  return $slews
}

# Measure timing, electrical and clock-pin figures at each corner
proc eco_figures {label} {
  set figures [dict create]
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    dict set figures ${corner}_setup_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
    dict set figures ${corner}_setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
    dict set figures ${corner}_hold_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
    dict set figures ${corner}_hold_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
    set endpoints [dict create]
    foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max -0.001] {
      dict set endpoints [get_full_name [[$path vertex] pin]] 1
    }
    dict set figures ${corner}_hold_endpoints [dict size $endpoints]

    # Count the slew, capacitance and fanout violators
    tee -variable checks -quiet [list report_check_types -max_slew -max_capacitance -max_fanout \
                                   -violators -scenes $corner -digits 1]
    foreach kind {slew capacitance fanout} {
      dict set figures ${corner}_max_${kind}_pins 0
      dict set figures ${corner}_max_${kind}_worst -
    }
    set kind ""
    foreach line [split $checks "\n"] {
      if {[regexp {^max (slew|capacitance|fanout)} $line match found]} {
        set kind $found
      } elseif {[regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+) \(VIOLATED\)} $line match pin limit value slack]} {
        if {$kind eq ""} {
          error "unexpected line in the electrical report: $line"
        }
        if {[dict get $figures ${corner}_max_${kind}_worst] eq "-"} {
          dict set figures ${corner}_max_${kind}_worst $value
        }
        dict incr figures ${corner}_max_${kind}_pins
      }
    }
  }

  # Measure the clock-pin slew at the typical corner
  set typical [eco_typical_corner]
  set worst 0.0
  set over 0
  foreach {pin slew} [eco_clock_pin_slews $typical] {
    set worst [expr {max($worst, $slew)}]
    if {$slew > $::env(ECO_CLOCK_SLEW_LIMIT_PS)} {
      incr over
    }
  }
  dict set figures ${typical}_clock_pin_slew_ps [format %.1f $worst]
  dict set figures ${typical}_clock_pins_over_limit $over
  puts "ECO: $label $figures"
  return $figures
}

# List the pins of a signal net
proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Record the masters, places and net pins before an edit
proc eco_snapshot {} {
  set block [ord::get_db_block]
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set nets [$net getName] [eco_net_pins $net]
  }
  return [dict create cells $cells nets $nets]
}

# Open an edit of the routed database
# Incremental global routing is left off. Its end reroutes congested nets
# that the edit never touched and removes their wires too, and
# flow/eco_route.py routes the changed nets globally anyway.
proc eco_begin {} {
  set ::eco_before [eco_snapshot]
  puts "ECO: [dict size [dict get $::eco_before cells]] instances and\
    [dict size [dict get $::eco_before nets]] signal nets before the edit"
}

# Sort the instances into added, removed, resized and moved ones
proc eco_cell_changes {} {
  set before [dict get $::eco_before cells]
  set added {}
  set resized {}
  set moved {}
  set present [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $before $name]} {
      lappend added $name
      continue
    }
    lassign [dict get $before $name] master x y orient
    if {[[$inst getMaster] getName] ne $master} {
      lappend resized $name
    } elseif {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
      lappend moved $name
    }
  }
  set removed {}
  foreach name [dict keys $before] {
    if {![dict exists $present $name]} {
      lappend removed $name
    }
  }
  return [dict create added $added removed $removed resized $resized moved $moved]
}

# Legalize only the new and resized cells
# Every other placed cell is locked during legalization and placed again
# after it, so that no routed neighbour moves.
proc eco_place {} {
  set before [dict get $::eco_before cells]
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} {
      continue
    }
    lassign [dict get $before $name] master x y orient
    if {[[$inst getMaster] getName] eq $master && [$inst getLocation] eq [list $x $y]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  # Resized cells of the clock tree are FIRM, which the legalizer leaves
  # where they are: they take PLACED for the legalization and FIRM again
  # after it.
  set firm {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "FIRM" && [dict exists $before $name] &&
        [[$inst getMaster] getName] ne [lindex [dict get $before $name] 0]} {
      $inst setPlacementStatus PLACED
      lappend firm $inst
    }
  }
  puts "ECO: [llength $locked] cells locked and [llength $firm] resized FIRM cells freed for legalization"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $firm {
    $inst setPlacementStatus FIRM
  }
  check_placement -verbose
}

# Find the nets whose pins changed or moved
proc eco_changed_nets {changes} {
  set before [dict get $::eco_before nets]
  set block [ord::get_db_block]
  set touched [dict create]
  foreach name [concat [dict get $changes resized] [dict get $changes moved] [dict get $changes added]] {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [eco_net_pins $net]} {
      dict set touched $name 1
    }
  }
  return [dict keys $touched]
}

# Hand the changed nets to the router
# The changed nets lose their wires, and the database is written for
# flow/eco_route.py, which routes every net without wires.
proc eco_unroute {nets database} {
  set block [ord::get_db_block]
  set unrouted 0
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr unrouted
    }
  }
  puts "ECO: wires removed from $unrouted of [llength $nets] changed nets"
  write_db $database
  return $unrouted
}

# Fill the rows, connect the supplies and write the layout views
# The database and DEF are written before extraction, which drops the
# router's patches from the session.
proc eco_write_views {stem} {
  filler_placement $::env(FILL_CELLS)
  check_placement -verbose
  global_connect
  write_db $stem.odb
  write_def $stem.def
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $stem.v

  # Extract parasitics
  # The kit has one set of extraction rules, read at every corner.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $stem.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $stem.spef
  }
}
