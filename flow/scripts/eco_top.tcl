# Metal-neutral ECO on a routed level: the top, and revision B0's lane
#
# Reads the routed database of the level's run (copied into this variant as 6_0_routed),
# and writes this variant's 6_1_fill.odb, from which the flow's final report and GDS
# merge run as usual (make flow-top-eco). No cell is added, moved or resized and no
# wire changes, so the routing stands as the base run left it:
#
# 1. Nets that share a name with an instance are renamed: a Verilog netlist has one
#    scope for both, so such a netlist does not compile. Databases built before the
#    balance scripts named their nets *_delayed carry 11 of them; newer ones none.
# 2. The routed nets are extracted and read at the slow, typical and fast corners.
# 3. Cells change threshold voltage only, between the R, L and SL flavours of one
#    cell, which share their layout but for the implant layers:
#    - drivers of data pins over Liberty's slew limit at the slow corner, and clock
#      drivers whose registers' clock pins are over FGU_ECO_CLOCK_SLEW at the typical
#      corner, take a faster flavour;
#    - a cell on each path that misses setup at the slow corner by less than the
#      margin takes a faster flavour, kept only where hold at its outputs stays inside
#      its margin; where every cell is refused, the endpoint's register or clock gate
#      may, kept only where the design's worst hold at the fast corner stays inside it;
#    - a cell on each path that misses hold at the fast corner takes a slower flavour,
#      the launching register last, kept only where setup at its outputs stays inside
#      its margin.
#
# An earlier form of this stage repaired with new buffers and routed the changed nets
# again. On the top, the detailed router then reported 515,705 violations at 30% of
# its first pass (the routed base had 3,060 at that point), so rerouting was dropped.
#
# The stage runs as three sessions (FGU_ECO_STEP): "extract" renames and extracts,
# and writes only the parasitics, because extraction reorders the wires and drops the
# router's patches (48,141 rectangles fell to 522 in a database written after it);
# "clock" renames again, swaps the slew drivers and writes 6_0_clock.odb; "paths"
# reads that and swaps for setup and hold. In one session, the first swap on a data
# path after the clock drivers' swaps crashed openroad (signal 11) in a slack query.
set step $::env(FGU_ECO_STEP)
source $::env(SCRIPTS_DIR)/load.tcl
if {$step in {extract clock}} {
  load_design 6_0_routed.odb 6_0_routed.sdc
} else {
  load_design 6_0_clock.odb 6_0_routed.sdc
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

# Cell libraries that the flow names and the database lacks: B0's lane was built with
# the L and R flavours, and its ECO stage is run with SL as well (flow/flow.mk)
foreach lef $::env(ADDITIONAL_LEFS) {
  if {![string match *asap7sc7p5t_28_*_1x_*.lef $lef]} continue
  if {[$db findLib [file rootname [file tail $lef]]] ne "NULL"} continue
  read_lef -library $lef
  puts "ECO: read the cell library [file tail $lef]"
}

# A revision keeps the clock tree of the database it starts from (sign-off's [frozen]
# clock_tree counts clock gates and clock buffers), so with FGU_ECO_KEEP_CLOCK_TREE = 1 no
# clock driver or clock gate changes flavour. A1's first ECO stage swapped the clock gate
# u_store_buffer/g_entry[1].u_gate.u_cell for setup, and frozen failed on it (a1-signoff-1).
set keep_clock_tree [expr {[info exists ::env(FGU_ECO_KEEP_CLOCK_TREE)] && $::env(FGU_ECO_KEEP_CLOCK_TREE) eq "1"}]
proc eco_is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}
set setup_margin $::env(FGU_ECO_SETUP_MARGIN)
set hold_margin $::env(FGU_ECO_HOLD_MARGIN)
set clock_slew_limit $::env(FGU_ECO_CLOCK_SLEW)

# Net names
if {$step in {extract clock}} {
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} continue
    set new ${name}_delayed
    while {[$block findNet $new] ne "NULL"} {
      append new _
    }
    $net rename $new
    incr renamed
  }
  puts "ECO: $renamed nets renamed apart from instances"
}

# Parasitics of the routed nets, read at each corner
if {$step eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/eco.spef
  exit
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco.spef
}

# The ports' budgets: the project's SDC again, so that at_mean_arrival takes the
# registers' mean clock arrival on this database and these parasitics, as sign-off
# does. The saved SDC holds the figures of the clock tree stage, with which the stage
# read +8.15 ps of hold at FF where sign-off read +2.2 ps, on store_ready (top-eco-11).
source $::env(FGU_SDC_FILE)
set_propagated_clock [all_clocks]

proc eco_worst {corner delay} {
  set ends [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack]
  if {![llength $ends]} {
    return "none"
  }
  return [format %.2f [sta::time_sta_ui [[lindex $ends 0] slack]]]
}
proc eco_slack {label} {
  foreach corner $::env(CORNERS) {
    puts "ECO $label: $corner setup WNS [eco_worst $corner max] ps, hold WNS [eco_worst $corner min] ps"
  }
  report_tns
}
eco_slack "before $step"

# Flavours, fastest last
set ::eco_flavours {R L SL}
proc eco_flavour {inst step} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.+_ASAP7_75t_)(R|L|SL)$} $name -> stem flavour]} {
    return ""
  }
  set index [expr {[lsearch $::eco_flavours $flavour] + $step}]
  if {$index < 0 || $index >= [llength $::eco_flavours]} {
    return ""
  }
  set master [$::db findMaster $stem[lindex $::eco_flavours $index]]
  if {$master eq "NULL" || [llength [get_lib_cells -quiet */[$master getName]]] == 0} {
    return ""
  }
  return $master
}
set ::eco_swaps {}
proc eco_swap {inst master} {
  set old [$inst getMaster]
  if {![$inst swapMaster $master]} {
    return ""
  }
  return $old
}
proc eco_record {inst old why} {
  lappend ::eco_swaps [list [$inst getName] [$old getName] [[$inst getMaster] getName] $why]
}
proc eco_outputs {inst} {
  return [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
}
# Worst slack of a kind over an instance's outputs, in ps
proc eco_pin_slack {inst kind} {
  set worst 1e9
  foreach pin [eco_outputs $inst] {
    set slack [get_property $pin $kind]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
proc eco_is_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}
# Instances along a path's data pins, launching register first
proc eco_path_insts {end} {
  set insts {}
  set previous ""
  foreach pin [[$end path] pins] {
    set cell [$pin instance]
    if {$cell eq "NULL" || $cell eq "" || [get_name $cell] eq "" || [get_name $cell] eq $previous} continue
    set previous [get_name $cell]
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ne "NULL"} {
      lappend insts $inst
    }
  }
  # The path lists its pins from the endpoint back
  return [lreverse $insts]
}

# Paths under a margin, as endpoint pins and the instances along each path, launch
# first. Nothing of the path ends is kept: a swap makes them stale, and a slack query
# on the changed netlist with them held crashed openroad (signal 11).
proc eco_paths {delay corner margin} {
  set found {}
  foreach end [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 500 \
      -endpoint_path_count 1 -slack_max $margin -sort_by_slack] {
    lappend found [list [get_full_name [$end pin]] [eco_path_insts $end]]
  }
  return $found
}
proc eco_end_slack {endpoint delay corner} {
  # By its exact name: a pattern reads a bus pin's brackets as a character class
  set to [sta::find_pin $endpoint]
  if {$to eq "NULL" || $to eq ""} {
    set to [get_ports [string map {[ \\[ ] \\]} $endpoint]]
  }
  set ends [find_timing_paths -to $to -path_delay $delay -scenes $corner]
  if {![llength $ends]} {
    return 1e9
  }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

# A pin by the name that a report prints: exactly, else as a pattern with its brackets
# escaped (the name of a register with a bit index carries them escaped)
proc eco_find_pin {name} {
  set pin [sta::find_pin $name]
  if {$pin ne "NULL" && $pin ne ""} {
    return $pin
  }
  return [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
}
# Drivers of the nets whose pins a slew report lists, given a filter on the pin
proc eco_slew_drivers {report filter} {
  set drivers {}
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
    set pin [eco_find_pin $name]
    if {![llength $pin]} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || ![$filter $iterm]} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL"} {
      dict set drivers [[$driver getInst] getName] [$driver getInst]
    }
  }
  close $file
  return $drivers
}
proc eco_clock_sink {iterm} {
  # Registers' and clock gates' clock pins, as sign-off counts them
  return [expr {[[$iterm getNet] getSigType] eq "CLOCK" && [[$iterm getMTerm] getName] eq "CLK"}]
}
proc eco_data_pin {iterm} {
  return [expr {[[$iterm getNet] getSigType] ne "CLOCK"}]
}

if {$step eq "clock"} {
  # Data slew at the slow corner, against Liberty's limits less the flow's margin
  # Each round swaps every driver still over its limit one flavour faster, until none
  # is over or none has a faster flavour: after one round, u_pick/_1861_ (INVx2, R to L)
  # still drove 346.9 ps against 320 at SS in sign-off (top-signoff-6).
  set report $::env(REPORTS_DIR)/eco_slew_slow.rpt
  for {set round 1} {$round <= 3} {incr round} {
    report_check_types -scenes slow -max_slew -violators -max_count 1000000 > $report
    set data_drivers [eco_slew_drivers $report eco_data_pin]
    puts "ECO: round $round, [dict size $data_drivers] data drivers over their slew limit at the slow corner"
    set swapped 0
    dict for {name inst} $data_drivers {
      set master [eco_flavour $inst 1]
      if {$master eq ""} {
        puts "ECO: driver $name has no faster flavour"
        continue
      }
      eco_record $inst [eco_swap $inst $master] "slew"
      incr swapped
    }
    if {$swapped == 0} break
  }

  # Clock slew at the typical corner
  # The limit is set on the whole design, and the registers' clock pins are kept. A
  # driver already at the fastest flavour is left: a trial that passed the swap to the
  # clock buffer ahead (top-eco-10) moved the worst pin from 60.07 ps to 60.03 ps only.
  set_max_transition $clock_slew_limit [current_design]
  set report $::env(REPORTS_DIR)/eco_slew_typical.rpt
  report_check_types -scenes typical -max_slew -violators -max_count 1000000 > $report
  set drivers [eco_slew_drivers $report eco_clock_sink]
  if {$keep_clock_tree} {
    puts "ECO: the clock tree is kept, so [dict size $drivers] clock drivers over $clock_slew_limit ps are left"
    set drivers {}
  }
  dict for {name inst} $drivers {
    set master [eco_flavour $inst 1]
    if {$master eq ""} {
      puts "ECO: clock driver $name has no faster flavour"
      continue
    }
    eco_record $inst [eco_swap $inst $master] "clock slew"
  }
  puts "ECO: [dict size $drivers] clock drivers over $clock_slew_limit ps of slew at the typical corner"
  foreach swap $::eco_swaps {
    lassign $swap name old new why
    puts [format "ECO swap: %-50s %-24s -> %-24s (%s)" $name $old $new $why]
  }
  eco_slack "after clock"
  orfs_write_db $::env(RESULTS_DIR)/6_0_clock.odb
  exit
}

# Setup at the slow corner
for {set round 0} {$round < 20} {incr round} {
  set ends [eco_paths max slow $setup_margin]
  if {![llength $ends]} break
  set swapped 0
  foreach end $ends {
    lassign $end endpoint insts
    if {[eco_end_slack $endpoint max slow] >= $setup_margin} continue
    foreach inst $insts {
      if {[eco_is_clock $inst] || [[$inst getMaster] isBlock] || [[$inst getMaster] findMTerm CLK] ne "NULL"} continue
      set master [eco_flavour $inst 1]
      if {$master eq ""} continue
      set old [eco_swap $inst $master]
      if {$old eq ""} continue
      if {[eco_pin_slack $inst slack_min] < $hold_margin} {
        eco_swap $inst $old
        continue
      }
      eco_record $inst $old setup
      incr swapped
      set done 1
      break
    }
    if {[info exists done]} {
      unset done
      continue
    }
    # With every cell on the path refused, the endpoint's own register or clock gate
    # may take a faster flavour for its shorter setup time. That moves the clock of
    # whatever it gates, so the design's worst hold at the fast corner is the test.
    set pin [eco_find_pin $endpoint]
    if {![llength $pin]} continue
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[[$inst getMaster] isBlock]} continue
    if {$keep_clock_tree && [eco_is_clock_gate $inst]} continue
    set master [eco_flavour $inst 1]
    if {$master eq ""} continue
    set hold_before [eco_worst fast min]
    set old [eco_swap $inst $master]
    if {$old eq ""} continue
    if {[eco_worst fast min] < min($hold_margin, $hold_before)} {
      eco_swap $inst $old
      continue
    }
    eco_record $inst $old "setup, endpoint"
    incr swapped
  }
  puts "ECO setup round $round: [llength $ends] endpoints under $setup_margin ps, $swapped cells faster"
  flush stdout
  if {!$swapped} break
}

# Hold at the fast corner
for {set round 0} {$round < 20} {incr round} {
  set ends [eco_paths min fast $hold_margin]
  if {![llength $ends]} break
  set swapped 0
  foreach end $ends {
    lassign $end endpoint insts
    if {[eco_end_slack $endpoint min fast] >= $hold_margin} continue
    # The launching register last: a slower register slows all of its paths
    foreach inst [concat [lrange $insts 1 end] [lrange $insts 0 0]] {
      if {[eco_is_clock $inst] || [[$inst getMaster] isBlock]} continue
      set master [eco_flavour $inst -1]
      if {$master eq ""} continue
      set old [eco_swap $inst $master]
      if {$old eq ""} continue
      if {[eco_pin_slack $inst slack_max] < $setup_margin} {
        eco_swap $inst $old
        continue
      }
      eco_record $inst $old hold
      incr swapped
      break
    }
  }
  puts "ECO hold round $round: [llength $ends] endpoints under $hold_margin ps, $swapped cells slower"
  flush stdout
  if {!$swapped} break
}

# What changed
foreach swap $::eco_swaps {
  lassign $swap name old new why
  puts [format "ECO swap: %-50s %-24s -> %-24s (%s)" $name $old $new $why]
}
puts "ECO: [llength $::eco_swaps] cells changed flavour"
set counts {}
set total 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} continue
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
  }
  incr total
}
dict for {flavour count} $counts {
  puts [format "ECO cells %-2s %6d  %4.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}

eco_slack after
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
