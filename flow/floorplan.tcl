# fec_slice floorplan
set results $::env(RESULTS_DIR)
set_thread_count $::env(THREADS)
suppress_message PPL 70

# Read the netlist
read_lef $::env(TECH_LEF)
foreach vt $::env(VT_LIST) {
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(MACRO_LEF)
source flow/libraries.tcl
read_verilog $results/synth.v
link_design $::env(DESIGN_NAME)
source flow/parasitics.tcl
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Measure the area that enters placement
# Each flop counts as the scan flop that replaces it, because the starting
# utilization is that of the scan netlist.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx\d_ASAP7_75t_(\w+)$} [$master getName] -> vt]} {
    set master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_$vt]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) * 100.0 / $::env(CORE_UTILIZATION)}]

# Size the die
# The die is exactly twice as wide as tall. The margin is a whole number of
# rows and M4 tracks, and the core height a whole number of rows, so that the
# core width is a whole number of sites.
set margin $::env(CORE_MARGIN)
set row_height 0.27
set ratio [expr {1.0 / $::env(CORE_ASPECT_RATIO)}]
set height [expr {(2 * $margin * ($ratio + 1) + sqrt(pow(2 * $margin * ($ratio + 1), 2) \
  - 4 * $ratio * (4 * $margin * $margin - $core_area))) / (2 * $ratio)}]
set core_height [expr {round(($height - 2 * $margin) / $row_height) * $row_height}]
set die_height [format %.3f [expr {$core_height + 2 * $margin}]]
set die_width [format %.3f [expr {$ratio * $die_height}]]
initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
puts [format "Floorplan: cells %.0f um2, macros %.0f um2, die %.3f x %.3f um, core utilization %.2f%%" \
  $cell_area $macro_area $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / (($die_width - 2 * $margin) * $core_height)}]]

# Place the macros
# Each column holds half 0, or quarter 0 or 1, at the bottom and the other
# macro at the top. West columns keep their distance from the west edge and
# east columns theirs from the east edge, while the bit columns c2 and c0 scale
# with the die. The x positions below are for a die 356 um wide. Pins are on
# the west edge of the macro in R0, so MY faces them east. Corners snap to
# 0.432 um in x (8 sites, 9 M5 tracks) and 2.16 um in y (8 rows, 45 M4
# tracks), so that the pins stay on track and the rows stay whole.
set plan_width 356.0
set step_x 0.432
set step_y 2.16
set columns {
  {u_rel_f0_q0  u_rel_f0_q2   16.00 west  east}
  {u_rel_f1_q0  u_rel_f1_q2   51.28 west  west}
  {u_bits_c2_h0 u_bits_c2_h1 141.00 scale west}
  {u_bits_c0_h0 u_bits_c0_h1 160.28 scale east}
  {u_bits_c1_h0 u_bits_c1_h1 272.00 east  west}
  {u_rel_f0_q1  u_rel_f0_q3  291.00 east  east}
  {u_rel_f1_q1  u_rel_f1_q3  326.28 east  west}
}
proc find_macro {block name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*${name}*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro $name matches [llength $found] instances"
  }
  return [lindex $found 0]
}
foreach column $columns {
  lassign $column lower upper plan_x anchor pins
  switch $anchor {
    west  { set x $plan_x }
    east  { set x [expr {$die_width - ($plan_width - $plan_x)}] }
    scale { set x [expr {$plan_x * $die_width / $plan_width}] }
  }
  set x [expr {round($x / $step_x) * $step_x}]
  set orientation [expr {$pins eq "east" ? "MY" : "R0"}]
  set lower_inst [find_macro $block $lower]
  set upper_inst [find_macro $block $upper]
  set macro_height [expr {double([[$upper_inst getMaster] getHeight]) / $dbu}]
  set top_y [expr {floor(($die_height - $margin - $macro_height) / $step_y) * $step_y}]
  place_macro -macro_name [$lower_inst getName] -location [list $x $margin] -orientation $orientation
  place_macro -macro_name [$upper_inst getName] -location [list $x $top_y] -orientation $orientation
  foreach inst [list $lower_inst $upper_inst] {
    $inst setPlacementStatus FIRM
  }
}

# Give every tie-off its own cell
repair_tie_fanout -separation 0 [get_lib_pins */TIELOx1_ASAP7_75t_$::env(PRIMARY_VT)/L]
repair_tie_fanout -separation 0 [get_lib_pins */TIEHIx1_ASAP7_75t_$::env(PRIMARY_VT)/H]

# Reserve the monitor keep-out
# The thermal and process monitor takes 24 x 24 um centred one third in from
# the west edge on the horizontal midline. It gets a placement blockage,
# routing blockages on M1 to M4, and no rows, so that the rails stop at it.
set half [expr {$::env(KEEPOUT_SIZE) / 2.0}]
set keepout [list \
  [expr {round(($die_width / 3 - $half) * $dbu)}] [expr {round(($die_height / 2 - $half) * $dbu)}] \
  [expr {round(($die_width / 3 + $half) * $dbu)}] [expr {round(($die_height / 2 + $half) * $dbu)}]]
lassign $keepout keepout_x1 keepout_y1 keepout_x2 keepout_y2
set blockage [odb::dbBlockage_create $block {*}$keepout]
foreach layer {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keepout
}
# Rows within half a micron are cut as well, because the power grid trims a
# rail that runs at spacing distance from the routing blockage.
set clearance [expr {round(0.5 * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_y1 - $clearance || [$box yMin] >= $keepout_y2 + $clearance ||
      [$box xMax] <= $keepout_x1 - $clearance || [$box xMin] >= $keepout_x2 + $clearance} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set row_y [$box yMin]
  set west_sites [expr {($keepout_x1 - $clearance - [$box xMin]) / $site_width}]
  set east_x [expr {[$box xMin] + (($keepout_x2 + $clearance - [$box xMin] + $site_width - 1) / $site_width) * $site_width}]
  set east_sites [expr {([$box xMax] - $east_x) / $site_width}]
  set west_x [$box xMin]
  odb::dbRow_destroy $row
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $west_x $row_y $orient HORIZONTAL $west_sites $site_width
  }
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_x $row_y $orient HORIZONTAL $east_sites $site_width
  }
}

# Insert taps and end caps
# Rows are cut around the macros with their halo, and every row end gets an
# end cap, so rows beside the macros have a tap within the distance.
set ::env(TAP_CELL_NAME) TAPCELL_ASAP7_75t_$::env(PRIMARY_VT)
set ::env(MACRO_ROWS_HALO_X) $::env(MACRO_HALO)
set ::env(MACRO_ROWS_HALO_Y) $::env(MACRO_HALO)
source $::env(PLATFORM_DIR)/openRoad/tapcell.tcl

# Place the pins
# Pins sit on the tracks of their layer, evenly spread over a stretch of one
# edge, in the order given.
proc place_pin_row {names edge start end} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  if {$edge in {west east}} {
    set layer $::env(PIN_LAYER_H)
    set tracks [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
    lassign [$tracks getGridPatternY 0] origin count pitch
  } else {
    set layer $::env(PIN_LAYER_V)
    set tracks [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
    lassign [$tracks getGridPatternX 0] origin count pitch
  }
  set step [expr {($end - $start) / max(1, [llength $names] - 1)}]
  if {$step * $dbu < 2 * $pitch} {
    error "pins on the $edge edge from $start to $end are closer than two tracks"
  }
  set position $start
  foreach name $names {
    set track [expr {$origin + round(($position * $dbu - $origin) / $pitch) * $pitch}]
    set along [expr {double($track) / $dbu}]
    switch $edge {
      west  { set location [list 0 $along] }
      east  { set location [list [expr {double([$die xMax]) / $dbu}] $along] }
      south { set location [list $along 0] }
      north { set location [list $along [expr {double([$die yMax]) / $dbu}]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}
proc bus {name low high} {
  set bits {}
  for {set i $low} {$i <= $high} {incr i} {
    lappend bits "${name}\[$i\]"
  }
  return $bits
}

# Place the demapper pins
# Each position keeps its hard bit and reliability together.
set demapper {dm_valid dm_sof}
for {set i 0} {$i < 64} {incr i} {
  lappend demapper "dm_hard\[$i\]" "dm_rel\[[expr {2 * $i}]\]" "dm_rel\[[expr {2 * $i + 1}]\]"
}
place_pin_row $demapper west 4.0 [expr {$die_height - 4.0}]

# Place the row output pins
place_pin_row [concat {out_valid out_sof out_eof} [bus out_data 0 238]] east 4.0 [expr {$die_height - 4.0}]

# Place the ring pins
# The ring node stands on the north side between the reliability columns and
# the bit columns, with the incoming word to the west of the outgoing one.
set ring_in [concat ring_in_valid ring_in_write ring_in_done [bus ring_in_hop 0 4] [bus ring_in_addr 0 3] \
  [bus ring_in_data 0 31]]
set ring_out [concat ring_out_valid ring_out_write ring_out_done [bus ring_out_hop 0 4] [bus ring_out_addr 0 3] \
  [bus ring_out_data 0 31]]
set ring_scale [expr {$die_width / $plan_width}]
place_pin_row [concat $ring_in ring_clk ring_rst_n $ring_out] north [expr {72.0 * $ring_scale}] [expr {136.0 * $ring_scale}]

# Place the clock, reset and scan pins
set centre [expr {$die_width / 2}]
place_pin_row [concat [bus scan_in 0 15] scan_en dsp_clk dsp_rst_n [bus scan_out 0 15]] south \
  [expr {$centre - 17.0}] [expr {$centre + 17.0}]

# Save the floorplan
report_design_area
write_db $results/2_floorplan.odb
