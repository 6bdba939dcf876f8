# Resumption of the routed ECO after its last finished round
#
# Sourced by flow/eco.tcl. Three rounds take about seven hours at this
# size, longer than a session may run. Each finished round writes its
# database over the final stage's input, 6_1_fill.odb, and records in
# 6_eco_state.tcl that file's checksum and the settings of every round up
# to it; the route's own database is kept as 6_eco_round0.odb. A stage that
# loads a database with that checksum, under the same settings for the
# finished rounds, goes on with the next round. If a finished round's
# settings have changed, the route's database goes back in place and the
# stage stops, to be run again. flow/test_eco_state.tcl exercises each case.

# Checksums of the scripts that a round runs, as one string
proc cpmd_eco_scripts {paths} {
  set text ""
  foreach path $paths {
    append text "[file tail $path] [lindex [exec sha256sum $path] 0] "
  }
  return $text
}

# The settings that round ROUND runs with (every CPMD_ECO_* value at that
# round, after the scripts' checksums). The number of rounds is left out:
# a round added at the end leaves the finished ones standing.
proc cpmd_eco_signature {round} {
  set text $::cpmd_eco_scripts
  foreach name [lsort [array names ::env CPMD_ECO_*]] {
    if {$name ni {CPMD_ECO_PROBE CPMD_ECO_ROUNDS}} {
      append text " $name=[cpmd_eco_setting $name $round]"
    }
  }
  return $text
}

# The first round to run on the loaded input, and a note if resumed
proc cpmd_eco_resume {results} {
  set input $results/6_1_fill.odb
  set state_file $results/6_eco_state.tcl
  set start $results/6_eco_round0.odb
  set loaded [lindex [exec sha256sum $input] 0]
  if {[file exists $state_file]} {
    set stream [open $state_file]
    set state [read $stream]
    close $stream
    if {[dict get $state input] eq $loaded} {
      set done [dict get $state rounds]
      for {set round 1} {$round <= [llength $done]} {incr round} {
        if {[lindex $done [expr {$round - 1}]] ne [cpmd_eco_signature $round]} {
          file copy -force $start $input
          file delete $state_file
          utl::error FLW 949 "Routed ECO: the settings of finished round $round have changed; the route's database is back in 6_1_fill.odb, run the stage again."
        }
      }
      return [list [expr {[llength $done] + 1}] "resumed after round [llength $done] on $loaded"]
    }
  }
  file delete $state_file
  file copy -force $input $start
  return [list 1 ""]
}

# After round ROUND has written its database as 6_1_fill.odb
proc cpmd_eco_record {results round} {
  set done {}
  for {set finished 1} {$finished <= $round} {incr finished} {
    lappend done [cpmd_eco_signature $finished]
  }
  set stream [open $results/6_eco_state.tcl w]
  puts $stream [list input [lindex [exec sha256sum $results/6_1_fill.odb] 0] rounds $done]
  close $stream
}
