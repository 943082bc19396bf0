# Scan chain stitching

namespace eval scan_stitch {
  variable column_width 5.0
}

proc scan_stitch::port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm == "NULL"} {
    utl::error FLW 920 "No port $name"
  }
  set net [$bterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Order a band's flops west to east in columns, alternately up and down
proc scan_stitch::walk {flops} {
  variable column_width
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set column [expr {int($x / ($column_width * $dbu))}]
    set rank [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $rank $inst]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }
  return $order
}

proc scan_stitch::stitch {chains clocks report} {
  set block [ord::get_db_block]
  set avoid_last [expr {[info exists ::env(SCAN_CHAIN_END_AVOID)] ? $::env(SCAN_CHAIN_END_AVOID) : {}}]

  # Collect scan flops by clock
  set by_clock {}
  foreach clock [lsort -unique $clocks] {
    set flops {}
    foreach cell [all_registers -clock $clock -cells] {
      set inst [sta::sta_to_db_inst $cell]
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops $inst
      }
    }
    dict set by_clock $clock $flops
  }
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] != "NULL"} {
      utl::error FLW 921 "[$inst getName] is stitched already"
    }
  }

  # Split each clock's flops into bands of equal count, south to north, one a chain
  set assigned {}
  dict for {clock flops} $by_clock {
    set members {}
    foreach chain $chains chain_clock $clocks {
      if {$chain_clock eq $clock} { lappend members $chain }
    }
    set sorted {}
    foreach inst $flops {
      lappend sorted [list [lindex [$inst getLocation] 1] $inst]
    }
    set sorted [lsort -integer -index 0 $sorted]
    set count [llength $sorted]
    set bands [llength $members]
    for {set band 0} {$band < $bands} {incr band} {
      set first [expr {$band * $count / $bands}]
      set last [expr {($band + 1) * $count / $bands - 1}]
      set band_flops {}
      foreach item [lrange $sorted $first $last] { lappend band_flops [lindex $item 1] }
      dict set assigned [lindex $members $band] [walk $band_flops]
    }
  }

  # Connect each chain and write its order
  # SDFH has only QN, so every flop inverts the shifted value. The chain file gives
  # each flop's polarity against scan_in.
  set file [open $report w]
  puts $file "# chain position instance polarity clock"
  foreach chain $chains clock $clocks {
    set order [dict get $assigned $chain]
    if {![llength $order]} {
      utl::error FLW 922 "Chain $chain has no flops"
    }

    # Keep a synchronizer's first stage off the chain's end
    foreach pattern $avoid_last {
      if {[string match $pattern [[lindex $order end] getName]] && [llength $order] > 1} {
        set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
      }
    }

    set previous [port_net $block scan_in\[$chain\]]
    set position 0
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous == "NULL"} {
        set previous [odb::dbNet_create $block [$inst getName]_scan]
        [$inst findITerm QN] connect $previous
      }
      puts $file "$chain $position [$inst getName] [expr {$position % 2 ? "inverted" : "true"}] $clock"
      incr position
    }

    # Drive scan_out from the last flop in place of the RTL's tie
    set bterm [$block findBTerm scan_out\[$chain\]]
    set old [$bterm getNet]
    if {$old != "NULL"} {
      $bterm disconnect
      set drivers {}
      set loads 0
      foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend drivers [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {!$loads && ![llength [$old getBTerms]]} {
        foreach driver $drivers {
          if {[string match TIE* [[$driver getMaster] getName]]} {
            odb::dbInst_destroy $driver
          }
        }
        odb::dbNet_destroy $old
      }
    }

    # Buffer scan_out beside its pin, as every other output is
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(FGU_SCAN_OUT_BUFFER)] scan_out_buffer_$chain]
    set out_net [odb::dbNet_create $block scan_out_$chain]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    $bterm connect $out_net
    set pin_box [$bterm getBBox]
    $buffer setLocation [expr {min(max([$pin_box xMin], [[$block getCoreArea] xMin]), [[$block getCoreArea] xMax] - [[$buffer getMaster] getWidth])}] \
      [expr {max([[$block getCoreArea] yMin], min([$pin_box yMin], [[$block getCoreArea] yMax] - [[$buffer getMaster] getHeight]))}]
    $buffer setPlacementStatus PLACED
    puts "Scan chain $chain: [llength $order] flops, scan_out [expr {[llength $order] % 2 ? "inverted" : "true"}]"
  }
  close $file
}
