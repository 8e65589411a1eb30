# Reading a stage of the layout flow
source flow/lib.tcl

if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
} else {
  set_thread_count 4
}

proc read_corner {corner} {
  suppress_message STA 1212
  foreach file [liberty_files $corner] {
    read_liberty $file
  }
}

# Read constraints. A name that matches nothing only gets a warning from the
# timer, so stop on it here.
proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set messages [utl::teeStringEnd]
  set unmatched [regexp -all -line {^\[WARNING STA-\d+\] .* not found\.$} $messages]
  if {$unmatched} {
    error "$sdc: $unmatched names match nothing"
  }
}

# Database, Liberty of one corner, the constraints and wire models
proc open_stage {database corner sdc} {
  read_corner $corner
  read_db $database
  read_constraints $sdc
  source $::platform_dir/setRC.tcl
}

# Put every supply pin on its net, and stop on one that is left over
proc connect_supply {} {
  global_connect
  set loose {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend loose [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $loose]} {
    error "[llength $loose] supply pins on no net, first [lrange $loose 0 4]"
  }
}
