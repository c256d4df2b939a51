# =============================================================================
#  clock_summary.tcl : insertion delay of each clock at its sinks, one corner
# =============================================================================

# One corner a session (CLOCK_CORNER: slow, typical or fast), since with
# several corners loaded a clock's latency can mix them. The layout is the
# stage "final" of LAYOUT_DIR; RULES_DIR names the folder of the level's
# extraction rules (rules.max/nom/min.calibre), or the kit's rules when
# empty. The summary goes to CLOCK_REPORT.
#
# The insertion delay of a sink is the arrival of the clock's rising edge at
# its clock pin, from the clock's port, with the extracted wires of the
# layout. The tree is traced in the database from each clock's port through
# buffers, inverters and clock gates; every register, latch and macro clock
# pin that it reaches is a sink. Sinks of the decoder registers' early branch
# are reported apart from the rest, and macro clock pins are counted and
# reported apart too.

set command_threads [thread_count]
source [file join [file dirname [info script]] corners.tcl]
set_thread_count $command_threads

set corner [setting_from_env CLOCK_CORNER ""]
set corner_libs   {slow slow_libs typical typical_libs fast fast_libs}
set corner_extraction {slow max typical nom fast min}
if {![dict exists $corner_libs $corner]} {
  error "CLOCK_CORNER is \"$corner\": slow, typical or fast"
}
set report_file [setting_from_env CLOCK_REPORT ""]
if {$report_file eq ""} {
  error "CLOCK_REPORT names no report file"
}
set rules_dir [setting_from_env RULES_DIR ""]
if {$rules_dir ne ""} {
  set rc_rules_file [file join $rules_dir rules.%s.calibre]
}

# This corner alone, with its Liberty and its extraction rules
set corner_views [dict create $corner [dict get $corner_libs $corner]]
set corner_rules [dict create $corner [dict get $corner_extraction $corner]]
if {![file exists [format $rc_rules_file [dict get $corner_rules $corner]]]} {
  error "missing extraction rules [format $rc_rules_file [dict get $corner_rules $corner]]"
}
open_routed_stage $final_name
set spef_prefix [file rootname $report_file]
extract_corners $spef_prefix
file delete $spef_prefix.$corner.spef

# -----------------------------------------------------------------------------
#  The tree in the database
# -----------------------------------------------------------------------------

proc output_iterms {inst} {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs $iterm
    }
  }
  return $outputs
}

# Sinks and tree cells below a port: sinks as {instance pin master kind},
# kind being register, macro or port; cells as {instance master}
proc trace_tree {port_name} {
  set bterm [[block] findBTerm $port_name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no clock port $port_name in the database"
  }
  set sinks {}
  set cells {}
  set seen [dict create]
  set pending [list [$bterm getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach load [$net getBTerms] {
      if {[$load getIoType] eq "OUTPUT"} {
        lappend sinks [list [$load getName] "" "" port]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        lappend sinks [list [$inst getName] [[$iterm getMTerm] getName] [$master getName] macro]
      } elseif {[$master isSequential] && ![regexp {__s?dlclkp_} [$master getName]]} {
        lappend sinks [list [$inst getName] [[$iterm getMTerm] getName] [$master getName] register]
      } else {
        lappend cells [list [$inst getName] [$master getName]]
        foreach output [output_iterms $inst] {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return [list $sinks [lsort -unique $cells]]
}

# Arrival at a sink's clock pin, midway between early and late as sign-off
# measures it (clock_arrival of corners.tcl)
proc sink_arrival {sink} {
  lassign $sink name pin
  set pins [get_pins -quiet "$name/$pin"]
  if {[llength $pins] != 1} {
    error "no single timing pin for $name/$pin"
  }
  if {![get_property [lindex $pins 0] is_clock]} {
    error "$name/$pin is on the clock tree but is no clock pin"
  }
  set arrival [clock_arrival [lindex $pins 0] $::corner]
  if {$arrival eq ""} {
    error "no clock arrival at $name/$pin"
  }
  return $arrival
}

proc extent {values} {
  if {[llength $values] == 0} {
    return [list 0 - - -]
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list [llength $values] [format %.3f $low] [format %.3f $high] [format %.3f [expr {$high - $low}]]]
}

# -----------------------------------------------------------------------------
#  Summary
# -----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 1 > /dev/null
set lines {}
lappend lines "Clock summary of [file join $results_dir $final_name].odb, corner $corner"
lappend lines "Liberty: [join [set ::[dict get $corner_libs $corner]] {, }]"
lappend lines "Extraction rules: [format $rc_rules_file [dict get $corner_rules $corner]]"
lappend lines "Insertion delay: arrival of the rising edge at each sink's clock pin from the clock port (ns)"
lappend lines ""
lappend lines [format "%-6s %-24s %7s %8s %8s %8s" clock sinks count min max skew]
set cell_lines {}
foreach clock [all_clocks] {
  set clock_name [get_property $clock name]
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} {
    error "clock $clock_name has [llength $sources] sources"
  }
  set port_name [get_full_name [lindex $sources 0]]
  lassign [trace_tree $port_name] sinks cells
  set groups [dict create registers {} decoder {} macros {}]
  set ports {}
  foreach sink $sinks {
    set kind [lindex $sink 3]
    if {$kind eq "port"} {
      lappend ports [lindex $sink 0]
      continue
    }
    set arrival [sink_arrival $sink]
    if {$kind eq "macro"} {
      dict lappend groups macros $arrival
    } elseif {[is_decoder_register [string map {\\ ""} [lindex $sink 0]]]} {
      dict lappend groups decoder $arrival
    } else {
      dict lappend groups registers $arrival
    }
  }
  set labels {registers "registers" decoder "decoder branch" macros "macro clock pins"}
  foreach group {registers decoder macros} {
    lappend lines [format "%-6s %-24s %7s %8s %8s %8s" $clock_name [dict get $labels $group] \
      {*}[extent [dict get $groups $group]]]
  }
  set all [concat [dict get $groups registers] [dict get $groups macros]]
  lappend lines [format "%-6s %-24s %7s %8s %8s %8s" $clock_name "all but decoder branch" {*}[extent $all]]
  if {[llength $ports] > 0} {
    lappend lines [format "%-6s %-24s %s" $clock_name "output ports on the tree" [join $ports " "]]
  }
  set by_master [dict create]
  foreach cell $cells {
    dict incr by_master [string map {sky130_fd_sc_hd__ ""} [lindex $cell 1]]
  }
  lappend cell_lines [format "%-6s %5d tree cells: %s" $clock_name [llength $cells] \
    [join [lmap master [lsort [dict keys $by_master]] {format "%s %d" $master [dict get $by_master $master]}] ", "]]
}
lappend lines ""
lappend lines "Tree cells by master (buffers, inverters and clock gates, with their drive)"
set lines [concat $lines $cell_lines]

set channel [open $report_file w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
