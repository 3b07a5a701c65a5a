# fec_slice functional ECO
set reports $::env(REPORTS_DIR)
set stem $::env(ECO_STEM)
set prefix $::env(ECO_NAME)
set_thread_count $::env(THREADS)
source flow/eco_steps.tcl
file mkdir $reports
set started [clock seconds]

# Read the start database
# Fillers come out first, so that the new cells find free sites.
read_db $::env(ECO_DB)
remove_fillers
source flow/libraries.tcl
source flow/parasitics.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
eco_step "read the start database"

# Open the edit
eco_begin
eco_step "open the edit"

# Read the revision's netlist
set revision_cells [dict create]
set revision_ports [dict create]
proc netlist_cell {name master pins} {
  dict set ::revision_cells $name [list $master $pins]
}
proc netlist_port {name direction net} {
  dict set ::revision_ports $name [list $direction $net]
}
source $::env(ECO_NETLIST)

# Find the driver of every net in the revision
set outputs [dict create]
set revision_drivers [dict create]
dict for {name cell} $revision_cells {
  lassign $cell master_name pins
  if {![dict exists $outputs $master_name]} {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "the revision uses $master_name, which the database does not know"
    }
    set names {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "OUTPUT"} {
        lappend names [$mterm getName]
      }
    }
    dict set outputs $master_name $names
  }
  foreach {pin net} $pins {
    if {$pin in [dict get $outputs $master_name]} {
      dict set revision_drivers $net [list cell $name $pin]
    }
  }
}
dict for {name port} $revision_ports {
  lassign $port direction net
  if {$direction eq "INPUT"} {
    dict set revision_drivers $net [list port $name]
  }
}
puts "ECO: [dict size $revision_cells] cells in $::env(ECO_SYNTH)"
eco_step "read the revision's netlist"

# Sort cells into registers, clock gates, macros and logic
proc cell_kind {master_name} {
  set master [$::db findMaster $master_name]
  if {[$master isBlock]} {
    return macro
  }
  if {[string match ICG* $master_name]} {
    return gate
  }
  if {[$master isSequential]} {
    return register
  }
  return logic
}

# Strip the flop type that synthesis appends to a register's name
proc register_name {name} {
  regsub {\$_[A-Z0-9_]+$} $name {} register
  return $register
}

# Match a register against a pattern in which only * is special
proc register_matches {pattern register} {
  set expression [string map {\\* .*} [regsub -all {[][\\.+?^$(){}|*]} $pattern {\\&}]]
  return [regexp "^$expression\$" [string map {\\ {}} $register]]
}

# Index the registers of both netlists by name
set database_registers [dict create]
foreach inst [$block getInsts] {
  if {[cell_kind [[$inst getMaster] getName]] eq "register"} {
    dict set database_registers [register_name [$inst getName]] $inst
  }
}
set revision_registers [dict create]
dict for {name cell} $revision_cells {
  if {[cell_kind [lindex $cell 0]] eq "register"} {
    dict set revision_registers [register_name $name] $name
  }
}
set removed {}
dict for {register inst} $database_registers {
  if {![dict exists $revision_registers $register]} {
    lappend removed [$inst getName]
  }
}
if {[llength $removed] > 0} {
  error "the revision has no register for [llength $removed] flops of the database, first [lindex $removed 0]"
}

# Collect the changed and the new registers
set new_registers {}
set changed_registers {}
dict for {register name} $revision_registers {
  if {![dict exists $database_registers $register]} {
    lappend new_registers $register
  }
}
foreach pattern $::env(ECO_REGISTERS) {
  set found 0
  dict for {register name} $revision_registers {
    if {[register_matches $pattern $register]} {
      if {[dict exists $database_registers $register]} {
        lappend changed_registers $register
      }
      set found 1
    }
  }
  if {!$found} {
    error "no register of the revision matches $pattern"
  }
}
puts "ECO: [llength $changed_registers] changed registers: [string map {\\ {}} $changed_registers]"
puts "ECO: [llength $new_registers] new registers: [string map {\\ {}} $new_registers]"
if {[llength $changed_registers] + [llength $new_registers] == 0} {
  error "the revision changes no register"
}

# Trace a clock pin of the revision to its port or clock gate
proc revision_clock_source {net} {
  if {![dict exists $::revision_drivers $net]} {
    error "clock net $net of the revision has no driver"
  }
  lassign [dict get $::revision_drivers $net] kind name pin
  if {$kind eq "port"} {
    return $name
  }
  lassign [dict get $::revision_cells $name] master pins
  if {[string match ICG* $master]} {
    return $name
  }
  if {[string match BUF* $master]} {
    return [revision_clock_source [dict get $pins A]]
  }
  error "clock net $net of the revision is driven by $master"
}

# Trace a clock pin of the database through the tree to its port or gate
set database_sources [dict create]
proc database_clock_source {net} {
  set name [$net getName]
  if {[dict exists $::database_sources $name]} {
    return [dict get $::database_sources $name]
  }
  set port [lindex [$net getBTerms] 0]
  if {$port ne ""} {
    set source [$port getName]
  } else {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "clock net $name has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      # A leaf clone stands for the gate of its name
      regsub {_leaf[0-9]+$} [$inst getName] {} source
    } elseif {[string match BUF* $master]} {
      set source [database_clock_source [[$inst findITerm A] getNet]]
    } else {
      error "clock net $name is driven by $master"
    }
  }
  dict set ::database_sources $name $source
  return $source
}

# Check that no changed register moves to another clock or gate
foreach register $changed_registers {
  set name [dict get $revision_registers $register]
  set revision_source [revision_clock_source [dict get [lindex [dict get $revision_cells $name] 1] CLK]]
  set inst [dict get $database_registers $register]
  set database_source [database_clock_source [[$inst findITerm CLK] getNet]]
  if {$revision_source ne $database_source} {
    error "register $register is clocked from $revision_source in the revision and from $database_source in the database"
  }
}

# Create the new flops
# Each is the scan flop of its Vt, as scan insertion made every other flop,
# and keeps the name that synthesis gave it.
set new_cells {}
set new_flops {}
set count 0
set created_nets [dict create]
proc new_net {} {
  set net [odb::dbNet_create $::block "${::prefix}_net_[incr ::count]"]
  dict set ::created_nets [$net getName] 1
  return $net
}
foreach register $new_registers {
  set name [dict get $revision_registers $register]
  lassign [dict get $revision_cells $name] master pins
  if {![regexp {^DFFHQNx\d_ASAP7_75t_(\w+)$} $master -> vt]} {
    error "new register $register is a $master, which has no scan twin in the flow"
  }
  set inst [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_$vt] $name]
  [$inst findITerm QN] connect [new_net]
  dict set database_registers $register $inst
  lappend new_cells $inst
  lappend new_flops $inst
}

# List a net and the copies of it that buffers drive
proc buffered_copies {net} {
  set copies [list $net]
  for {set i 0} {$i < [llength $copies]} {incr i} {
    foreach iterm [[lindex $copies $i] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUFx* [[$inst getMaster] getName]] || [$inst getPlacementStatus] eq "NONE"} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [llength [$output getBTerms]] == 0} {
        lappend copies $output
      }
    }
  }
  return $copies
}

# Name the function of a cell, without its size and Vt
proc cell_function {master_name} {
  regsub {x[0-9p]+f?_ASAP7_75t_[A-Z]+$} $master_name {} function
  return $function
}

# Take a port's input behind its buffers
# The base buffers every input port, and hold repair may put delay cells
# there too; sign-off wants no logic on a port's own net. A cone input that
# is a port is therefore taken from the end of the chain of single buffers
# and delay cells that the port drives, where the base's own logic reads it.
proc buffered_port_net {net} {
  while {1} {
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks] != 1} {
      return $net
    }
    set inst [[lindex $sinks 0] getInst]
    set master [[$inst getMaster] getName]
    if {[cell_kind $master] ne "logic" || ![regexp {^(BUF|HB[1-4])$} [cell_function $master]]} {
      return $net
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [llength [$output getBTerms]] > 0} {
      return $net
    }
    set net $output
  }
}

# Find a cell of the database that computes a net of the revision
# A cell of the same function whose inputs carry the same signals, directly
# or through buffers, serves as it is, so that logic the base already has,
# such as the inverted copy of a register, is not built twice.
proc matching_net {name} {
  lassign [dict get $::revision_cells $name] master_name pins
  set outputs [dict get $::outputs $master_name]
  if {[llength $outputs] != 1} {
    return ""
  }
  set inputs [dict create]
  foreach {pin net} $pins {
    if {$pin ni $outputs} {
      set mapped [database_net $net]
      if {[dict exists $::created_nets [$mapped getName]]} {
        return ""
      }
      dict set inputs $pin [buffered_copies $mapped]
    }
  }
  if {[dict size $inputs] == 0} {
    return ""
  }
  set function [cell_function $master_name]
  set first [lindex [dict keys $inputs] 0]
  foreach copy [dict get $inputs $first] {
    foreach iterm [$copy getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] ne $first || [cell_function [[$inst getMaster] getName]] ne $function} {
        continue
      }
      set same 1
      dict for {pin copies} $inputs {
        set other [$inst findITerm $pin]
        if {$other eq "NULL" || [$other getNet] eq "NULL" || [$other getNet] ni $copies} {
          set same 0
          break
        }
      }
      set output [$inst findITerm [lindex $outputs 0]]
      if {$same && $output ne "NULL" && [$output getNet] ne "NULL"} {
        return [$output getNet]
      }
    }
  }
  return ""
}

# Find the net of the database that carries a net of the revision
# Registers, macros and ports are found by name, and a buffer of the
# revision is a wire. Other logic is taken from the database where it
# already stands, or else copied, once however many cones share it.
set net_map [dict create]
set boundary_nets [dict create]
set matched_cells 0
proc database_net {net} {
  if {[dict exists $::net_map $net]} {
    return [dict get $::net_map $net]
  }
  if {![dict exists $::revision_drivers $net]} {
    error "net $net of the revision has no driver"
  }
  lassign [dict get $::revision_drivers $net] kind name pin
  if {$kind eq "port"} {
    set result [buffered_port_net [[$::block findBTerm $name] getNet]]
    dict set ::boundary_nets [$result getName] 1
    dict set ::net_map $net $result
    return $result
  }
  lassign [dict get $::revision_cells $name] master pins
  switch [cell_kind $master] {
    register {
      set inst [dict get $::database_registers [register_name $name]]
    }
    macro {
      set inst [$::block findInst $name]
      if {$inst eq "NULL"} {
        error "macro $name of the revision is not in the database"
      }
    }
    gate {
      error "net $net of the revision is a gated clock used as data"
    }
    logic {
      if {[cell_function $master] eq "BUF"} {
        set result [database_net [dict get $pins A]]
      } else {
        set result [matching_net $name]
        if {$result eq ""} {
          copy_cell $name
          return [dict get $::net_map $net]
        }
        incr ::matched_cells
      }
      if {![dict exists $::created_nets [$result getName]]} {
        dict set ::boundary_nets [$result getName] 1
      }
      dict set ::net_map $net $result
      return $result
    }
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] in the database has no pin $pin"
  }
  set result [$iterm getNet]
  if {$result eq "NULL"} {
    set result [new_net]
    $iterm connect $result
  }
  dict set ::boundary_nets [$result getName] 1
  dict set ::net_map $net $result
  return $result
}

# Copy one logic cell of the revision
# Outputs are connected first, so that every net of the cell is mapped
# before its inputs are followed.
proc copy_cell {name} {
  lassign [dict get $::revision_cells $name] master_name pins
  set inst [odb::dbInst_create $::block [$::db findMaster $master_name] "${::prefix}_cell_[incr ::count]"]
  lappend ::new_cells $inst
  set inputs {}
  foreach {pin net} $pins {
    if {$pin in [dict get $::outputs $master_name]} {
      set output [new_net]
      [$inst findITerm $pin] connect $output
      dict set ::net_map $net $output
    } else {
      lappend inputs $pin $net
    }
  }
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect [database_net $net]
  }
}

# Remove a net that nothing reads, and the logic that only it needed
# Nets go by name, because a net may die twice on two paths of one cone.
set removed_cells 0
proc sweep {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  foreach inst $drivers {
    if {[cell_kind [[$inst getMaster] getName]] ne "logic"} {
      return
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        return
      }
    }
  }
  set inputs {}
  foreach inst $drivers {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [[$iterm getNet] getName]
      }
    }
    odb::dbInst_destroy $inst
    incr ::removed_cells
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    sweep $input
  }
}

# Copy the changed registers' fan-in cones
set old_nets {}
foreach register [concat $changed_registers $new_registers] {
  set name [dict get $revision_registers $register]
  set data [database_net [dict get [lindex [dict get $revision_cells $name] 1] D]]
  set iterm [[dict get $database_registers $register] findITerm D]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend old_nets [$old getName]
  }
  $iterm connect $data
}
puts "ECO: [expr {[llength $new_cells] - [llength $new_flops]}] logic cells copied from the revision, $matched_cells found in the database"

# Sweep the dead logic
foreach name [lsort -unique $old_nets] {
  sweep $name
}
puts "ECO: $removed_cells dead cells removed"
eco_step "copy the changed cones"

# Estimate the place of each new cell
# Each net pulls a cell towards the centre of its other pins with a weight
# of one, so that a high-fanout net counts no more than a local one. New
# cells follow each other over the rounds.
set positions [dict create]
proc placed_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
proc cell_centre {inst} {
  if {[dict exists $::positions $inst]} {
    return [dict get $::positions $inst]
  }
  if {[$inst getPlacementStatus] eq "NONE"} {
    return {}
  }
  return [placed_centre $inst]
}
proc estimate_places {rounds} {
  for {set round 0} {$round < $rounds} {incr round} {
    foreach inst $::new_cells {
      set weight 0.0
      set sum_x 0.0
      set sum_y 0.0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {CLK SE SI}} {
          continue
        }
        set points {}
        foreach other [$net getITerms] {
          if {[$other getInst] ne $inst} {
            set centre [cell_centre [$other getInst]]
            if {$centre ne ""} {
              lappend points $centre
            }
          }
        }
        foreach port [$net getBTerms] {
          set box [$port getBBox]
          lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
        }
        foreach point $points {
          set weight [expr {$weight + 1.0 / [llength $points]}]
          set sum_x [expr {$sum_x + [lindex $point 0] / [llength $points]}]
          set sum_y [expr {$sum_y + [lindex $point 1] / [llength $points]}]
        }
      }
      if {$weight > 0} {
        dict set ::positions $inst [list [expr {$sum_x / $weight}] [expr {$sum_y / $weight}]]
      }
    }
  }
}
estimate_places 20

# Tap the nearest copy of each boundary signal
# A register or port that drives many loads reaches them through buffers.
# A new cell joins the buffered net that passes closest to it, so that it
# neither loads the root of the tree nor draws a long wire across the die.
proc net_distance {net x y} {
  set best ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst in $::new_cells} {
      continue
    }
    lassign [cell_centre $inst] pin_x pin_y
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}
set retapped 0
foreach inst $new_cells {
  if {![dict exists $positions $inst]} {
    continue
  }
  lassign [dict get $positions $inst] x y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || ![dict exists $boundary_nets [$net getName]]} {
      continue
    }
    set best $net
    set best_distance [net_distance $net $x $y]
    foreach copy [lrange [buffered_copies $net] 1 end] {
      set distance [net_distance $copy $x $y]
      if {$distance ne "" && ($best_distance eq "" || $distance < $best_distance)} {
        set best $copy
        set best_distance $distance
      }
    }
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      incr retapped
    }
  }
}
puts "ECO: $retapped inputs moved to a nearer buffered copy of their signal"
estimate_places 20
eco_step "estimate the places of the new cells"

# Read the start's scan chains
# A line "chain INDEX INPUT OUTPUT CLOCK FLOPS" opens a chain, and its flops
# follow, one to an indented line, from scan input to scan output, with the
# backslashes of their names dropped.
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}
set chain_of [dict create]
set chain_clock [dict create]
set chain_length [dict create]
set chain_members [dict create]
set index ""
set chains_file [open $::env(ECO_CHAINS)]
foreach line [split [read $chains_file] \n] {
  if {[regexp {^chain ([0-9]+) \S+ \S+ (\S+) ([0-9]+)$} $line -> index clock count]} {
    dict set chain_clock $index $clock
    dict set chain_length $index $count
    dict set chain_members $index 0
  } elseif {$index ne "" && [regexp {^  (\S+)$} $line -> member]} {
    dict set chain_of $member $index
    dict incr chain_members $index
  } elseif {$line ne "" && ![string match "#*" $line]} {
    error "$::env(ECO_CHAINS): line not understood: $line"
  }
}
close $chains_file
if {[dict size $chain_clock] == 0} {
  error "$::env(ECO_CHAINS) lists no chain"
}
dict for {index count} $chain_length {
  if {[dict get $chain_members $index] != $count} {
    error "$::env(ECO_CHAINS): chain $index lists [dict get $chain_members $index] flops against its count of $count"
  }
}

# Join each new flop to a clock leaf and a scan chain
# The nearest flop on the same clock and gate gives the new flop its clock
# leaf. The new flop enters a shortest chain of the same clock, just ahead of
# that chain's flop nearest to it, whose scan-enable net it takes. This keeps
# every chain on one clock, its last flop unchanged and the chains of a clock
# within one flop of each other.
set core [$block getCoreArea]
set joins {}
foreach inst $new_flops {
  set register [register_name [$inst getName]]
  set name [dict get $revision_registers $register]
  set source [revision_clock_source [dict get [lindex [dict get $revision_cells $name] 1] CLK]]
  if {[dict exists $positions $inst]} {
    lassign [dict get $positions $inst] x y
  } else {
    set x [expr {([$core xMin] + [$core xMax]) / 2.0}]
    set y [expr {([$core yMin] + [$core yMax]) / 2.0}]
    dict set positions $inst [list $x $y]
  }

  # Clock leaf: the nearest flop on the same clock and gate
  set leaf_flop ""
  set leaf_distance ""
  dict for {other_register other} $database_registers {
    if {$other in $new_flops} {
      continue
    }
    set clock [[$other findITerm CLK] getNet]
    if {$clock eq "NULL"} {
      continue
    }
    lassign [cell_centre $other] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$leaf_distance ne "" && $distance >= $leaf_distance} {
      continue
    }
    if {[database_clock_source $clock] eq $source} {
      set leaf_flop $other
      set leaf_distance $distance
    }
  }
  if {$leaf_flop eq ""} {
    error "no flop of the database is clocked from $source like [$inst getName]"
  }
  if {![dict exists $chain_of [plain_name $leaf_flop]]} {
    error "[plain_name $leaf_flop] is in no chain of $::env(ECO_CHAINS)"
  }
  set clock [dict get $chain_clock [dict get $chain_of [plain_name $leaf_flop]]]

  # Scan chain: the shortest chains of that clock, and their nearest flop
  set shortest ""
  dict for {index chain_clock_name} $chain_clock {
    if {$chain_clock_name eq $clock && ($shortest eq "" || [dict get $chain_length $index] < $shortest)} {
      set shortest [dict get $chain_length $index]
    }
  }
  set neighbour ""
  set best ""
  dict for {other_register other} $database_registers {
    if {$other in $new_flops || ![dict exists $chain_of [plain_name $other]]} {
      continue
    }
    set index [dict get $chain_of [plain_name $other]]
    if {[dict get $chain_clock $index] ne $clock || [dict get $chain_length $index] != $shortest} {
      continue
    }
    set scan_input [$other findITerm SI]
    if {$scan_input eq "NULL" || [$scan_input getNet] eq "NULL" || [llength [[$scan_input getNet] getBTerms]] > 0} {
      continue
    }
    lassign [cell_centre $other] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq "" || $distance < $best} {
      set neighbour $other
      set best $distance
    }
  }
  if {$neighbour eq ""} {
    error "no chain of $clock of $shortest flops has a flop that [$inst getName] can enter ahead of"
  }
  set index [dict get $chain_of [plain_name $neighbour]]

  set leaf [[$leaf_flop findITerm CLK] getNet]
  [$inst findITerm CLK] connect $leaf
  [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
  set scan_input [$neighbour findITerm SI]
  set previous [$scan_input getNet]
  $scan_input disconnect
  [$inst findITerm SI] connect $previous
  $scan_input connect [[$inst findITerm QN] getNet]
  dict incr chain_length $index
  puts "ECO: [$inst getName] joins clock leaf [$leaf getName] of $source,\
    [format %.1f [expr {$leaf_distance / $dbu}]] um away, and chain $index of $clock, which held $shortest flops,\
    ahead of [$neighbour getName], [format %.1f [expr {$best / $dbu}]] um away"
  lappend joins [list [$inst getName] [$leaf getName] [$neighbour getName]]
}
eco_step "join the new flops"

# Place the new cells at their estimates
foreach inst $new_cells {
  if {![dict exists $positions $inst]} {
    dict set positions $inst [list [expr {([$core xMin] + [$core xMax]) / 2.0}] [expr {([$core yMin] + [$core yMax]) / 2.0}]]
  }
  lassign [dict get $positions $inst] x y
  set master [$inst getMaster]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], round($x - [$master getWidth] / 2.0)))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], round($y - [$master getHeight] / 2.0)))}]
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Legalize the new cells with every other cell locked
eco_place
set shift_sum 0.0
set shift_max 0.0
foreach inst $new_cells {
  lassign [dict get $positions $inst] x y
  lassign [placed_centre $inst] placed_x placed_y
  set shift [expr {(abs($placed_x - $x) + abs($placed_y - $y)) / $dbu}]
  set shift_sum [expr {$shift_sum + $shift}]
  set shift_max [expr {max($shift_max, $shift)}]
}
set shift_mean [expr {[llength $new_cells] ? $shift_sum / [llength $new_cells] : 0.0}]
puts [format "ECO: new cells legalized %.1f um from their estimates on average, %.1f um at most" $shift_mean $shift_max]
set changes [eco_cell_changes]
set nets [eco_changed_nets $changes]
foreach kind {added removed resized moved} {
  puts "ECO: [llength [dict get $changes $kind]] cells $kind"
}
eco_step "place the new cells"

# Hand the changed nets to detailed routing
set unrouted [eco_unroute $nets ${stem}_placed.odb]
eco_step "remove the changed nets' wires"

# Report
set report [open $reports/eco_summary.txt w]
puts $report "input_database $::env(ECO_DB)"
puts $report "input_netlist $::env(ECO_SYNTH)"
puts $report "registers_changed [string map {\\ {}} $changed_registers]"
puts $report "registers_added [string map {\\ {}} $new_registers]"
foreach join $joins {
  puts $report "flop_joined [string map {\\ {}} $join]"
}
foreach kind {added removed resized moved} {
  puts $report "cells_$kind [llength [dict get $changes $kind]]"
}
puts $report "inputs_retapped $retapped"
puts $report [format "legalization_shift_mean_um %.1f" $shift_mean]
puts $report [format "legalization_shift_max_um %.1f" $shift_max]
puts $report "nets_changed [llength $nets]"
puts $report "nets_unrouted $unrouted"
foreach {step seconds memory} $::eco_steps {
  puts $report [format "step %-40s %6d s %5.1f GB" "\"$step\"" $seconds $memory]
}
close $report
set listing [open $reports/eco_cells_added.txt w]
foreach name [dict get $changes added] {
  set inst [$block findInst $name]
  puts $listing [format "%-48s %-24s %8.3f %8.3f" [string map {\\ {}} $name] [[$inst getMaster] getName] \
                   {*}[lmap coordinate [$inst getLocation] {expr {double($coordinate) / $dbu}}]]
}
close $listing
puts "ECO: edit done in [expr {[clock seconds] - $started}] s"
