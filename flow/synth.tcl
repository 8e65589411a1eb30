# Synthesis of one level
yosys -import
source flow/lib.tcl

set top $::env(LEVEL)
set out build/$top
file mkdir $out
log "synth: $top into $out, flavours $vt_flavours"

# Take the clock period from the level's functional constraints
set sdc [open constraints/${top}_func.sdc]
regexp {set clk_period\s+([0-9.]+)} [read $sdc] -> clock_period
close $sdc
log "synth: mapping for $clock_period ps"

# Read the kit's cells as black boxes
set liberty_args {}
foreach file [liberty_files slow] {
  read_liberty -overwrite -setattr liberty_cell -lib $file
  lappend liberty_args -liberty $file
}

# Macros of the level, as black boxes from their Liberty
set macro_liberty {}
if {[info exists ::env(MACRO_LIBERTY)]} {
  set macro_liberty $::env(MACRO_LIBERTY)
}
foreach file $macro_liberty {
  read_liberty -overwrite -setattr liberty_cell -lib $file
}

# Read the RTL
if {[info exists ::env(RTL_FILES)]} {
  set rtl_files $::env(RTL_FILES)
} else {
  set rtl_files [concat [lsort [glob rtl/common/*.sv]] \
    [lsort [glob rtl/[string map {csl_ ""} $top]/*.sv]]]
}
# Arrays become flops. The level's memories are macros, and an array with
# gated write clocks would stop memory_map.
set slang_args [list --top $top --keep-hierarchy --no-implicit-memories \
  --ignore-assertions -D SYNTHESIS]
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach module $::env(SYNTH_BLACKBOXES) {
    lappend slang_args --blackboxed-module $module
  }
}
log "synth: reading [llength $rtl_files] RTL files"
read_slang {*}$slang_args {*}$rtl_files
setattr -unset init
hierarchy -check -top $top

# Units of the level: the module instances in its top
set units {}
foreach line [split [tee -q -s result.string select -list $top/t:csl_*] "\n"] {
  if {[regexp "^$top/(\\S+)\$" [string trim $line] -> unit]} {
    lappend units $unit
  }
}
log "synth: units $units"

# Elaborate and flatten, so that ABC can fold the inverter behind every
# QN-only flop into the logic it drives. Wide comparisons and increments get
# a parallel prefix carry chain, and no adder is extracted: the kit's full
# adders are slower than the gates that ABC picks.
synth -top $top -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
renames -wire
opt -purge

# Map flops to the kit's scan-ready flops
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty [sequential_liberty slow] {*}$dont_use_args
opt
setundef -zero

# Map logic for delay at the core clock
set constraint_file $out/abc.constr
set constraint [open $constraint_file w]
puts $constraint "set_driving_cell BUFx2$cell_suffix"
puts $constraint "set_load 3.898"
close $constraint
set abc_script "+strash;dch;map {D} -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"
abc -D $clock_period -constr $constraint_file -script $abc_script {*}$liberty_args {*}$dont_use_args
splitnets
opt_clean -purge

# Tie constants and buffer pass-through wires
hilomap -singleton -hicell TIEHIx1$cell_suffix H -locell TIELOx1$cell_suffix L
insbuf -buf BUFx2$cell_suffix A Y

# Check and report
tee -o $out/synth_check.txt check -mapped
tee -o $out/synth_stat.txt stat -top $top {*}$liberty_args
check -assert -mapped
write_verilog -noexpr -noattr -nohex -nodec $out/1_synth.v

# Count cells per unit. Each unit gets its flops and clock gates and the
# logic in their input cones, back to the flops of the stage before; logic
# that two units share counts for the first of them.
proc measure {selection} {
  global liberty_args
  set report [tee -q -s result.string stat {*}$liberty_args {*}$selection]
  set cells 0
  set area 0.0
  regexp -line {^\s+(\d+)\s+\S+\s+cells$} $report -> cells
  regexp {Chip area for module '[^']*':\s+([0-9.]+)} $report -> area
  return [list $cells $area]
}
set sequential [regexp -all -inline {(?:DFF|ICG)\w+} \
  [tee -q -s result.string stat $top/t:DFF* $top/t:ICG* %u]]
set boundary "-[join [lsort -unique $sequential] ,]\[D,CLK,ENA,SE\]"
select -set counted none
set table [format "%-16s %8s %8s %10s" unit cells flops "area um2"]
foreach unit [concat $units other] {
  if {$unit eq "other"} {
    select -set cone $top/t:* @counted %d
  } else {
    select -set sinks "$top/c:$unit.*" $top/t:DFF* $top/t:ICG* %u %i
    select -set cone @sinks %ci1:+\[D,ENA\] %ci*:$boundary $top/t:* %i \
      $top/t:DFF* $top/t:ICG* %u %d @sinks %u @counted %d
  }
  lassign [measure @cone] cells area
  lassign [measure "@cone $top/t:DFF* %i"] flops
  append table [format "\n%-16s %8d %8d %10.1f" $unit $cells $flops $area]
  select -set counted @counted @cone %u
}
select -clear
set stat [open $out/synth_stat.txt a]
puts $stat "\nCells per unit\n\n$table"
close $stat
log $table

# Summary
lassign [measure $top] cell_count cell_area
log "synth: done, $cell_count cells, $cell_area um2 of cell area"
