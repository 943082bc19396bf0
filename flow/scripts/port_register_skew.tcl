# Bring port registers back towards the registers' mean clock arrival

# Sign-off holds each port register's clock arrival within 5% of the period (58.8 ps
# for clk) of the mean arrival at all registers. On top-route-1, u_completion's
# complete_error sat on a leaf 89.6 ps after that mean at SS and failed (run
# top-signoff-4). On the tree's placement parasitics it read only 41.7 ps after the
# mean: routing lengthened its leaf's feed and moved the mean 17 ps earlier.
# Here each port register of FGU_PORT_SKEW_CLOCK whose arrival lies more than
# FGU_PORT_SKEW_TARGET ps after or before the mean moves to the register leaf, within
# FGU_PORT_SKEW_REACH um of it, whose arrival is nearest the mean. Arrivals and the
# mean are measured as sign-off measures them (/opt/signoff/sdc.tcl), at the slow corner.
# The script runs twice: after the tree on placement parasitics, and after global
# routing on the global routes' parasitics. On top-route-2's global routes,
# complete_tag[2] read +54.9 ps, where the placement estimate had +24.7 and sign-off of
# the routed top +58.3 (top-signoff-5).
# A register more than FGU_PORT_SKEW_FAR ps from the mean may reach
# FGU_PORT_SKEW_FAR_REACH um: at global route of the third top placement, every leaf
# within 30 um of u_shuffle/result[116] came 57 to 66 ps after the mean, since the
# tree fed that corner's leaves over 120 to 150 um from the die's middle.

source /opt/signoff/sdc.tcl
source $::env(FGU_SCRIPTS)/clock_leaves.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set skew_clock $::env(FGU_PORT_SKEW_CLOCK)
set skew_target $::env(FGU_PORT_SKEW_TARGET)
set skew_reach [expr {$::env(FGU_PORT_SKEW_REACH) * $dbu}]
# FGU_PORT_SKEW_PARASITICS: placement (after the tree) or global_routing (after global
# routing, where the moved clock pins are routed again incrementally)
set port_skew_parasitics placement
if {[info exists ::env(FGU_PORT_SKEW_PARASITICS)]} {
  set port_skew_parasitics $::env(FGU_PORT_SKEW_PARASITICS)
}
estimate_parasitics -$port_skew_parasitics
set skew_far 1e9
set skew_far_reach $skew_reach
if {[info exists ::env(FGU_PORT_SKEW_FAR)]} {
  set skew_far $::env(FGU_PORT_SKEW_FAR)
  set skew_far_reach [expr {$::env(FGU_PORT_SKEW_FAR_REACH) * $dbu}]
}

# Port registers: those whose data input a port reaches through logic alone, or that
# reach a port so, found on the netlist: a walk from each port through standard cells
# other than registers, clock gates and macros. Scan inputs and enables don't count.
proc port_skew_registers {} {
  set block [ord::get_db_block]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set clock_ports [get_full_name $source] 1
    }
  }
  set registers {}
  foreach direction {forward backward} {
    set pending {}
    foreach bterm [$block getBTerms] {
      if {[dict exists $clock_ports [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
      set io [$bterm getIoType]
      if {($direction eq "forward" && $io eq "INPUT") || ($direction eq "backward" && $io eq "OUTPUT")} {
        lappend pending [$bterm getNet]
      }
    }
    set seen {}
    while {[llength $pending]} {
      set net [lindex $pending end]
      set pending [lrange $pending 0 end-1]
      if {[dict exists $seen [$net getId]]} continue
      dict set seen [$net getId] 1
      foreach iterm [$net getITerms] {
        if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDF|DFF)} $master]} {
          if {[[$iterm getMTerm] getName] ni {SI SE}} {
            dict set registers [$inst getName] 1
          }
          continue
        }
        if {[[$inst getMaster] isBlock] || [regexp {^ICG} $master]} continue
        foreach other [$inst getITerms] {
          if {[$other getNet] eq "NULL" || [[$other getNet] getSigType] ne "SIGNAL"} continue
          if {$direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]} {
            lappend pending [$other getNet]
          }
        }
      }
    }
  }
  return [dict keys $registers]
}

proc port_skew_clock_pin {name} {
  set inst [[ord::get_db_block] findInst $name]
  return [sta::find_pin "$name/CLK"]
}

# A register's arrival as sign-off measures it: midway between early and late, at the
# slow corner, in ps
proc port_skew_arrival {pin} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {[dict get $times $::env(FGU_PORT_SKEW_CLOCK) slow] * 1e12}]
}

# The port registers of the clock and their arrivals
proc port_skew_table {clock} {
  sta::worst_slack_cmd max
  set table {}
  foreach name [port_skew_registers] {
    set pin [port_skew_clock_pin $name]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times $clock]} continue
    dict set table $name [port_skew_arrival $pin]
  }
  return $table
}
# The mean over all the clock's registers, as sign-off and the SDC's port budgets take it
proc port_skew_mean {table} {
  return [mean_clock_arrival $::env(FGU_PORT_SKEW_CLOCK) slow]
}

set table [port_skew_table $skew_clock]
if {[dict size $table] == 0} {
  utl::error FLW 970 "No port registers on $skew_clock"
}
set mean [port_skew_mean $table]
puts [format "Port skew: %d port registers on %s, mean arrival %.1f ps" [dict size $table] $skew_clock $mean]

if {$port_skew_parasitics eq "global_routing"} {
  global_route -start_incremental
}

# The slowest clock pin of a leaf, at the slow corner on the placement estimate, in ps
# Clock wires are estimated on M5 as in the tree step, also after global routing.
set skew_max_slew $::env(FGU_PORT_SKEW_MAX_SLEW)
set_wire_rc -clock -layer M5
proc port_skew_leaf_slew {net} {
  estimate_parasitics -placement
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# The register leaves and their arrivals
# Only registers on these leaves move, and only among them: a register behind a clock
# gate stays there.
set leaves {}
set leaf_names {}
foreach net [hang_leaf_nets [[$block findBTerm $skew_clock] getNet]] {
  set driver ""
  set arrival ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {$arrival eq "" && [[$iterm getMTerm] getName] eq "CLK"} {
      set arrival [port_skew_arrival [sta::find_pin "[[$iterm getInst] getName]/CLK"]]
    }
  }
  if {$driver ne "" && $arrival ne ""} {
    lappend leaves [list $net $driver $arrival]
    dict set leaf_names [$net getName] 1
  }
}

# Move each register that lies more than the target from the mean, late or early
# An early register moves only to a leaf at least 10 ps later, a late one only to a
# leaf at least 10 ps earlier.
set moved 0
dict for {name arrival} $table {
  set offset [expr {$arrival - $mean}]
  if {abs($offset) <= $skew_target} continue
  set side [expr {$offset > 0 ? "after" : "before"}]
  set inst [$block findInst $name]
  if {![dict exists $leaf_names [[[$inst findITerm CLK] getNet] getName]]} {
    puts [format "Port skew: %s at %.1f ps (%.1f %s the mean) is not on a register leaf" $name $arrival [expr {abs($offset)}] $side]
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set reach [expr {abs($offset) > $skew_far ? $skew_far_reach : $skew_reach}]

  # Rank the leaves in reach
  # A leaf that brings the register within the target ranks by distance, nearest first,
  # ahead of the rest, which rank by their gap to the mean.
  set candidates {}
  foreach leaf $leaves {
    lassign $leaf net driver leaf_arrival
    if {$offset > 0 ? $leaf_arrival > $arrival - 10 : $leaf_arrival < $arrival + 10} continue
    set dbox [$driver getBBox]
    set distance [expr {abs(([$dbox xMin] + [$dbox xMax]) / 2 - $x) + abs(([$dbox yMin] + [$dbox yMax]) / 2 - $y)}]
    if {$distance > $reach} continue
    set gap [expr {abs($leaf_arrival - $mean)}]
    set rank [expr {$gap <= $skew_target ? $distance : 1e12 + $gap}]
    lappend candidates [list $rank $distance $leaf]
  }
  if {![llength $candidates]} {
    puts [format "Port skew: %s at %.1f ps (%.1f %s the mean) has no leaf 10 ps nearer the mean within reach" \
      $name $arrival [expr {abs($offset)}] $side]
    continue
  }

  # Take the first leaf whose clock pins keep their slew
  # A register moved 56 um onto a leaf raised that leaf's clock slew to 57.9 ps at TT
  # against 60 in sign-off (top-signoff-7), so each move is measured on the placement
  # estimate and undone where the leaf's slowest clock pin passes FGU_PORT_SKEW_MAX_SLEW.
  set clk [$inst findITerm CLK]
  set old_net [$clk getNet]
  set placed ""
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate rank distance leaf
    lassign $leaf net driver leaf_arrival
    $clk disconnect
    $clk connect $net
    set slew [port_skew_leaf_slew $net]
    if {$slew <= $skew_max_slew} {
      set placed $candidate
      break
    }
    puts [format "Port skew: %s not moved to %s, %.1f um away: clock slew %.1f ps" $name [$net getName] \
      [expr {double($distance) / $dbu}] $slew]
    $clk disconnect
    $clk connect $old_net
  }
  if {$placed eq ""} continue
  incr moved
  puts [format "Port skew: %s moved from %s (%.1f ps) to %s (%.1f ps), %.1f um away, clock slew %.1f ps" $name \
    [$old_net getName] $arrival [$net getName] $leaf_arrival [expr {double($distance) / $dbu}] $slew]
}
if {$port_skew_parasitics eq "global_routing"} {
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_port_skew.rpt
  # The clock pins' new connections leave their nets marked in the parasitics
  # estimator, and the global-route estimate does not clear the marks: the next repair
  # then stopped with EST-0104 (inconsistent parasitics state). The placement
  # estimate clears them, and the global-route estimate follows.
  estimate_parasitics -placement
}
estimate_parasitics -$port_skew_parasitics

# The result
set table [port_skew_table $skew_clock]
set mean [port_skew_mean $table]
set worst 0.0
set worst_name ""
dict for {name arrival} $table {
  if {abs($arrival - $mean) > abs($worst)} {
    set worst [expr {$arrival - $mean}]
    set worst_name $name
  }
}
puts [format "Port skew: %d registers moved; mean %.1f ps, farthest %s at %+.1f ps" $moved $mean $worst_name $worst]
