# Slack between clk and aclk on a sign-off run's database

# Take the database, views, parasitics and SDC that the sign-off run timed
# SIGNOFF_TIMING names one of its timing folders, for example fgu.full/timing/func/SS.
set folder $::env(SIGNOFF_TIMING)
namespace eval ::so {}
set script [open $folder/sta.tcl]
foreach line [split [read $script] \n] {
  if {[regexp {^set ::so::(odb|libs|spef|sdc|vars) } $line]} {
    eval $line
  }
}
close $script
foreach {name value} $::so::vars {
  set ::env($name) $value
}

# Load them as the sign-off run does, with every clock propagated
suppress_message STA 1212
foreach lib $::so::libs {
  read_liberty $lib
}
read_db $::so::odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
read_spef $::so::spef
sta::set_path_divider /
set ::clock_tree_built 1
foreach file $::so::sdc {
  source $file
}
foreach clock [all_clocks] {
  set_propagated_clock $clock
}

# Report the worst path each way, setup at a slow corner and hold at a fast one
set side [expr {[string match FF* [file tail $folder]] ? "min" : "max"}]
foreach {from to} {clk aclk aclk clk} {
  puts "clock_pairs: $from to $to, [file tail $folder], $side"
  report_checks -path_delay $side -from [get_clocks $from] -to [get_clocks $to] \
    -format full_clock_expanded -digits 2
  set paths [find_timing_paths -path_delay $side -from [get_clocks $from] -to [get_clocks $to]]
  if {[llength $paths] == 0} {
    puts "clock_pairs: FAIL, no path from $from to $to"
    exit 1
  }
  puts [format "clock_pairs: worst slack %s to %s %.1f ps" $from $to \
    [expr {[[lindex $paths 0] slack] * 1e12}]]
}
