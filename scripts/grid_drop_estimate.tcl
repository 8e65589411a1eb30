# Static drop estimate of the top grid, for sizing it before a full run
#
# Reads a placed or routed top (ODB), replaces its supply grid with the one
# that flow/top/grid.tcl defines now (or keeps it with KEEP_GRID=1), and
# runs OpenROAD's own grid analysis with each tile drawing the power of the
# tile's signoff run (TILE_REPORT), the other cells at 0.2 activity, M8 and M9 at 0.4 ohm a square and bumps of 16 um
# on a 50 um pitch. It is an estimate to compare grids on the same cells,
# not the signoff figure: its power, corner and bump model differ.
source flow/top/views.tcl
read_views slow
read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set tag [expr {[info exists ::env(TAG)] && $::env(TAG) ne "" ? $::env(TAG) : "estimate"}]
if {![info exists ::env(KEEP_GRID)] || $::env(KEEP_GRID) ne "1"} {
  pdngen -ripup
  source flow/top/grid.tcl
  define_top_grid
  pdngen
  puts "drop estimate: grid of flow/top/grid.tcl"
} else {
  puts "drop estimate: grid of $::env(ODB)"
}
foreach layer {M8 M9} {
  [$tech findLayer $layer] setResistance 0.4
}

# The solver feeds a block's supply pin at the centre of each of its
# rectangles, so a tile's whole current enters at the middle of its M6
# straps. SPLIT_PINS (um) adds a copy of each block's supply pins cut into
# pieces no longer than that, which spreads the current along the straps as
# the block's cells draw it.
if {[info exists ::env(SPLIT_PINS)] && $::env(SPLIT_PINS) ne ""} {
  set piece [expr {round($::env(SPLIT_PINS) * [$tech getDbUnitsPerMicron])}]
  set pieces 0
  foreach name [list $tile_master $bank_master $list_master] {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
      error "drop estimate: no master $name"
    }
    foreach net {VDD VSS} {
      set mterm [$master findMTerm $net]
      set boxes {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {![$box isVia]} {
            lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
      set copy [odb::dbMPin_create $mterm]
      foreach box $boxes {
        lassign $box layer x0 y0 x1 y1
        if {$x1 - $x0 >= $y1 - $y0} {
          for {set x $x0} {$x < $x1} {incr x $piece} {
            odb::dbBox_create $copy $layer $x $y0 [expr {min($x + $piece, $x1)}] $y1
            incr pieces
          }
        } else {
          for {set y $y0} {$y < $y1} {incr y $piece} {
            odb::dbBox_create $copy $layer $x0 $y $x1 [expr {min($y + $piece, $y1)}]
            incr pieces
          }
        }
      }
    }
  }
  puts "drop estimate: block supply pins split into $pieces pieces of at most $::env(SPLIT_PINS) um"
}
read_sdc $::env(SDC)
set_power_activity -global -activity 0.2

# Take each tile's power from the tile's signoff run
package require json
set report_file $::env(TILE_REPORT)
set handle [open $report_file]
set report [json::json2dict [read $handle]]
close $handle
if {![dict exists $report figures power_mw]} {
  error "drop estimate: no power_mw figure in $report_file"
}
set tile_mw [dict get $report figures power_mw]
puts "drop estimate: each tile draws $tile_mw mW ($report_file)"
set tiles 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_master} {
    psm::set_inst_power $inst [sta::cmd_scene] [expr {$tile_mw / 1000.0}]
    incr tiles
  }
}
if {$tiles != 8} {
  error "drop estimate: $tiles tiles found, 8 expected"
}
set_pdnsim_source_settings -bump_dx 50 -bump_dy 50 -bump_size 16
foreach net {VDD VSS} {
  set file $out/reports/drop_${tag}_$net.csv
  analyze_power_grid -net $net -source_type BUMPS -voltage_file $file

  # Report the worst pin of the tiles, the macros and the other cells, each
  # against the best-fed pin of the net
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName]
  }
  set pins {}
  set channel [open $file]
  gets $channel
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] name terminal layer x y volts
    lappend pins [list [string map {\\ {}} $name] $x $y $volts]
  }
  close $channel
  if {![llength $pins]} {
    error "drop estimate: no pins in $file"
  }
  set volts [lmap pin $pins {lindex $pin 3}]
  set best [expr {$net eq "VDD" ? [tcl::mathfunc::max {*}$volts] : [tcl::mathfunc::min {*}$volts]}]
  set worst {}
  foreach pin $pins {
    lassign $pin name x y value
    if {![dict exists $masters $name]} {
      error "drop estimate: $name in $file is not an instance"
    }
    set master [dict get $masters $name]
    set class [expr {$master eq $tile_master ? "tile" : $master in [list $bank_master $list_master] ? "macro" : "cell"}]
    set drop [expr {abs($best - $value) * 1000.0}]
    if {![dict exists $worst $class] || $drop > [lindex [dict get $worst $class] 0]} {
      dict set worst $class [list $drop $name $x $y]
    }
  }
  foreach class {tile macro cell} {
    if {[dict exists $worst $class]} {
      lassign [dict get $worst $class] drop name x y
      puts [format "drop estimate: %s worst %s %.2f mV at %s (%s, %s)" $net $class $drop $name $x $y]
    }
  }
}
