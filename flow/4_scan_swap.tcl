# =============================================================================
#  4_scan_swap.tcl : every flop and clock gate to its scan twin
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage 3_taps

# Twin by name: dfxtp_1 to sdfxtp_1, edfxtp_1 to sedfxtp_1, dlclkp_4 to
# sdlclkp_4. The new SCD and SCE pins stay open until the stitch.
proc twin_of {master} {
  if {![regexp {^(sky130_fd_sc_hd__)(e?df\w+|dlclkp_\d+)$} $master -> prefix base]} {
    return ""
  }
  return "${prefix}s$base"
}

# odb refuses swapMaster between masters with different pins, so each
# instance is rebuilt on its twin and takes back its name, connections,
# place and region.
proc swap_to_twin {inst twin} {
  set name [$inst getName]
  set copy [odb::dbInst_create [block] $twin "${name}__scan_twin"]
  if {$copy eq "NULL"} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set target [$copy findITerm $pin]
    if {$target eq "NULL"} {
      odb::dbInst_destroy $copy
      return 0
    }
    $target connect $net
  }
  $copy setOrient [$inst getOrient]
  set location [$inst getLocation]
  $copy setLocation [lindex $location 0] [lindex $location 1]
  $copy setPlacementStatus [$inst getPlacementStatus]
  $copy setDoNotTouch [$inst isDoNotTouch]
  set region [$inst getRegion]
  if {$region ne "NULL"} {
    $region addInst $copy
  }
  odb::dbInst_destroy $inst
  $copy rename $name
  return 1
}

set swapped [dict create]
set refused {}
foreach inst [[block] getInsts] {
  set master [master_of $inst]
  set twin_name [twin_of $master]
  if {$twin_name eq ""} {
    continue
  }
  set twin [[ord::get_db] findMaster $twin_name]
  if {$twin eq "NULL"} {
    lappend refused "[$inst getName] ($master has no scan twin)"
    continue
  }
  if {![swap_to_twin $inst $twin]} {
    lappend refused "[$inst getName] ($master to $twin_name refused)"
    continue
  }
  dict incr swapped "$master -> $twin_name"
}
global_connect

dict for {pair count} $swapped {
  puts [format "scan swap: %6d  %s" $count $pair]
}
if {[llength $refused] > 0} {
  puts "scan swap: not swapped:\n  [join $refused "\n  "]"
  error "[llength $refused] flops keep their plain master"
}

save_stage 4_scan_swap
