# Resumed detailed route of the tile

# Rows 3 to 64 of the router's schedule: worker size in gcells, offset,
# maze passes, DRC, marker and fixed-shape costs as multiples of the router's
# route-shape cost (8) and marker cost (32), marker decay, rip-up mode
# (0 DRC, 1 ALL, 2 NEARDRC, 3 INCR) and whether to follow the guides.
proc route_schedule {} {
  set rows {
     3 {7  0  8  1 1   2 0.950 0}  4 {7 -1  8  1 1   2 0.950 0}
     5 {7 -2  8  1 1   2 0.950 0}  6 {7 -3  8  1 1   2 0.950 0}
     7 {7 -4  8  1 1   2 0.950 0}  8 {7 -5  8  1 1   2 0.950 0}
     9 {7 -6  8  1 1   2 0.950 0} 10 {7  0  8  2 1   3 0.950 0}
    11 {7 -1  8  2 1   3 0.950 0} 12 {7 -2  8  2 1   3 0.950 0}
    13 {7 -3  8  2 1   3 0.950 0} 14 {7 -4  8  2 1   3 0.950 0}
    15 {7 -5  8  2 1   4 0.950 0} 16 {7 -6  8  2 1   4 0.950 0}
    17 {7 -3  8  1 1   4 0.950 1} 18 {7  0  8  4 1   4 0.950 0}
    19 {7 -1  8  4 1   4 0.950 0} 20 {7 -2  8  4 1  10 0.950 0}
    21 {7 -3  8  4 1  10 0.950 0} 22 {7 -4  8  4 1  10 0.950 0}
    23 {7 -5  8  1 1  10 0.950 2} 24 {7 -6  8  4 1  10 0.950 0}
    25 {5 -2  8  1 1  10 0.950 1} 26 {7  0  8  8 2  10 0.950 0}
    27 {7 -1  8  8 2  10 0.950 0} 28 {7 -2  8  8 2  10 0.950 0}
    29 {7 -3  8  8 2  10 0.950 0} 30 {7 -4  8  1 1  50 0.950 2}
    31 {7 -5  8  8 2  50 0.950 0} 32 {7 -6  8  8 2  50 0.950 0}
    33 {3 -1  8  1 1  50 0.950 1} 34 {7  0  8 16 4  50 0.950 0}
    35 {7 -1  8 16 4  50 0.950 0} 36 {7 -2  8 16 4  50 0.950 0}
    37 {7 -3  8  1 1  50 0.950 2} 38 {7 -4  8 16 4  50 0.950 0}
    39 {7 -5  8 16 4  50 0.950 0} 40 {7 -6  8 16 4 100 0.990 0}
    41 {3 -2  8  1 1 100 0.990 1} 42 {7  0 16 16 4 100 0.990 0}
    43 {7 -1 16 16 4 100 0.990 0} 44 {7 -2 16  1 1 100 0.990 2}
    45 {7 -3 16 16 4 100 0.990 0} 46 {7 -4 16 16 4 100 0.990 0}
    47 {7 -5 16 16 4 100 0.990 0} 48 {7 -6 16 16 4 100 0.990 0}
    49 {3  0  8  1 1 100 0.990 1} 50 {7  0 32 32 8 100 0.999 0}
    51 {7 -1 32  1 1 100 0.999 2} 52 {7 -2 32 32 8 100 0.999 0}
    53 {7 -3 32 32 8 100 0.999 0} 54 {7 -4 32 32 8 100 0.999 0}
    55 {7 -5 32 32 8 100 0.999 0} 56 {7 -6 32 32 8 100 0.999 0}
    57 {3 -1  8  1 1 100 0.999 1} 58 {7  0 64  1 1 100 0.999 2}
    59 {7 -1 64 64 16 100 0.999 0} 60 {7 -2 64 64 16 100 0.999 0}
    61 {7 -3 64 64 16 100 0.999 0} 62 {7 -4 64 64 16 100 0.999 0}
    63 {7 -5 64 64 16 100 0.999 0} 64 {7 -6 64 64 16 100 0.999 0}
  }
  return $rows
}

# One pass of the router; returns its time in seconds
proc route_step {label size offset maze drc marker fixed decay mode guide} {
  set shape 8
  set marker_unit 32
  set began [clock seconds]
  drt::step_dr $size $offset $maze [expr {$drc * $shape}] \
    [expr {$marker * $marker_unit}] [expr {$fixed * $shape}] $decay $mode $guide
  set took [expr {[clock seconds] - $began}]
  puts [format "route: %s, %d violations after %.1f min" \
    $label [detailed_route_num_drvs] [expr {$took / 60.0}]]
  return $took
}

# Destroy the wires of the nets of the pins listed in drt_noaccess.txt, as
# the router names them (instance/pin); returns the number of nets
proc clear_unreachable_pins {block snapshots} {
  set list $snapshots/drt_noaccess.txt
  if {![file exists $list]} {
    return 0
  }
  set file [open $list]
  set names [lsort -unique [split [string trim [read $file]] "\n"]]
  close $file
  set nets {}
  foreach name $names {
    set name [string trim $name]
    if {$name eq ""} {
      continue
    }
    set cut [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$cut - 1}]]]
    if {$cut < 1 || $inst eq "NULL"} {
      error "route: $list names $name, which is no pin of the tile"
    }
    set iterm [$inst findITerm [string range $name [expr {$cut + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "route: $list names $name, which is no connected pin of the tile"
    }
    set net [$iterm getNet]
    if {[lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "route: wires of [$net getName] destroyed for a pin without access"
  }
  return [llength $nets]
}

# Write the route to the snapshot folder, the last drt_step.odb kept as
# drt_step_prev.odb, and in drt_step.next the next row and the violations
# that the router counted
proc save_step {snapshots next} {
  if {[file exists $snapshots/drt_step.odb]} {
    file rename -force $snapshots/drt_step.odb $snapshots/drt_step_prev.odb
  }
  write_db $snapshots/drt_step.odb
  set file [open $snapshots/drt_step.next w]
  puts $file $next
  puts $file [detailed_route_num_drvs]
  close $file
}

# The next row of the snapshot's route
proc step_row {snapshots} {
  set file [open $snapshots/drt_step.next]
  set row [lindex [split [string trim [read $file]] "\n"] 0]
  close $file
  if {![string is integer -strict $row] || $row < 3 || $row > 64} {
    error "route: $snapshots/drt_step.next holds no schedule row"
  }
  return $row
}

# The violations that the run writing the snapshot counted, as a phrase; a
# snapshot written before the count was kept has none
proc step_violations {snapshots} {
  set file [open $snapshots/drt_step.next]
  set count [lindex [split [string trim [read $file]] "\n"] 1]
  close $file
  if {$count eq ""} {
    return "the violations that its run counted (not kept with it)"
  }
  if {![string is integer -strict $count]} {
    error "route: $snapshots/drt_step.next holds no violation count"
  }
  return "$count violations"
}

# Whether ROUTE_ITERATIONS ends the route before the next row of the
# snapshot it starts from, so that no pass is run
proc handed_over {snapshots start} {
  return [expr {[file tail $start] eq "drt_step.odb"
    && [info exists ::env(ROUTE_ITERATIONS)]
    && $::env(ROUTE_ITERATIONS) < [step_row $snapshots]}]
}

# The router keeps no violation markers in the database, and on a routed
# database its own schedule spends three incremental passes of about 45
# minutes each before it repairs. Here it is stepped instead: one
# incremental pass counts the violations, then the repair rows follow from
# the row where the last run stopped. ROUTE_MINUTES bounds the run; at the
# bound the route goes to drt_step.odb with the next row in drt_step.next,
# and the stage stops without its database. The ECO's route is stepped the
# same way from the first row.
#
# Read back from a snapshot, the router can find no access point on a pin
# whose net it had routed (DRT-1231). A repair row that meets one goes on
# with the next row. The incremental pass cannot be cut short that way, so
# it saves its route and stops, and flow/tile/route_stage.sh lists the
# pins in drt_noaccess.txt and runs the stage again; the wires of those
# pins' nets are destroyed first so that the router routes them afresh, as
# the kit's notes give for an ECO's route.
proc resume_route {snapshots start report} {
  set first 3
  if {[file tail $start] eq "drt_step.odb"} {
    set first [step_row $snapshots]
  }
  set last 64
  if {[info exists ::env(ROUTE_ITERATIONS)] && $::env(ROUTE_ITERATIONS) < $last} {
    set last $::env(ROUTE_ITERATIONS)
  }
  set budget 0
  if {[info exists ::env(ROUTE_MINUTES)]} {
    set budget [expr {$::env(ROUTE_MINUTES) * 60}]
  }
  set began [clock seconds]

  clear_unreachable_pins [ord::get_db_block] $snapshots
  detailed_route -single_step_dr -output_drc $report -verbose 1
  # The incremental pass that finds the violations: row 0's worker layout
  if {[catch {route_step "incremental check" 7 0 3 1 0 1 0.950 3 1} took]} {
    stop_on_error $snapshots $first $took
  }

  set next $first
  set stopped 0
  set unreached 0
  foreach {row row_args} [route_schedule] {
    if {$row < $first} {
      continue
    }
    if {$row > $last || [detailed_route_num_drvs] == 0} {
      break
    }
    if {$budget > 0 && [clock seconds] - $began + $took > $budget} {
      set stopped 1
      break
    }
    lassign $row_args size offset maze drc marker fixed decay mode
    set row_began [clock seconds]
    if {[catch {route_step "row $row" $size $offset $maze $drc $marker $fixed \
      $decay $mode 0} took]} {
      # A repair row that stops on a pin without access point leaves its
      # later workers to the next row, whose workers are laid out
      # differently; the router's state is that of its last whole batch
      if {![string match *DRT-1231* $took] || [incr unreached] > 4} {
        stop_on_error $snapshots $row $took
      }
      set took [expr {[clock seconds] - $row_began}]
      puts [format "route: row %d stopped on DRT-1231 after %.1f min, %d violations; on to the next row" \
        $row [expr {$took / 60.0}] [detailed_route_num_drvs]]
    }
    set next [expr {$row + 1}]
  }
  drt::step_end
  set violations [detailed_route_num_drvs]
  if {$stopped && $violations > 0} {
    save_step $snapshots $next
    # The nets listed were routed again since
    file delete $snapshots/drt_noaccess.txt
    error "route: stopped at the time bound with $violations violations;\
      resume from row $next with ROUTE_RESUME=1"
  }
  file delete $snapshots/drt_noaccess.txt
}

# A pass that stopped on a pin without access point: keep what the router
# has routed, with the stopped pass's row as the next, and stop. Any other
# error stops the stage as it is.
proc stop_on_error {snapshots row message} {
  if {![string match *DRT-1231* $message]} {
    error $message
  }
  drt::step_end
  save_step $snapshots $row
  error "route: DRT-1231 in the pass of row $row; its route is in\
    $snapshots/drt_step.odb, to resume from row $row once the pins' nets are cleared"
}
