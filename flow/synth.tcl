# fec_slice synthesis
yosys -import

set top $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set lib_dir $::env(LIB_DIR)
set corner $::env(SYNTH_CORNER)
file mkdir $results $reports

# Collect the Liberty views of the synthesis corner
set libs {}
foreach vt $::env(SYNTH_VT) {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib.gz]
  }
  lappend libs {*}[glob $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_*.lib]
}
set seq_lib [lindex [glob $lib_dir/asap7sc7p5t_SEQ_$::env(PRIMARY_VT)VT_${corner}_nldm_*.lib] 0]
set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $pattern
}

# Read cells and the macro as black boxes
foreach lib [concat $libs [list $::env(MACRO_LIB)]] {
  read_liberty -lib -overwrite -ignore_miss_func $lib
}

# Read the RTL
read_slang --top $top -G COL_DECODERS=$::env(COL_DECODERS) --keep-hierarchy \
  {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# Map with the hierarchy kept
# Synthesis keeps every module apart until the cells are counted, so that the
# count of each unit can be set against the plan.
synth -top $top -run :fine
synth -top $top -run fine:check -noabc \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt_clean -purge

# Name flops after their registers
splitnets
yosys rename -wire t:*DFF*
opt_clean

# Map flops and logic
dfflibmap -liberty $seq_lib {*}$dont_use
opt
# Give ABC the platform's driver and output load
set constraints [open $results/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_$::env(PRIMARY_VT)"
puts $constraints "set_load 3.898"
close $constraints
set liberty_args {}
foreach lib $libs {
  lappend liberty_args -liberty $lib
}
abc -D $::env(CLOCK_PERIOD_PS) -constr $results/abc.constr {*}$liberty_args {*}$dont_use
opt_clean -purge

# Count cells by module
hierarchy -top $top
set statistics [tee -q -s result.string stat {*}$liberty_args -liberty $::env(MACRO_LIB) -top $top]
# Yosys counts each module's own cells in its section, and the hierarchy
# section gives the tree by indentation. A unit's count is the sum over its
# subtree.
set local {}
set section ""
set tree {}
foreach line [split $statistics "\n"] {
  if {[regexp {^=== (.+) ===$} $line -> section]} {
    continue
  }
  if {$section eq "design hierarchy" && [llength $tree] > 0 && [string trim $line] eq ""} {
    set section ""
  }
  if {$section ne "design hierarchy" && [regexp {^\s*(\d+)\s+\S+\s+cells$} $line -> count]} {
    dict set local $section $count
  } elseif {$section eq "design hierarchy" && [regexp {^\s*\d+\s+\S+( +)(\S+\$\S+)$} $line -> indent name]} {
    lappend tree [list [expr {([string length $indent] - 1) / 2}] $name]
  }
}
set units {}
set modules {}
set module_cells {}
set sync_cells {}
set unit ""
foreach entry $tree {
  lassign $entry depth name
  regexp {^([^$]+)\$[^.]+\.(.+)$} $name -> module path
  if {$depth == 0} {
    set unit $path
    dict set units $unit [list $module 0]
  }
  set own [expr {[dict exists $local $name] ? [dict get $local $name] : 0}]
  dict set units $unit [list [lindex [dict get $units $unit] 0] [expr {[lindex [dict get $units $unit] 1] + $own}]]
  dict incr modules $module
  dict incr module_cells $module $own
  if {$module eq "sync_cell"} {
    lappend sync_cells $path
  }
}
set glue [expr {[dict exists $local $top] ? [dict get $local $top] : 0}]
set report [open $reports/synth_cells.txt w]
puts $report [format "%-24s %-22s %8s" instance module cells]
set total $glue
foreach {path entry} [lsort -stride 2 -index {1 1} -integer -decreasing $units] {
  lassign $entry module count
  puts $report [format "%-24s %-22s %8d" $path $module $count]
  incr total $count
}
puts $report [format "%-24s %-22s %8d" (top) $top $glue]
puts $report [format "%-24s %-22s %8d" total "" $total]
puts $report "\n[format "%-22s %9s %8s" module instances cells]"
dict for {module instances} $modules {
  puts $report [format "%-22s %9d %8d" $module $instances [dict get $module_cells $module]]
}
puts $report "\n[string range $statistics [string first "===" $statistics] end]"
close $report

# Flatten and tidy
flatten
opt_clean -purge
setundef -zero
splitnets
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$::env(PRIMARY_VT) H \
  -locell TIELOx1_ASAP7_75t_$::env(PRIMARY_VT) L
insbuf -buf BUFx2_ASAP7_75t_$::env(PRIMARY_VT) A Y
opt_clean -purge

# List the synchronizers
# Scan stitching reads this list, because no chain may end on a synchronizer
# and the module boundary is gone once the netlist is flat.
set listing [open $reports/sync_cells.txt w]
puts $listing [join [lsort $sync_cells] "\n"]
close $listing

# Check and write
tee -q -o $reports/synth_check.txt check -mapped
tee -q -o $reports/synth_stat.txt stat {*}$liberty_args -liberty $::env(MACRO_LIB)
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $results/synth.v
