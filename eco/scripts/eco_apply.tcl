# Functional patch on a routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc
source $::env(FGU_SCRIPTS)/clock_leaves.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set stem $::env(ECO_NAME)
set started [clock seconds]

# Database names escape the brackets of bus bits
proc eco_escape {name} {
  return [string map {[ \\[ ] \\]} $name]
}
proc eco_inst {name} {
  set inst [$::block findInst [eco_escape $name]]
  if {$inst eq "NULL"} {
    set inst [$::block findInst $name]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 960 "ECO: no instance $name"
  }
  return $inst
}
proc eco_find_net {name} {
  set net [$::block findNet [eco_escape $name]]
  if {$net eq "NULL"} {
    set net [$::block findNet $name]
  }
  return $net
}
proc eco_is_sequential {master} {
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [$master getName]]}]
}

# Tell a routed database from a placed one, taken for a trial of the patch and placement
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# Note the start
proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set start_insts {}
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
set start_nets {}
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}
set start_pins {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    dict set start_pins [$net getName] [eco_net_pins $net]
  }
}
puts "ECO: start database has [dict size $start_insts] instances, [dict size $start_pins] routed nets"

# Time the routed base on its own extraction
# New nets have no parasitics until they are estimated after placement.
if {$routed} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_0_routed.spef
  }
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
puts "ECO: before the patch"
report_worst_slack -max
report_worst_slack -min

# Measure the clock leaves' slew before they take new registers
set root [[$block findBTerm clk] getNet]
set leaf_slew {}
set leaf_limit 0
foreach leaf [hang_leaf_nets $root] {
  set worst 0.0
  set sinks 0
  foreach iterm [$leaf getITerms] {
    if {![$iterm isInputSignal]} continue
    incr sinks
    set slew [get_property [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
    set worst [expr {max($worst, $slew)}]
  }
  dict set leaf_slew [$leaf getName] [list [format %.1f $worst] $sinks]
  set leaf_limit [expr {max($leaf_limit, $sinks)}]
}
puts "ECO: [dict size $leaf_slew] register clock leaves, at most $leaf_limit sinks a leaf"
# A placed database has no tree, and its one leaf, the root, takes every register whatever
# its slew
set has_tree [expr {[dict size $leaf_slew] > 1}]
if {!$has_tree} {
  incr leaf_limit 1000
}

# Read the patch
set file [open $::env(ECO_PATCH)]
set records [split [string trimright [read $file] \n] \n]
close $file
puts "ECO: [llength $records] patch records from $::env(ECO_PATCH)"

# Nets that a patch record names
# A net never takes an instance's name: a Verilog netlist has one scope for both.
set ties 0
# The net that an input port's buffer drives, where the port's net has that buffer as its
# one load; else the port's net itself
proc eco_port_buffered {net} {
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    foreach iterm [[[lindex $loads 0] getInst] getITerms] {
      if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
  }
  return $net
}
proc eco_net {kind reference {pin ""}} {
  switch -- $kind {
    new {
      set net [$::block findNet $reference]
    }
    net {
      set net [eco_find_net $reference]
      # A record may name an input port's net by the port's name: its loads go behind the
      # port's buffer as well, or the port meets logic with no buffer between
      if {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
          if {[$bterm getIoType] eq "INPUT"} {
            set net [eco_port_buffered $net]
            break
          }
        }
      }
    }
    port {
      set bterm [$::block findBTerm $reference]
      set net [$bterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [eco_escape $reference]]
        $bterm connect $net
      }
      # Take the buffer of an input that drives one, and buffer an input that was unread
      # The port's own net is held during repair, so a register loaded straight from it
      # could get no hold delay.
      set loads [$net getITerms]
      if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set net [eco_port_buffered $net]
      } elseif {![llength $loads]} {
        set buffer [odb::dbInst_create $::block [$::db findMaster BUFx2_ASAP7_75t_R] ${::stem}_input[incr ::ties]]
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $::block ${::stem}_input${::ties}_net]
        [$buffer findITerm Y] connect $net
        lappend ::new_insts $buffer
      }
    }
    pin {
      set iterm [[eco_inst $reference] findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block ${::stem}_pin[incr ::ties]_net]
        $iterm connect $net
      }
    }
    constant {
      # One tie cell a pin, as the flow's tie repair leaves them
      set master [$::db findMaster [expr {$reference ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]]
      set tie [odb::dbInst_create $::block $master ${::stem}_tie[incr ::ties]]
      set net [odb::dbNet_create $::block ${::stem}_tie${::ties}_net]
      [$tie findITerm [expr {$reference ? "H" : "L"}]] connect $net
      lappend ::new_insts $tie
    }
    default {
      utl::error FLW 961 "ECO: unknown reference $kind"
    }
  }
  if {$net eq "NULL"} {
    utl::error FLW 962 "ECO: no net for $kind $reference $pin"
  }
  return $net
}

# Apply the records
set new_insts {}
set new_flops {}
set clocks {}
set touched {}
set reconnected 0
foreach record $records {
  set fields [split $record \t]
  lassign $fields kind name
  switch -- $kind {
    net {
      odb::dbNet_create $block $name
    }
    cell {
      set inst [odb::dbInst_create $block [$db findMaster [lindex $fields 2]] $name]
      lappend new_insts $inst
    }
    flop {
      # Swap to the scan twin as the base did: SDFH has only QN, like DFFHQN
      if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} [lindex $fields 2] -> drive vt]} {
        utl::error FLW 963 "ECO: no scan twin for [lindex $fields 2]"
      }
      set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] [eco_escape $name]]
      lappend new_insts $inst
      lappend new_flops $inst
    }
    connect {
      set net [eco_net {*}[lrange $fields 3 end]]
      [[eco_inst $name] findITerm [lindex $fields 2]] connect $net
      dict set touched [$net getName] $net
    }
    reconnect {
      set iterm [[eco_inst $name] findITerm [lindex $fields 2]]
      set old [$iterm getNet]
      set net [eco_net {*}[lrange $fields 3 end]]
      $iterm disconnect
      $iterm connect $net
      dict set touched [$old getName] $old
      dict set touched [$net getName] $net
      incr reconnected
    }
    clock {
      lappend clocks [list [eco_inst $name] {*}[lrange $fields 2 end]]
    }
    default {
      utl::error FLW 964 "ECO: unknown record $kind"
    }
  }
}
puts "ECO: [llength $new_insts] cells added, [llength $new_flops] of them registers, $reconnected pins reconnected"

# Sweep the gates that now drive nothing
# Nets left without pins are destroyed at the end, once their wires are counted.
set removed {}
set empty_nets {}
set pending [dict keys $touched]
while {[llength $pending]} {
  set net [$block findNet [lindex $pending end]]
  set pending [lrange $pending 0 end-1]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads} continue
  foreach inst $drivers {
    set master [$inst getMaster]
    if {[eco_is_sequential $master] || [lsearch -exact $new_insts $inst] >= 0} continue
    set live 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        foreach other [[$iterm getNet] getITerms] {
          if {![$other isOutputSignal]} { set live 1 }
        }
        if {[llength [[$iterm getNet] getBTerms]]} { set live 1 }
      }
    }
    if {$live} continue
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![$iterm isOutputSignal] && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend inputs [$iterm getNet]
      }
    }
    lappend removed [list [$inst getName] [$master getName]]
    odb::dbInst_destroy $inst
    foreach input $inputs {
      dict set touched [$input getName] $input
      lappend pending [$input getName]
    }
  }
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    dict unset touched [$net getName]
    lappend empty_nets [$net getName]
  }
}
puts "ECO: [llength $removed] dead cells removed"
set file [open $::env(REPORTS_DIR)/eco_removed.txt w]
foreach item $removed { puts $file [join $item " "] }
close $file

# Place the new cells by their neighbours
# Each new cell goes to the mean of the pins it connects to, unplaced cells left out, and
# the pass repeats so that chains of new cells settle between their placed ends. Each pin
# counts 1 / (pins of its net - 1), as in a clique model: with equal weights, the 118
# loads of B0's flush line pulled every cell on it to the FMA's middle, up to 40 um from
# the rest of its cone, and the patched lane's wire grew by a third (b0-route-4).
proc eco_pin_xy {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set placed {}
for {set pass 0} {$pass < 20} {incr pass} {
  foreach inst $new_insts {
    set sum_x 0.0
    set sum_y 0.0
    set count 0.0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
      if {$pins < 2} continue
      set weight [expr {1.0 / ($pins - 1)}]
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        if {[lsearch -exact $new_insts $other_inst] >= 0 && ![dict exists $placed [$other_inst getName]]} continue
        lassign [eco_pin_xy $other] x y
        set sum_x [expr {$sum_x + $weight * $x}]
        set sum_y [expr {$sum_y + $weight * $y}]
        set count [expr {$count + $weight}]
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set sum_x [expr {$sum_x + $weight * ([$box xMin] + [$box xMax]) / 2}]
        set sum_y [expr {$sum_y + $weight * ([$box yMin] + [$box yMax]) / 2}]
        set count [expr {$count + $weight}]
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
      dict set placed [$inst getName] 1
    }
  }
}
set core [$block getCoreArea]
foreach inst $new_insts {
  if {![dict exists $placed [$inst getName]]} {
    $inst setLocation [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]
  }
  $inst setPlacementStatus PLACED
}

# Spread the new cells where they would crowd
# The cells of one cone settle close together: on b0-route-5, 328 new cells went into
# one 10 um square of the FMA, taking it from 57% to 75% of its area, and the detailed
# router's last 240 violations all lay there. The core is cut into bins of
# ECO_SPREAD_BIN um. Each new cell, in the order of its creation, goes to the nearest bin
# (by its centre, from the cell's place by its neighbours) whose old and new cells stay
# within ECO_SPREAD_DENSITY of its area, keeping its place if that bin is its own.
remove_fillers
set dbu [$block getDbUnitsPerMicron]
set bin [expr {int($::env(ECO_SPREAD_BIN) * $dbu)}]
set cap [expr {$::env(ECO_SPREAD_DENSITY) * $bin * $bin}]
set cx0 [$core xMin]
set cy0 [$core yMin]
set nx [expr {([$core xMax] - $cx0 + $bin - 1) / $bin}]
set ny [expr {([$core yMax] - $cy0 + $bin - 1) / $bin}]
array set used {}
for {set ix 0} {$ix < $nx} {incr ix} {
  for {set iy 0} {$iy < $ny} {incr iy} { set used($ix,$iy) 0.0 }
}
set new_names {}
foreach inst $new_insts { dict set new_names [$inst getName] 1 }
foreach inst [$block getInsts] {
  if {[dict exists $new_names [$inst getName]]} continue
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} continue
  set box [$inst getBBox]
  set x0 [expr {max([$box xMin], $cx0)}]
  set y0 [expr {max([$box yMin], $cy0)}]
  set x1 [expr {min([$box xMax], [$core xMax])}]
  set y1 [expr {min([$box yMax], [$core yMax])}]
  for {set ix [expr {($x0 - $cx0) / $bin}]} {$ix <= ($x1 - 1 - $cx0) / $bin && $ix < $nx} {incr ix} {
    for {set iy [expr {($y0 - $cy0) / $bin}]} {$iy <= ($y1 - 1 - $cy0) / $bin && $iy < $ny} {incr iy} {
      set bx0 [expr {$cx0 + $ix * $bin}]
      set by0 [expr {$cy0 + $iy * $bin}]
      set ox [expr {min($x1, $bx0 + $bin) - max($x0, $bx0)}]
      set oy [expr {min($y1, $by0 + $bin) - max($y0, $by0)}]
      if {$ox > 0 && $oy > 0} { set used($ix,$iy) [expr {$used($ix,$iy) + double($ox) * $oy}] }
    }
  }
}
# Bins that reach past the core hold only their part inside it
for {set ix 0} {$ix < $nx} {incr ix} {
  for {set iy 0} {$iy < $ny} {incr iy} {
    set w [expr {min($cx0 + ($ix + 1) * $bin, [$core xMax]) - ($cx0 + $ix * $bin)}]
    set h [expr {min($cy0 + ($iy + 1) * $bin, [$core yMax]) - ($cy0 + $iy * $bin)}]
    set room($ix,$iy) [expr {$::env(ECO_SPREAD_DENSITY) * double($w) * $h}]
  }
}
set spread 0
set spread_distance 0.0
foreach inst $new_insts {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  lassign [$inst getLocation] x y
  set hx [expr {min($nx - 1, max(0, ($x + [$master getWidth] / 2 - $cx0) / $bin))}]
  set hy [expr {min($ny - 1, max(0, ($y + [$master getHeight] / 2 - $cy0) / $bin))}]
  set best {}
  for {set ring 0} {$ring < max($nx, $ny) && $best eq ""} {incr ring} {
    set best_distance {}
    for {set ix [expr {$hx - $ring}]} {$ix <= $hx + $ring} {incr ix} {
      for {set iy [expr {$hy - $ring}]} {$iy <= $hy + $ring} {incr iy} {
        if {max(abs($ix - $hx), abs($iy - $hy)) != $ring} continue
        if {$ix < 0 || $iy < 0 || $ix >= $nx || $iy >= $ny} continue
        if {$used($ix,$iy) + $area > $room($ix,$iy)} continue
        set d [expr {hypot($ix - $hx, $iy - $hy)}]
        if {$best_distance eq "" || $d < $best_distance} {
          set best_distance $d
          set best [list $ix $iy]
        }
      }
    }
  }
  if {$best eq ""} continue
  lassign $best ix iy
  set used($ix,$iy) [expr {$used($ix,$iy) + $area}]
  if {$ix == $hx && $iy == $hy} continue
  set nx_ [expr {$cx0 + $ix * $bin + ($bin - [$master getWidth]) / 2}]
  set ny_ [expr {$cy0 + $iy * $bin + ($bin - [$master getHeight]) / 2}]
  set spread_distance [expr {$spread_distance + hypot($nx_ - $x, $ny_ - $y) / $dbu}]
  $inst setLocation $nx_ $ny_
  incr spread
}
puts "ECO: $spread new cells spread to bins under $::env(ECO_SPREAD_DENSITY) of their area,\
  [format %.1f $spread_distance] um in all"

# Legalize with every old cell held
set held {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] >= 0} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Hang each new register on the nearest clock leaf with room
# A leaf has room while it has fewer sinks than the tree's largest leaf and its slowest
# sink stays under ECO_CLOCK_SLEW at the slow corner, measured on the base's extraction.
set slew_limit $::env(ECO_CLOCK_SLEW)
foreach item $clocks {
  lassign $item inst pin kind reference
  if {$kind ne "root"} {
    utl::error FLW 965 "ECO: [$inst getName] is clocked through a clock gate, which this stage does not hang"
  }
  lassign [$inst getLocation] x y
  set candidates {}
  dict for {name facts} $leaf_slew {
    lassign $facts slew sinks
    if {($has_tree && $slew > $slew_limit) || $sinks >= $leaf_limit} continue
    set leaf [$block findNet $name]
    if {[$leaf getFirstOutput] ne "NULL"} {
      lassign [eco_pin_xy [$leaf getFirstOutput]] leaf_x leaf_y
    } else {
      set box [[lindex [$leaf getBTerms] 0] getBBox]
      lassign [list [$box xMin] [$box yMin]] leaf_x leaf_y
    }
    lappend candidates [list [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}] $name]
  }
  if {![llength $candidates]} {
    dict for {name facts} $leaf_slew {
      puts "ECO clock: leaf $name at [lindex $facts 0] ps with [lindex $facts 1] sinks"
    }
    utl::error FLW 966 "ECO: no clock leaf has room for [$inst getName]"
  }
  lassign [lindex [lsort -integer -index 0 $candidates] 0] distance name
  set leaf [$block findNet $name]
  [$inst findITerm $pin] connect $leaf
  dict set touched $name $leaf
  lassign [dict get $leaf_slew $name] slew sinks
  dict set leaf_slew $name [list $slew [expr {$sinks + 1}]]
  puts [format "ECO clock: %-40s on %-30s %5.1f um from its driver, %d sinks, %.1f ps" \
    [$inst getName] $name [expr {$distance / double([$block getDbUnitsPerMicron])}] [expr {$sinks + 1}] $slew]
}

# Stitch each new register into a chain beside a scan flop of its leaf
# Chains follow the clock leaves after the tree (scan_reorder.tcl), so a flop of the same
# leaf is taken where there is one, else the nearest scan flop.
# The next flop's SI pin, or the scan-out buffer's input, from a flop's QN net
# Hold repair put buffers on many scan hops, so the search passes through buffers.
proc eco_chain_next {net} {
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {([string match SDFH* $master_name] && [[$iterm getMTerm] getName] eq "SI") ||
          [string match scan_out_buffer_* [$inst getName]]} {
        return $iterm
      }
      if {[regexp {^(BUF|HB)} $master_name]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      }
    }
  }
  return ""
}

# Read the chains
set chain_file $::env(REPORTS_DIR)/scan_chains.txt
set order {}
set chain_of {}
set file [open $chain_file]
while {[gets $file line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} continue
  regexp {^(\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> chain position name polarity chain_clock
  dict lappend order $chain $name
  dict set chain_of $name [list $chain $chain_clock]
}
close $file

# Insert each new flop after its neighbour
foreach inst $new_flops {
  set leaf [[$inst findITerm CLK] getNet]
  lassign [$inst getLocation] x y
  set best ""
  set best_key ""
  dict for {name facts} $chain_of {
    set other [$block findInst $name]
    if {$other eq "NULL" || [lsearch -exact $new_flops $other] >= 0} continue
    lassign [$other getLocation] other_x other_y
    set key [list [expr {[[$other findITerm CLK] getNet] eq $leaf ? 0 : 1}] [expr {abs($other_x - $x) + abs($other_y - $y)}]]
    if {$best eq "" || [lindex $key 0] < [lindex $best_key 0] ||
        ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] < [lindex $best_key 1])} {
      set best $other
      set best_key $key
    }
  }
  set next [eco_chain_next [[$best findITerm QN] getNet]]
  if {$next eq ""} {
    utl::error FLW 967 "ECO: [$best getName] has no chain successor"
  }
  set previous_net [$next getNet]
  [$inst findITerm SI] connect $previous_net
  [$inst findITerm SE] connect [[$best findITerm SE] getNet]
  $next disconnect
  $next connect [[$inst findITerm QN] getNet]
  foreach net [list $previous_net [[$inst findITerm QN] getNet] [[$best findITerm SE] getNet]] {
    dict set touched [$net getName] $net
  }
  lassign [dict get $chain_of [$best getName]] chain chain_clock
  set names [dict get $order $chain]
  set index [lsearch -exact $names [$best getName]]
  dict set order $chain [linsert $names [expr {$index + 1}] [$inst getName]]
  dict set chain_of [$inst getName] [list $chain $chain_clock]
  puts "ECO scan: [$inst getName] after [$best getName] in chain $chain"
}

# Write the chains again with each flop's polarity
set file [open $chain_file w]
puts $file "# chain position instance polarity clock"
dict for {chain names} $order {
  set position 0
  foreach name $names {
    puts $file "$chain $position $name [expr {$position % 2 ? "inverted" : "true"}] [lindex [dict get $chain_of $name] 1]"
    incr position
  }
}
close $file

# Join the new cells to the supplies
global_connect

# Time the patched design
# New and changed nets are estimated from placement, and the rest keep the base's
# extraction, less the nets whose pins changed.
estimate_parasitics -placement
proc eco_plain {name} {
  return [string map {\\ ""} $name]
}
set changed_names {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $start_pins $name] && [dict get $start_pins $name] ne [eco_net_pins $net]} {
    dict set changed_names [eco_plain $name] 1
  }
}
dict for {name net} $touched {
  dict set changed_names [eco_plain $name] 1
}

# Drop the changed nets from the base's extraction
if {$routed} {
  set source [open $::env(RESULTS_DIR)/6_0_routed.spef]
  set filtered [open $::env(RESULTS_DIR)/6_0_unchanged.spef w]
  set names {}
  set skip 0
  set dropped 0
  while {[gets $source line] >= 0} {
    if {[regexp {^\*(\d+) (\S+)$} $line -> index name]} {
      dict set names *$index [eco_plain $name]
    } elseif {[regexp {^\*D_NET (\S+)} $line -> key]} {
      set name [expr {[dict exists $names $key] ? [dict get $names $key] : [eco_plain $key]}]
      set skip [dict exists $changed_names $name]
      incr dropped $skip
    }
    if {!$skip} {
      puts $filtered $line
    }
    if {[string match {\*END*} $line]} {
      set skip 0
    }
  }
  close $source
  close $filtered
  puts "ECO: $dropped changed nets left out of the base's parasitics"
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_0_unchanged.spef
  }
}
puts "ECO: after the patch, before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair the new logic with the unchanged old nets held
# The old nets whose pins the patch left as they were are marked do-not-touch, so that
# repair buffers only the nets that the patch made or changed. An old net that gained
# loads is repaired like a new one: held, x1_shift[6] of B0's lane went from 4 to 54
# loads with no buffer, and the detailed router's last violations gathered round its
# loads (b0-route-6). Marking the old cells stops repair_design with RSZ-3006 at the
# first old load, so they may be resized, and only a resized old cell may move in
# legalization. A trial on a database without a clock tree stops before repair, because
# its slack means nothing.
if {$has_tree} {
  set old_nets {}
  set repairable 0
  foreach net [$block getNets] {
    if {[dict exists $changed_names [eco_plain [$net getName]]]} {
      incr repairable
      continue
    }
    if {[dict exists $start_nets [$net getName]] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend old_nets $net
    }
  }
  puts "ECO: [llength $old_nets] old nets held in repair, $repairable new or changed nets free"
  repair_design_helper
  # Pin swaps, cloning and buffer removal rewire old nets, which stops repair (ODB-0372)
  set margins {}
  if {[info exists ::env(SETUP_SLACK_MARGIN)]} {
    lappend margins -setup_margin $::env(SETUP_SLACK_MARGIN)
  }
  if {[info exists ::env(HOLD_SLACK_MARGIN)]} {
    lappend margins -hold_margin $::env(HOLD_SLACK_MARGIN)
  }
  repair_timing -setup -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose {*}$margins \
    -max_buffer_percent $::env(FGU_MAX_BUFFER_PERCENT)
  repair_timing -hold -verbose {*}$margins -max_buffer_percent $::env(FGU_MAX_BUFFER_PERCENT)
  foreach net $old_nets {
    $net setDoNotTouch 0
  }
}
set held {}
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_insts $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[[$inst getMaster] getName] ne [lindex [dict get $start_insts $name] 3]} {
    incr resized
    continue
  }
  $inst setPlacementStatus LOCKED
  lappend held $inst
}
puts "ECO: $resized old cells resized by repair"
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "ECO: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# Count what moved
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_insts $name]} continue
  lassign [dict get $start_insts $name] x y orient master
  lassign [$inst getLocation] new_x new_y
  if {$x != $new_x || $y != $new_y || $orient ne [$inst getOrient]} {
    incr moved
  }
}
puts "ECO: [llength $new_insts] cells added, [llength $removed] removed, $moved of the start's cells moved"

# Route again every net whose pins changed
set rerouted {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $start_pins $name]} continue
  if {[dict get $start_pins $name] ne [eco_net_pins $net]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted $name
  }
}
set unrouted 0
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL" && ![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "ECO: [llength $rerouted] routed nets changed pins and lost their wires, $unrouted nets to route in all"
set file [open $::env(REPORTS_DIR)/eco_nets.txt w]
foreach name $rerouted { puts $file $name }
close $file
foreach name [lsort -unique $empty_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
}
puts "ECO: [llength [lsort -unique $empty_nets]] nets without pins removed"
puts "ECO: patch, placement and repair took [expr {[clock seconds] - $started}] s"

orfs_write_db $::env(RESULTS_DIR)/6_0_patched.odb
write_verilog $::env(RESULTS_DIR)/6_0_patched.v
