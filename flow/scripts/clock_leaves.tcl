# The register tree's leaf nets, for hang_clock_pins.tcl and port_register_skew.tcl

# Find the register tree's leaf nets
# Walk from the clock root through clock buffers only, so that nets behind a clock
# gate are left out, and keep the nets that clock a register.
proc hang_leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set clocks_register 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|HB)} [$master getName]]} {
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      } elseif {[regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]} {
        set clocks_register 1
      }
    }
    if {$clocks_register} {
      lappend leaves $net
    }
  }
  return $leaves
}
