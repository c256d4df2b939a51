# =============================================================================
#  feco_common.tcl : version 2 functional ECO, paths and readers
# =============================================================================

source [file join [file dirname [info script]] .. flow common.tcl]

# flow/common.tcl pins eight threads for the frozen stages; the ECO stages
# share the machine and take the four of the make include
set_thread_count 4

# -----------------------------------------------------------------------------
#  Paths
# -----------------------------------------------------------------------------

# Kit-updated database and its chain file (the kit update changed no scan
# flop, so the frozen stitch's file holds), and the ECO's own folder
set feco_dir    [file normalize [setting_from_env FECO_DIR [file join $project_dir build feco]]]
set feco_base   [file normalize [setting_from_env FECO_BASE [file join $project_dir build eco final.odb]]]
set feco_chains [file normalize [setting_from_env FECO_CHAINS [file join $project_dir build phys scan_chains.txt]]]
set feco_plan   [file normalize [setting_from_env FECO_PLAN [file join $feco_dir plan.json]]]
file mkdir $feco_dir

foreach input [list $feco_base $feco_chains $feco_plan] {
  if {![file exists $input]} {
    error "missing ECO input $input"
  }
}

# -----------------------------------------------------------------------------
#  JSON
# -----------------------------------------------------------------------------

# The plan is JSON from scripts/feco_plan.py. The layout tool's Tcl has no
# JSON package, so objects are read as dicts and arrays as lists here.
proc read_json {file_name} {
  set channel [open $file_name]
  set text [read $channel]
  close $channel
  set tokens [regexp -all -inline {"(?:[^"\\]|\\.)*"|-?[0-9][0-9.eE+-]*|true|false|null|[][{}:,]} $text]
  set position 0
  set value [json_value $tokens position]
  if {$position != [llength $tokens]} {
    error "$file_name: text after the JSON value"
  }
  return $value
}

proc json_value {tokens position_name} {
  upvar 1 $position_name position
  set token [lindex $tokens $position]
  incr position
  switch -- $token {
    "\{" {
      set result [dict create]
      if {[lindex $tokens $position] eq "\}"} {
        incr position
        return $result
      }
      while {1} {
        set key [json_string [lindex $tokens $position]]
        if {[lindex $tokens [expr {$position + 1}]] ne ":"} {
          error "JSON: no colon after key $key"
        }
        incr position 2
        dict set result $key [json_value $tokens position]
        set separator [lindex $tokens $position]
        incr position
        if {$separator eq "\}"} {
          return $result
        }
        if {$separator ne ","} {
          error "JSON: unexpected $separator in an object"
        }
      }
    }
    "\[" {
      set result {}
      if {[lindex $tokens $position] eq "\]"} {
        incr position
        return $result
      }
      while {1} {
        lappend result [json_value $tokens position]
        set separator [lindex $tokens $position]
        incr position
        if {$separator eq "\]"} {
          return $result
        }
        if {$separator ne ","} {
          error "JSON: unexpected $separator in an array"
        }
      }
    }
    true {
      return 1
    }
    false {
      return 0
    }
    null {
      return ""
    }
    default {
      if {[string index $token 0] eq "\""} {
        return [json_string $token]
      }
      if {![string is double -strict $token]} {
        error "JSON: unexpected token $token"
      }
      return $token
    }
  }
}

# JSON escapes are Tcl's backslash escapes; nothing else is substituted
proc json_string {token} {
  return [subst -nocommands -novariables [string range $token 1 end-1]]
}

# -----------------------------------------------------------------------------
#  Chain file
# -----------------------------------------------------------------------------

# One entry a chain: index, clock, scan in port, scan out port, instances
proc read_chains {file_name} {
  set chains {}
  set header {}
  set order {}
  set channel [open $file_name]
  while {1} {
    set more [expr {[gets $channel line] >= 0}]
    set words [regexp -all -inline {\S+} $line]
    if {!$more || [lindex $words 0] eq "chain"} {
      if {$header ne {}} {
        lassign $header index clock length scan_in scan_out
        if {[llength $order] != $length} {
          error "$file_name: chain $index lists [llength $order] flops, not $length"
        }
        lappend chains [list $index $clock $scan_in $scan_out $order]
      }
      if {!$more} {
        break
      }
      set header [lrange $words 1 end]
      set order {}
    } elseif {[llength $words] == 1 && [string index $line 0] ne "#"} {
      lappend order [lindex $words 0]
    }
  }
  close $channel
  return $chains
}

proc write_chains {file_name chains} {
  set channel [open $file_name w]
  puts $channel "# Generated by eco/feco_edit.tcl: scan chains in shift order, scan_in first"
  puts $channel "# chain INDEX CLOCK LENGTH SCAN_IN SCAN_OUT, then one instance a line"
  foreach chain $chains {
    lassign $chain index clock scan_in scan_out order
    puts $channel "chain $index $clock [llength $order] $scan_in $scan_out"
    foreach name $order {
      puts $channel $name
    }
  }
  close $channel
}
