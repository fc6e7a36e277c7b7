# Proof for the top's false path to the slices' scan inputs in func and mbist (SCAN_IN_DB: a routed slice database).
#
# The slice's Liberty view carries a setup arc from every scan_in pin, since it is written without
# case analysis. In func and mbist the top holds scan_en at 0, and inside the slice scan_en reaches
# the SE pin of every scan flop. We show two things on the slice's own netlist:
#  1. each scan_in port drives, through buffers only, nothing but SI pins of scan flops;
#  2. every one of those flops has SE on the scan_en port through buffers and inverters of even
#     count, so with scan_en at 0 it takes D and not SI.
# and that the flops' Liberty next state ignores SI with SE at 0.
source [file dirname [file normalize [info script]]]/../flow/common/libs.tcl
read_physical_views
read_timing_views SS
read_db $::env(SCAN_IN_DB)
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  global failures
  incr failures
  if {$failures <= 10} {
    puts "scan_in: FAIL $message"
  }
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB[0-9])} [[$inst getMaster] getName]]
}

# every load of a net, through buffers: a list of iterms that are not buffer inputs
proc loads_through_buffers {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend loads {*}[loads_through_buffers $out]
      }
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# the scan_en port reached backwards from an SE pin, through buffers and inverters: 1 if in phase
proc se_phase {iterm depth} {
  set net [$iterm getNet]
  if {$net eq "NULL" || $depth > 20} {
    return -1
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq "scan_en"} {
      return 1
    }
  }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} continue
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB[0-9])} $master]} {
      return [se_phase [$inst findITerm A] [expr {$depth + 1}]]
    } elseif {[regexp {^INV} $master]} {
      set phase [se_phase [$inst findITerm A] [expr {$depth + 1}]]
      return [expr {$phase < 0 ? -1 : 1 - $phase}]
    }
  }
  return -1
}

set ports 0
set flops 0
foreach bterm [$block getBTerms] {
  if {![string match "scan_in*" [$bterm getName]]} continue
  incr ports
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    fail "[$bterm getName] is not connected"
    continue
  }
  foreach load [loads_through_buffers $net] {
    set inst [$load getInst]
    set pin [[$load getMTerm] getName]
    if {![string match SDF* [[$inst getMaster] getName]] || $pin ne "SI"} {
      fail "[$bterm getName] reaches [$inst getName]/$pin, which is not a scan data pin"
      continue
    }
    incr flops
    if {[se_phase [$inst findITerm SE] 0] != 1} {
      fail "[$inst getName]/SE does not follow scan_en"
    }
  }
}
if {$ports == 0} {
  fail "no scan_in port"
}
puts "scan_in: $ports scan_in ports reach $flops scan data pins"

# The scan flops' next state, from the kit's Liberty at SS: with SE at 0 it must not depend on SI.
# (A timing path to SI still exists in func mode: the setup check on SI does not look at SE.)
set masters {}
foreach bterm [$block getBTerms] {
  if {![string match "scan_in*" [$bterm getName]]} continue
  foreach load [loads_through_buffers [$bterm getNet]] {
    dict set masters [[[$load getInst] getMaster] getName] 1
  }
}
foreach master [dict keys $masters] {
  set text ""
  foreach file [liberty_files SS] {
    set handle [open "|zcat -f $file"]
    set content [read $handle]
    close $handle
    set at [string first "cell ($master)" $content]
    if {$at >= 0} {
      set text [string range $content $at [expr {$at + 200000}]]
      break
    }
  }
  if {![regexp {next_state\s*:\s*"([^"]+)"} $text -> next_state]} {
    fail "no next_state for $master in the SS Liberty"
    continue
  }
  set expression [string map {* && + || ! !} $next_state]
  set free 1
  foreach D {0 1} {
    set SE 0
    set values {}
    foreach SI {0 1} {
      lappend values [expr [string map [list D $D SE $SE SI $SI] $expression]]
    }
    if {[lindex $values 0] != [lindex $values 1]} {
      set free 0
    }
  }
  if {!$free} {
    fail "$master: next state \"$next_state\" depends on SI with SE at 0"
  } else {
    puts "scan_in: $master next state \"$next_state\" ignores SI with SE at 0"
  }
}

if {$failures} {
  puts "scan_in: FAIL ($failures)"
  exit 1
}
puts "scan_in: PASS"
