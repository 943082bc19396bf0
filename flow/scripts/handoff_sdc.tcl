# Hand-off constraints of one mode

set design $::env(DESIGN_NAME)
set views $::env(HANDOFF_VIEWS)
set mode $::env(HANDOFF_MODE)
set constraints [expr {$mode eq "func" ? $::env(FGU_SDC_FILE) : $::env(FGU_SHIFT_SDC_FILE)}]

# Read every corner's Liberty, the routed database and its parasitics
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(HANDOFF_DATABASE)/6_final.odb
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $views/${design}_$corner.spef
}

# Name a pin so that a plain SDC reader finds it
# Synthesis leaves a $ in register names, which a glob ? stands for here, so that the
# file holds no $ at all. Escaped brackets would turn the glob off in openroad.
proc pin_pattern {pin} {
  set name [get_full_name $pin]
  set pattern [string map {"\$" "?"} $name]
  set found [get_pins $pattern]
  if {[llength $found] != 1 || [get_full_name [lindex $found 0]] ne $name} {
    error "handoff: the pattern $pattern does not name $name alone"
  }
  return "\[get_pins {$pattern}\]"
}

# Put each variable's text in place of its use
proc resolve {command values} {
  set text ""
  while {[regexp -indices {(\{\*\})?\$(\w+)} $command match whole name]} {
    set name [string range $command {*}$name]
    if {![dict exists $values $name]} {
      error "handoff: \$$name is not set in the constraints themselves"
    }
    append text [string range $command 0 [expr {[lindex $match 0] - 1}]] [dict get $values $name]
    set command [string range $command [expr {[lindex $match 1] + 1}] end]
  }
  if {[string first "\$" $command] >= 0} {
    error "handoff: a \$ that names no variable is left in: $command"
  }
  return $text$command
}

# Run the mode's constraints a command at a time
# Each command runs as sign-off runs it, after the tree, and is written out with its
# variables resolved. A variable set from the mean clock arrival or from arithmetic is
# written as its value, and one set from an object query as the query itself. Sourced
# files are left out.
set ::clock_tree_built 1
set input [open $constraints]
set lines [split [read $input] "\n"]
close $input
set values {}
set output {}
set command ""
foreach line $lines {
  if {$command eq "" && [regexp {^\s*(#.*)?$} $line]} {
    lappend output $line
    continue
  }
  append command $line
  if {![info complete $command]} {
    append command "\n"
    continue
  }
  uplevel #0 $command
  if {[regexp {^\s*source\s} $command]} {
    set command ""
    continue
  }
  if {[regexp {^\s*set\s+(\w+)\s+(.*?)\s*$} $command -> name expression]} {
    set value [set ::$name]
    if {[regexp {^\[at_mean_arrival\s} $expression]} {
      set words {}
      foreach word $value {
        lappend words [expr {[string match {_*_p_Pin} $word] ? [pin_pattern $word] : $word}]
      }
      dict set values $name [join $words]
      puts "handoff: $name is [join $words]"
    } elseif {[regexp {^\[(expr|mean_clock_arrival)\s} $expression]} {
      dict set values $name [format %.6g $value]
      puts "handoff: $name is [format %.6g $value]"
    } else {
      dict set values $name [resolve $expression $values]
    }
  } else {
    lappend output [resolve $command $values]
  }
  set command ""
}

# Write what the session holds, for the check to compare with the stand-alone file
write_sdc -no_timestamp $::env(OBJECTS_DIR)/${design}_$mode.sdc

# Drop the title and the blank lines that the omitted commands leave
set text [regsub {^#[^\n]*\n} [string trim [join $output "\n"]] ""]
set text [regsub -all {\n{3,}} [string trim $text] "\n\n"]

# Write the stand-alone file
set sdc $views/${design}_$mode.sdc
set file [open $sdc w]
puts $file "# $design hand-off constraints, $mode mode"
puts $file "# Written by make handoff (flow/scripts/handoff_sdc.tcl) from [file tail $constraints] on"
puts $file "# $::env(HANDOFF_DATABASE)/6_final.odb"
puts $file "# The port budgets count from the clock pin of the register whose clock arrival is"
puts $file "# nearest the registers' mean at every corner. A ? in its name stands for the dollar"
puts $file "# sign that synthesis puts in register names."
puts $file ""
puts $file $text
puts $file ""
puts $file "# Propagate clocks"
puts $file "# The budgets count from a register's clock pin, so they hold with the tree's own latency."
puts $file "set_propagated_clock \[all_clocks\]"
close $file
puts "handoff: wrote $sdc"
