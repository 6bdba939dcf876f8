# Test of flow/eco_state.tcl, the routed ECO's resumption
#
# Run by 'make check-eco-state' (part of 'make ci') with openroad, whose
# utl::error the script calls. Each case builds a scratch results folder
# with small files in place of the databases. The last case checks that a
# changed setting of a finished round stops the stage and puts the route's
# database back. Any failed expectation exits with status 1.

set dir [file dirname [file normalize [info script]]]
proc cpmd_eco_setting {name round} {
  set values [split $::env($name) ,]
  return [string trim [lindex $values [expr {min($round, [llength $values]) - 1}]]]
}
source [file join $dir eco_state.tcl]
set ::cpmd_eco_scripts [cpmd_eco_scripts [list [file join $dir eco_state.tcl]]]
foreach name [array names ::env CPMD_ECO_*] {
  unset ::env($name)
}
set ::env(CPMD_ECO_ROUNDS) 3
set ::env(CPMD_ECO_SETUP_MARGIN) 0.1,0.05,0.1

set failures 0
proc expect {what got want} {
  if {$got ne $want} {
    puts "FAIL $what: $got, expected $want"
    incr ::failures
  } else {
    puts "ok   $what: $got"
  }
}
proc write_file {path text} {
  set stream [open $path w]
  puts -nonewline $stream $text
  close $stream
}
proc read_file {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  return $text
}

set results [file join [pwd] eco_state_test]
file delete -force $results
file mkdir $results

# A route's database: start at round 1, kept as round 0
write_file $results/6_1_fill.odb "route"
expect "fresh input, first round" [lindex [cpmd_eco_resume $results] 0] 1
expect "fresh input, kept as round 0" [read_file $results/6_eco_round0.odb] "route"

# Rounds 1 and 2 finish, each writing its database as the input
write_file $results/6_1_fill.odb "round 1"
cpmd_eco_record $results 1
write_file $results/6_1_fill.odb "round 2"
cpmd_eco_record $results 2
lassign [cpmd_eco_resume $results] first note
expect "after round 2, first round" $first 3
expect "after round 2, note" [string match "resumed after round 2 *" $note] 1

# A later round's setting changed: the finished rounds stand
set ::env(CPMD_ECO_SETUP_MARGIN) 0.1,0.05,0.2
expect "third round's margin changed, first round" [lindex [cpmd_eco_resume $results] 0] 3

# A fourth round added: the finished rounds stand
set ::env(CPMD_ECO_ROUNDS) 4
set ::env(CPMD_ECO_SETUP_MARGIN) 0.1,0.05,0.2,0.1
expect "fourth round added, first round" [lindex [cpmd_eco_resume $results] 0] 3

# A new route's database: the state does not apply
write_file $results/6_1_fill.odb "another route"
expect "new route, first round" [lindex [cpmd_eco_resume $results] 0] 1
expect "new route, kept as round 0" [read_file $results/6_eco_round0.odb] "another route"
expect "new route, state removed" [file exists $results/6_eco_state.tcl] 0

# A finished round's setting changed: the stage stops, round 0 goes back
write_file $results/6_1_fill.odb "round 1"
cpmd_eco_record $results 1
set ::env(CPMD_ECO_SETUP_MARGIN) 0.2,0.05,0.2
set stopped [catch {cpmd_eco_resume $results} message]
expect "first round's margin changed, stopped" $stopped 1
expect "first round's margin changed, message" [string match "*FLW-0949*" $message] 1
expect "first round's margin changed, input" [read_file $results/6_1_fill.odb] "another route"
expect "first round's margin changed, state removed" [file exists $results/6_eco_state.tcl] 0

file delete -force $results
if {$failures > 0} {
  puts "eco state: $failures checks failed"
  exit 1
}
puts "eco state: all checks passed"
exit 0
