# Scan chain targets
set level $::env(LEVEL)
if {[info exists ::env(SCAN_DB)]} {
  set database $::env(SCAN_DB)
} else {
  set database build/$level/5_scan.odb
}
puts "check_scan_chains: $database against the chain targets of $level"
if {![file exists $database]} {
  puts "check_scan_chains: FAIL no database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]

# Count and print a finding
set failures 0
proc fail {message} {
  global failures
  puts "check_scan_chains: FAIL $message"
  incr failures
}

# Buffers and delay cells
proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Chain links behind a net, through buffers: scan inputs of flops and
# tiles, and scan output ports
proc links {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_(tile_)?out\[} [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[string match SDF* [[$inst getMaster] getName]] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
        lappend found [list tile "[$inst getName]/$pin"]
      }
    }
  }
  return $found
}

# Input port behind a net, back through buffers and clock gates
proc source_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    } elseif {[is_buffer $driver]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[string match ICG* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Scan flops, and flops left without a scan input
set scan_flops {}
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    dict set scan_flops $inst 0
  } elseif {[string match DFF* $master]} {
    incr plain
  }
}
puts "check_scan_chains: [dict size $scan_flops] scan flops, $plain flops without a scan input"
if {$plain} {
  fail "$plain flops have no scan input"
}

# Chain ports: one pair a chain, 16 chains in the tile and 8 at the top
set chains [expr {$level eq "csl_tile" ? 16 : 8}]
set ports 0
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_(in|out)\[} [$bterm getName]]} {
    incr ports
  }
}
if {$ports != 2 * $chains} {
  fail "$ports scan_in and scan_out ports, [expr {2 * $chains}] expected"
}

# Trace each chain from its input port to its output port
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [$block findBTerm scan_in\[$chain\]]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "chain $chain has no connected port scan_in\[$chain\]"
    continue
  }
  set net [$port getNet]
  set length 0
  set end ""
  set clocks {}
  while {1} {
    set next [links $net]
    if {[llength $next] != 1} {
      set names [lmap link $next {lassign $link kind item; expr {$kind eq "flop" ? [$item getName] : $item}}]
      fail "chain $chain: [llength $next] links after $length flops [lrange $names 0 3]"
      break
    }
    lassign [lindex $next 0] kind item
    if {$kind ne "flop"} {
      set end $item
      break
    }
    if {[dict get $scan_flops $item]} {
      fail "chain $chain meets [$item getName] a second time"
      break
    }
    dict set scan_flops $item 1
    incr length
    set clock [source_port [[$item findITerm CLK] getNet]]
    if {$clock ne [lindex $clocks end]} {
      lappend clocks $clock
    }
    set net [[$item findITerm QN] getNet]
  }
  if {$end ne "scan_out\[$chain\]"} {
    if {$end ne ""} {
      fail "chain $chain ends at $end"
    }
    continue
  }
  puts "check_scan_chains: chain $chain, $length flops, clocked by [join $clocks { then }]"
  lappend lengths $length

  # Change clock at most once along the chain, each flop on a clock port
  set unclocked [lsearch -all -inline -not -regexp $clocks {^a?clk$}]
  if {[llength $clocks] > 2 || [llength $unclocked]} {
    fail "chain $chain is clocked by [join $clocks { then }]"
  }
}

# Every scan flop in a chain, the chains balanced within one flop
set left 0
dict for {inst used} $scan_flops {
  if {!$used} {
    incr left
  }
}
if {$left} {
  fail "$left scan flops are in no chain"
}
if {[llength $lengths] == $chains} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  if {$longest - $shortest > 1} {
    fail "chains of $shortest to $longest flops are not balanced"
  }
  puts "check_scan_chains: $chains chains of $shortest to $longest flops"
}

# Scan enable of every flop from the scan_en port
set loose 0
dict for {inst used} $scan_flops {
  if {[source_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
    incr loose
  }
}
if {$loose} {
  fail "$loose scan flops take their scan enable from elsewhere than scan_en"
}

# Tile chains at the top: tile t, chain k on ports scan_tile_in and
# scan_tile_out bit 16t+k, and the tile's scan enable from scan_en
if {$level eq "csl_top"} {
  set tiles 0
  set tile_chains 16
  set reached 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "csl_tile"} continue
    incr tiles
    if {![regexp {u_tile_(\d+)$} [$inst getName] -> tile]} {
      fail "tile [$inst getName] has an unknown name"
      continue
    }
    if {[source_port [[$inst findITerm scan_en] getNet]] ne "scan_en"} {
      fail "[$inst getName]/scan_en is not driven from scan_en"
    }
    for {set chain 0} {$chain < $tile_chains} {incr chain} {
      set bit [expr {$tile_chains * $tile + $chain}]
      set input [$inst findITerm scan_in\[$chain\]]
      set output [$inst findITerm scan_out\[$chain\]]
      if {$input eq "NULL" || $output eq "NULL"} {
        fail "[$inst getName] has no scan_in\[$chain\] or scan_out\[$chain\]"
        continue
      }
      set source [source_port [$input getNet]]
      set ends [links [$output getNet]]
      if {$source ne "scan_tile_in\[$bit\]"} {
        fail "[$inst getName]/scan_in\[$chain\] comes from '$source', not scan_tile_in\[$bit\]"
      } elseif {$ends ne [list [list port scan_tile_out\[$bit\]]]} {
        fail "[$inst getName]/scan_out\[$chain\] reaches '$ends', not scan_tile_out\[$bit\]"
      } else {
        incr reached
      }
    }
  }
  if {$tiles != 8} {
    fail "$tiles tiles, 8 expected"
  }
  puts "check_scan_chains: $reached of [expr {8 * $tile_chains}] tile chains reach their own ports"
}

if {$failures} {
  puts "check_scan_chains: FAIL, $failures findings"
  exit 1
}
puts "check_scan_chains: PASS"
