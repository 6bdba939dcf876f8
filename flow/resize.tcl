# Repair setup

# Free the fanout trees for sizing, now that the placer has kept them
set tree_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match fanout_tree_* [$inst getName]]} {
    lappend tree_nets [[[$inst findITerm A] getNet] getName]
    lappend tree_nets [[[$inst findITerm X] getNet] getName]
  }
}
if {[llength $tree_nets]} {
  unset_dont_touch [get_cells fanout_tree_*]
  unset_dont_touch [get_nets [lsort -unique $tree_nets]]
  puts "Repair: fanout trees free for sizing, [llength [lsort -unique $tree_nets]] nets"
}
