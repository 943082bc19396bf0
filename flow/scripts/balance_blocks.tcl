# Balance the register tree against the hardened blocks

# Find each block's registers' arrival
# A block's registers are clocked at its clock pin's arrival plus their mean insertion
# delay at the slow corner, which the block's view step writes beside the views. The
# view's max_clock_tree_path is its latest register: balanced to that (266.9 ps against a
# mean of 216.9 ps), the top's registers came 28 ps after the lanes' at SS, and flat
# timing, whose port budgets count from the mean of all registers, missed input hold at
# FF by 3.6 ps where the top alone kept +9.2 ps (flat-route-5).
source /opt/signoff/sdc.tcl
if {![file readable $::env(FGU_BLOCK_CLOCK_FACTS)]} {
  utl::error FLW 962 "$::env(FGU_BLOCK_CLOCK_FACTS) is missing: write the block's views again"
}
source $::env(FGU_BLOCK_CLOCK_FACTS)
set file [open $::env(FGU_BLOCK_SLOW_VIEW)]
set view [read $file]
close $file
set insertion [regexp -all -inline {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\);\s*\}\s*cell_fall\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $view]
if {[llength $insertion] != 3} {
  utl::error FLW 960 "No max_clock_tree_path in $::env(FGU_BLOCK_SLOW_VIEW)"
}

# Stop on a view written before the block's clock tree
# Its clock pin then loads the whole unbuffered clock net and its earliest register
# sits at the pin. Views of the placed lane gave 664 fF there, the lanes' registers
# read 354 ps after the top's, and the balance began to delay the whole register tree
# to meet them (run top-shake-1).
if {[regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("0\.0*"\)} $view]} {
  utl::error FLW 961 "$::env(FGU_BLOCK_SLOW_VIEW) has no clock tree: write the views from 4_cts or later"
}
set insertion [expr {[dict get $lane_insertion_ns slow] * 1000.0}]
set block [ord::get_db_block]
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(FGU_BLOCK_MASTER)} {
    lappend blocks $inst
  }
}
proc block_arrival {blocks insertion} {
  set sum 0.0
  foreach inst $blocks {
    set pin [sta::find_pin "[$inst getName]/$::env(FGU_BLOCK_CLOCK_PIN)"]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    set sum [expr {$sum + [sta::time_sta_ui [dict get $times $::env(FGU_BLOCK_CLOCK) slow]]}]
  }
  return [expr {$sum / [llength $blocks] + $insertion}]
}

# Delay the earlier side until the means meet
# The registers are delayed ahead of the tree's root, the blocks ahead of their own
# buffers, each new buffer next to the loads. The first buffer shows the step, and the
# gap then gets four fifths of what it holds, again until none fits.
set port_net [[$block findBTerm $::env(FGU_BLOCK_CLOCK)] getNet]
set block_buffers {}
foreach inst $blocks {
  foreach iterm [[[$inst findITerm $::env(FGU_BLOCK_CLOCK_PIN)] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal]} {
          lappend block_buffers [sta::find_pin "[[$iterm getInst] getName]/[[$input getMTerm] getName]"]
        }
      }
    }
  }
}
set tree_roots {}
foreach iterm [$port_net getITerms] {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$pin ni $block_buffers} {
    lappend tree_roots $pin
  }
}
set added 0
set sign 0
set previous ""
while {1} {
  estimate_parasitics -placement
  set registers [mean_clock_arrival $::env(FGU_BLOCK_CLOCK) slow]
  set blocks_mean [block_arrival $blocks $insertion]
  puts [format "Block balance: registers at %.1f ps, blocks' registers at %.1f ps (insertion %.1f), %d buffers added" \
    $registers $blocks_mean $insertion $added]
  set gap [expr {$blocks_mean - $registers}]

  # Turn round on an overshoot
  # A buffer ahead of the blocks also takes their load off the root net, which once
  # sped the register tree up by 70 ps and left the blocks' registers 75.8 ps late
  # (run top-shake-3).
  if {!$sign || $sign * $gap < -$::env(FGU_BALANCE_TOLERANCE)} {
    set sign [expr {$gap > 0 ? 1 : -1}]
    set previous ""
  }
  set gap [expr {$sign * $gap}]
  if {$previous eq ""} {
    set count [expr {$gap > $::env(FGU_BALANCE_TOLERANCE) ? 1 : 0}]
  } else {
    set step [expr {($previous - $gap) / $count}]
    set count [expr {$step > 0 ? int(round(0.8 * $gap / $step)) : 0}]
  }
  if {$count < 1 || $added >= 80} break
  set loads [expr {$sign > 0 ? $tree_roots : $block_buffers}]
  set name [expr {$sign > 0 ? "tree_delay" : "block_delay"}]
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell $::env(FGU_BALANCE_BUFFER) -net [get_nets -of_objects [lindex $loads 0]] \
      -load_pins $loads -buffer_name $name -net_name ${name}ed
  }
  incr added $count
  set previous $gap
}
