# Scan chain order by clock leaf

# Chains are stitched by location before the tree exists, so neighbours on a chain often
# sit on different clock-gate branches. Every such hop needed hold delay: on top-grt-8,
# 2,794 hops between branches took 2,961 hold cells and 1,317 hops within one leaf took
# 44. Once the tree is built, each chain keeps its flops and is put in order again, its
# flops grouped by the leaf net at their clock pins. The groups follow one another in the
# order of their mean place in the stitched chain, and keep that order inside.
proc scan_reorder {report} {
  set block [ord::get_db_block]
  set avoid_last [expr {[info exists ::env(SCAN_CHAIN_END_AVOID)] ? $::env(SCAN_CHAIN_END_AVOID) : {}}]

  # Read the stitched order
  set chains {}
  set chain_clock {}
  set file [open $report r]
  while {[gets $file line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} continue
    # Names keep their escapes, so the line is split as text rather than as a list
    if {![regexp {^(\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> chain position name polarity clock]} {
      utl::error FLW 933 "Unreadable line in $report: $line"
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 930 "Scan flop $name of chain $chain is not in the design"
    }
    dict lappend chains $chain $inst
    dict set chain_clock $chain $clock
  }
  close $file
  if {![dict size $chains]} {
    utl::error FLW 931 "No scan chains in $report"
  }

  set hops_before 0
  set hops_after 0
  set lines {}
  dict for {chain order} $chains {

    # Group the flops by clock leaf
    set groups {}
    set index 0
    foreach inst $order {
      set leaf [[[$inst findITerm CLK] getNet] getName]
      dict lappend groups $leaf [list $index $inst]
      incr index
    }
    set previous_leaf ""
    foreach inst $order {
      set leaf [[[$inst findITerm CLK] getNet] getName]
      if {$previous_leaf ne "" && $leaf ne $previous_leaf} { incr hops_before }
      set previous_leaf $leaf
    }

    # Put the groups in order of their mean place
    set ranked {}
    dict for {leaf members} $groups {
      set sum 0
      foreach member $members { incr sum [lindex $member 0] }
      lappend ranked [list [expr {double($sum) / [llength $members]}] $leaf $members]
    }
    set new_order {}
    foreach group [lsort -real -index 0 $ranked] {
      foreach member [lindex $group 2] { lappend new_order [lindex $member 1] }
    }
    incr hops_after [expr {[llength $ranked] - 1}]

    # Keep a synchronizer's first stage off the chain's end
    foreach pattern $avoid_last {
      if {[string match $pattern [[lindex $new_order end] getName]] && [llength $new_order] > 1} {
        set new_order [lreplace $new_order end-1 end [lindex $new_order end] [lindex $new_order end-1]]
      }
    }

    # Connect the chain again
    # The QN nets stay as they are, and each SI pin moves to its new neighbour's QN net.
    set scan_out_net [[$block findBTerm scan_out\[$chain\]] getNet]
    set out_buffer ""
    foreach iterm [$scan_out_net getITerms] {
      if {[$iterm isOutputSignal]} { set out_buffer [$iterm getInst] }
    }
    if {$out_buffer eq ""} {
      utl::error FLW 932 "No driver of scan_out\[$chain\]"
    }
    foreach inst $new_order {
      [$inst findITerm SI] disconnect
    }
    set previous [[$block findBTerm scan_in\[$chain\]] getNet]
    set position 0
    foreach inst $new_order {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      lappend lines "$chain $position [$inst getName] [expr {$position % 2 ? "inverted" : "true"}] [dict get $chain_clock $chain]"
      incr position
    }
    set buffer_input [$out_buffer findITerm A]
    $buffer_input disconnect
    $buffer_input connect $previous
    puts "Scan chain $chain: [llength $new_order] flops on [llength $ranked] clock leaves"
  }

  # Write the new order over the stitched one
  set file [open $report w]
  puts $file "# chain position instance polarity clock"
  foreach line $lines { puts $file $line }
  close $file
  puts "Scan order: $hops_before hops between clock leaves before, $hops_after after"
}

scan_reorder $::env(REPORTS_DIR)/scan_chains.txt
