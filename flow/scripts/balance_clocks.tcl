# Balance one clock tree against another

# Delay the follower at its root until its registers meet the leader's mean arrival
# The trees are built apart, so the smaller one comes out early. Buffers go in at the
# root, beside the tree's first buffer. The first buffer shows the step, and the gap
# then gets four fifths of what it holds, again until none fits, because each buffer
# added to the chain delays a little more than the one before.
source /opt/signoff/sdc.tcl
lassign $::env(FGU_BALANCE_CLOCKS) follower leader
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set root [[$block findBTerm $follower] getNet]
lassign [[lindex [$root getITerms] 0] getAvgXY] found x y
set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
set added 0
set previous ""
while {1} {
  estimate_parasitics -placement
  set gap [expr {[mean_clock_arrival $leader slow] - [mean_clock_arrival $follower slow]}]
  puts [format "Clock balance: %s %.1f ps ahead of %s at the slow corner, %d buffers added" $follower $gap $leader $added]
  if {$previous eq ""} {
    set count [expr {$gap > $::env(FGU_BALANCE_TOLERANCE) ? 1 : 0}]
  } else {
    set step [expr {($previous - $gap) / $count}]
    set count [expr {$step > 0 ? int(round(0.8 * $gap / $step)) : 0}]
  }
  if {$count < 1 || $added >= 80} break
  for {set i 0} {$i < $count} {incr i} {
    # Name the nets apart from the buffers: a Verilog netlist has one scope for both
    insert_buffer -buffer_cell $::env(FGU_BALANCE_BUFFER) -net [get_nets [$root getName]] -location $location \
      -buffer_name ${follower}_delay -net_name ${follower}_delayed
  }
  incr added $count
  set previous $gap
}
