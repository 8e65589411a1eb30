# Greenfinch-CSL top, common steps of the stages after placement
source flow/top/views.tcl

# Slow and fast Liberty of the cells, macros and tile, one timer corner each
proc read_both_corners {} {
  global liberty_dir bank_master list_master tile_liberty
  suppress_message STA 1212
  define_corners slow fast
  foreach corner {slow fast} {
    foreach file [liberty_files $corner] {
      read_liberty -corner $corner $file
    }
    read_liberty -corner $corner $liberty_dir/$bank_master.lib
    read_liberty -corner $corner $liberty_dir/$list_master.lib
    read_liberty -corner $corner [dict get $tile_liberty $corner]
  }
}

# Worst setup and hold slack over both corners, and the setup TNS, in ps
proc timing_summary {} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  return [format "setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
    [expr {min(0.0, $setup)}] $tns [expr {min(0.0, $hold)}]]
}

# Place a new cell beside a port's pin, inside the core
proc place_beside_pin {inst bterm} {
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set master [$inst getMaster]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Put a buffer of the given cell between an input port and all its loads,
# and return the net that it drives
proc buffer_input {port_name cell} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set port_net [$bterm getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block $port_name]
    $bterm connect $port_net
  }
  set base [string map {[ _ ] ""} $port_name]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${base}_buffer]
  place_beside_pin $buffer $bterm
  set inner [odb::dbNet_create $block ${base}_buffered]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $inner
  return $inner
}

# Repair hold at both corners with a margin for the flat timing of the whole
# die. Repair stops with an error at its buffer limit; the flow goes on from
# there so that the remaining misses show in the stage's summary.
proc repair_hold {} {
  if {[catch {repair_timing -hold -hold_margin 10 -verbose} message]} {
    puts "WARNING hold repair stopped: $message"
  }
}
