# Clock-gate branches balanced against the free registers, for both levels
#
# The tree builder balances each clock gate's branch by its own estimate and
# pads some of them with chains of delay buffers. Timed at SS after the tree
# was built, run R2's branches sat well apart: in the slice the gated
# registers' means ran from 270 to 317 ps against 310 ps for the registers
# on no gate, at the top from 455 to 535 ps against 485 ps. A branch that is
# late loses the builder's delay buffers in front of it, one per pass, while
# every branch below that buffer would still be on time without it, or its gate
# moves up to the input of the buffer that clocks it; a branch that is
# early gets buffers in front of its gate. The free registers set
# the target, since the port budgets count from their mean.
#   balance_clock_gates <tolerance ps> <padding buffer master> <passes>
# Needs propagated clocks and parasitics in the session; SRAM and block clock
# pins take no part in the means and stop any removal above them.

# Mean clock arrival of the registers of every group: a clock gate's name, or "free"
proc balance_group_means {block} {
  set sums [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    set group [balance_gate_above [$clock getNet]]
    set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    dict update sums $group entry {
      if {![info exists entry]} {
        set entry {0 0.0}
      }
      lassign $entry count sum
      set entry [list [expr {$count + 1}] [expr {$sum + $arrival}]]
    }
  }
  set means [dict create]
  dict for {group entry} $sums {
    lassign $entry count sum
    dict set means $group [expr {$sum / $count}]
  }
  return $means
}

# The clock gate a clock net hangs below, or "free"
proc balance_gate_above {net} {
  for {set depth 0} {$depth < 60} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return free
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return free
    }
    set net [$input getNet]
  }
  return free
}

# Groups below a clock net: gates by name, "free" for registers on no gate,
# "fixed" for SRAM and block clock pins
proc balance_groups_below {net} {
  set groups [dict create]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      dict set groups [$inst getName] 1
    } elseif {[$master isBlock]} {
      dict set groups fixed 1
    } elseif {[$master isSequential]} {
      dict set groups free 1
    } elseif {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        foreach group [dict keys [balance_groups_below [$output getNet]]] {
          dict set groups $group 1
        }
      }
    }
  }
  return $groups
}

proc balance_pin_arrival {inst pin} {
  return [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]
}

set balance_retap_reach 40
set balance_retap_fanout 8

proc balance_clock_gates {tolerance padding_master passes} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $padding_master]
  set removed 0
  set retapped 0
  set added 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    estimate_parasitics -placement
    set means [balance_group_means $block]
    if {![dict exists $means free]} {
      error "balance_clock_gates: no register on the free tree"
    }
    set target [dict get $means free]
    set changes 0
    set touched [dict create]

    # late branches lose a delay buffer of the tree builder
    foreach inst [$block getInsts] {
      if {![string match *delaybuf_* [$inst getName]]} continue
      set output [[$inst findITerm Y] getNet]
      set input [[$inst findITerm A] getNet]
      if {$output eq "NULL" || $input eq "NULL"} continue
      set delay [expr {[balance_pin_arrival $inst Y] - [balance_pin_arrival $inst A]}]
      set groups [dict keys [balance_groups_below $output]]
      set late 1
      foreach group $groups {
        if {$group in {free fixed} || [dict exists $touched $group] || ![dict exists $means $group]
            || [dict get $means $group] - $target - $delay < -$tolerance} {
          set late 0
          break
        }
      }
      if {!$late || ![llength $groups]} continue
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
          $iterm connect $input
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      foreach group $groups {
        dict set touched $group 1
      }
      incr removed
      incr changes
    }

    # a late gate whose clock buffer also serves branches that are on time
    # moves to that buffer's input, if the buffer above is near, its net has
    # room and the gate ends nearer the target; one left early is padded in
    # the next pass
    foreach inst [$block getInsts] {
      if {![string match ICG* [[$inst getMaster] getName]]} continue
      set name [$inst getName]
      if {[dict exists $touched $name] || ![dict exists $means $name]} continue
      set clock [$inst findITerm CLK]
      set driver [[$clock getNet] getFirstOutput]
      if {$driver eq "NULL" || ![balance_is_buffer [$driver getInst]]} continue
      set buffer [$driver getInst]
      set delay [expr {[balance_pin_arrival $buffer Y] - [balance_pin_arrival $buffer A]}]
      set late [expr {[dict get $means $name] - $target}]
      if {$late < $tolerance || abs($late - $delay) >= $late} continue
      set feed [[[$buffer findITerm A] getNet] getFirstOutput]
      if {$feed eq "NULL"} continue
      lassign [balance_center $inst] x y
      lassign [balance_center [$feed getInst]] fx fy
      if {abs($x - $fx) + abs($y - $fy) > $::balance_retap_reach * 1000} continue
      set loads 0
      foreach iterm [[[$buffer findITerm A] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads >= $::balance_retap_fanout} continue
      $clock disconnect
      $clock connect [[$buffer findITerm A] getNet]
      dict set touched $name 1
      incr retapped
      incr changes
    }

    # early branches get buffers in front of their gate, one per pass
    foreach inst [$block getInsts] {
      if {![string match ICG* [[$inst getMaster] getName]]} continue
      set name [$inst getName]
      if {[dict exists $touched $name] || ![dict exists $means $name]} continue
      if {$target - [dict get $means $name] < $tolerance} continue
      set clock [$inst findITerm CLK]
      set net [$clock getNet]
      set buffer [odb::dbInst_create $block $master "clkpad_${added}_[regsub -all {[^A-Za-z0-9_]} $name _]"]
      set padded [odb::dbNet_create $block "clkpad_net_$added"]
      $padded setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $padded
      $clock disconnect
      $clock connect $padded
      lassign [$inst getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr added
      incr changes
    }
    puts [format "balance_clock_gates: pass %d, free registers' mean %.1f ps, %d changes" $pass $target $changes]
    if {!$changes} {
      break
    }
  }
  estimate_parasitics -placement
  set means [balance_group_means $block]
  set target [dict get $means free]
  set low 0.0
  set high 0.0
  dict for {group mean} $means {
    set low [expr {min($low, $mean - $target)}]
    set high [expr {max($high, $mean - $target)}]
  }
  puts [format "balance_clock_gates: %d delay buffers removed, %d gates moved up a delay buffer, %d padding buffers added; branch means from %+.1f to %+.1f ps of the free registers' %.1f ps" \
    $removed $retapped $added $low $high $target]
}

proc balance_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc balance_is_buffer {inst} {
  return [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]
}

# Registers that the tree builder hung on a net that also drives clock
# buffers are clocked a whole level early. Each moves to the nearest buffer
# on that net.
proc rehang_branch_registers {} {
  set block [ord::get_db_block]
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set buffers {}
    set registers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match clkload* [$inst getName]]} continue
      set master [$inst getMaster]
      if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
        lappend registers $iterm
      } elseif {[balance_is_buffer $inst]} {
        lappend buffers $inst
      }
    }
    if {![llength $buffers] || ![llength $registers]} continue
    foreach iterm $registers {
      lassign [balance_center [$iterm getInst]] x y
      set nearest ""
      set distance 0
      foreach buffer $buffers {
        lassign [balance_center $buffer] bx by
        set d [expr {hypot($bx - $x, $by - $y)}]
        if {$nearest eq "" || $d < $distance} {
          set nearest $buffer
          set distance $d
        }
      }
      $iterm disconnect
      $iterm connect [[$nearest findITerm Y] getNet]
      incr moved
    }
  }
  puts "rehang_branch_registers: $moved registers moved from branch nets to the buffers below them"
}

proc balance_drives_registers {buffer} {
  set net [[$buffer findITerm Y] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      return 1
    }
  }
  return 0
}

# Nets that drive leaf buffers only, spanning more than the
# limit, are cut in two at the widest gap along their longer side, and the
# far part gets a copy of the driver on the same input net. A net whose
# driver hangs on a clock gate stays whole, since the gate's weak output
# would slow its whole branch by the second load. Nets higher in the tree
# stay whole: split near the root, the top's free registers came 31 ps later.
proc split_long_branches {span_limit} {
  set block [ord::get_db_block]
  set split 0
  set queue {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend queue $net
    }
  }
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![balance_is_buffer [$driver getInst]]} continue
    set driver [$driver getInst]
    set feed [[[$driver findITerm A] getNet] getFirstOutput]
    if {$feed ne "NULL" && [string match ICG* [[[$feed getInst] getMaster] getName]]} continue
    set points {}
    set branch 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match clkload* [$inst getName]]} continue
      if {![balance_is_buffer $inst] || ![balance_drives_registers $inst]} {
        set branch 0
        break
      }
      lappend points [list $iterm {*}[balance_center $inst]]
    }
    if {!$branch || [llength $points] < 2} continue
    set xs [lmap p $points {lindex $p 1}]
    set ys [lmap p $points {lindex $p 2}]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span_x + $span_y <= $span_limit * 1000} continue
    set axis [expr {$span_x >= $span_y ? 1 : 2}]
    set points [lsort -integer -index $axis $points]
    set cut 1
    set widest -1
    for {set i 1} {$i < [llength $points]} {incr i} {
      set gap [expr {[lindex $points $i $axis] - [lindex $points [expr {$i - 1}] $axis]}]
      if {$gap > $widest} {
        set widest $gap
        set cut $i
      }
    }
    set copy [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_branch_$split"]
    set copy_net [odb::dbNet_create $block "[$net getName]_branch_$split"]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$driver findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    set sx 0
    set sy 0
    foreach p [lrange $points $cut end] {
      lassign $p iterm x y
      $iterm disconnect
      $iterm connect $copy_net
      incr sx $x
      incr sy $y
    }
    set count [expr {[llength $points] - $cut}]
    $copy setLocation [expr {$sx / $count - [[$copy getMaster] getWidth] / 2}] \
      [expr {$sy / $count - [[$copy getMaster] getHeight] / 2}]
    $copy setPlacementStatus PLACED
    puts [format "split_long_branches: %s split, %d of %d buffers to %s (span %.1f um)" [$net getName] \
      $count [llength $points] [$copy getName] [expr {($span_x + $span_y) / 1000.0}]]
    incr split
    lappend queue $net $copy_net
  }
  puts "split_long_branches: $split branch nets split"
}
