# Scan chains reordered against the built clock tree, for both levels
#
# Placement order puts neighbours from different clock-gate branches next to
# each other in a chain, and a shift hop whose capture flop is clocked later
# than its launch flop needs hold buffers (the slice of run R2 had 3,122 scan
# inputs under the hold margin before repair, the top 2,861). Each chain keeps
# its flops and its ends. Within it, the flops are grouped by the clock net
# that drives them, the groups run from the latest mean clock arrival to the
# earliest, so every hop between groups but one is captured no later than it
# is launched, and each group is walked nearest neighbour first.
#   order_scan_chains <pattern of the instance that each chain end drives>
# Needs propagated clocks and parasitics in the session.

proc scan_order_location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_order_is_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# The pin that drives a net, traced back through the resizer's buffers: a scan
# flop's QN, another cell's output, or NULL for a port
proc scan_order_source {net} {
  for {set depth 0} {$depth < 20} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $driver
    }
    dict set ::scan_order_buffers [[$driver getInst] getName] 1
    set net [[[$driver getInst] findITerm A] getNet]
  }
  error "scan_order: buffers deeper than 20 in front of [$net getName]"
}

proc scan_order_flop_before {iterm} {
  set source [scan_order_source [$iterm getNet]]
  if {$source ne "NULL" && [scan_order_is_flop [$source getInst]] && [[$source getMTerm] getName] eq "QN"} {
    return [$source getInst]
  }
  return ""
}

# Chains from their first flop to their last, with the instance each one ends in
proc scan_order_chains {block tail_pattern} {
  set next [dict create]
  set heads {}
  foreach inst [$block getInsts] {
    if {![scan_order_is_flop $inst]} continue
    set si [$inst findITerm SI]
    if {[$si getNet] eq "NULL"} {
      error "scan_order: [$inst getName] has no scan input"
    }
    set before [scan_order_flop_before $si]
    if {$before eq ""} {
      lappend heads $inst
    } elseif {[dict exists $next [$before getName]]} {
      error "scan_order: [$before getName] feeds two scan inputs"
    } else {
      dict set next [$before getName] $inst
    }
  }
  set tails [dict create]
  foreach inst [$block getInsts] {
    if {![string match $tail_pattern [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [set before [scan_order_flop_before $iterm]] ne ""} {
        dict set tails [$before getName] $iterm
      }
    }
  }
  set chains {}
  foreach head $heads {
    set chain [list $head]
    while {[dict exists $next [[lindex $chain end] getName]]} {
      lappend chain [dict get $next [[lindex $chain end] getName]]
      if {[llength $chain] > 100000} {
        error "scan_order: chain from [$head getName] loops"
      }
    }
    set last [[lindex $chain end] getName]
    if {![dict exists $tails $last]} {
      error "scan_order: the chain ending at $last drives no $tail_pattern"
    }
    lappend chains [list $chain [dict get $tails $last]]
  }
  return $chains
}

# Buffers between chain links, left without a load once the scan inputs have moved
proc scan_order_remove_dead_buffers {block} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach name [dict keys $::scan_order_buffers] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} continue
      set net [[$inst findITerm Y] getNet]
      if {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} continue
        set loads 0
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} {
            incr loads
          }
        }
        if {$loads} continue
      }
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set again 1
    }
  }
  return $removed
}

# The clock gate above a clock net, or "free"
proc scan_order_gate {net} {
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

proc scan_order_members {branches branch leaf} {
  if {[dict exists $branches $branch $leaf]} {
    return [dict get $branches $branch $leaf]
  }
  return {}
}

proc scan_order_arrival {inst} {
  return [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
}

proc scan_order_nearest {members x y} {
  set best 0
  set best_distance -1
  set index 0
  foreach inst $members {
    lassign [scan_order_location $inst] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

proc order_scan_chains {tail_pattern} {
  set block [ord::get_db_block]
  set ::scan_order_buffers [dict create]
  set chains [scan_order_chains $block $tail_pattern]
  set total 0
  set moved 0
  set hops_before 0
  set hops_after 0
  set length_before 0.0
  set length_after 0.0
  foreach entry $chains {
    lassign $entry chain tail
    set head [[[lindex $chain 0] findITerm SI] getNet]

    # Branches (a clock gate, or none) from the latest mean arrival to the
    # earliest, and within each branch its leaf nets the same way. A hop
    # between branches shares less of the tree and takes more on-chip
    # variation, so each branch is passed through once.
    set branches [dict create]
    foreach inst $chain {
      set clock_net [[$inst findITerm CLK] getNet]
      dict set branches [scan_order_gate $clock_net] [$clock_net getName] \
        [concat [scan_order_members $branches [scan_order_gate $clock_net] [$clock_net getName]] [list $inst]]
    }
    set keyed {}
    dict for {branch leaves} $branches {
      set branch_sum 0.0
      set branch_count 0
      set leaf_keyed {}
      dict for {leaf members} $leaves {
        set sum 0.0
        foreach inst $members {
          set sum [expr {$sum + [scan_order_arrival $inst]}]
        }
        set branch_sum [expr {$branch_sum + $sum}]
        incr branch_count [llength $members]
        lappend leaf_keyed [list [expr {$sum / [llength $members]}] $members]
      }
      lappend keyed [list [expr {$branch_sum / $branch_count}] [lsort -real -decreasing -index 0 $leaf_keyed]]
    }
    set keyed [lsort -real -decreasing -index 0 $keyed]
    set groups {}
    set chain_sum 0.0
    foreach branch $keyed {
      foreach leaf [lindex $branch 1] {
        lappend groups $leaf
        set chain_sum [expr {$chain_sum + [lindex $leaf 0] * [llength [lindex $leaf 1]]}]
      }
    }

    # The chain starts at the first group at or below its mean arrival and
    # wraps from the earliest group to the latest, so that neither port hop
    # meets a flop far from the mean. The ports' 0 ps hold budget does not
    # grow with the corner as the tree does: a chain that entered at its
    # latest flop missed hold at SS by 4.2 ps (dev run S11).
    set chain_mean [expr {$chain_sum / [llength $chain]}]
    set start 0
    while {$start < [llength $groups] - 1 && [lindex $groups $start 0] > $chain_mean} {
      incr start
    }
    set groups [concat [lrange $groups $start end] [lrange $groups 0 [expr {$start - 1}]]]

    # nearest neighbour walk through each group, from where the chain stands
    set driver [$head getFirstOutput]
    if {$driver ne "NULL"} {
      lassign [scan_order_location [$driver getInst]] x y
    } else {
      lassign [scan_order_location [lindex $chain 0]] x y
    }
    set order {}
    foreach entry $groups {
      set members [lindex $entry 1]
      while {[llength $members]} {
        set index [scan_order_nearest $members $x $y]
        set inst [lindex $members $index]
        set members [lreplace $members $index $index]
        lappend order $inst
        lassign [scan_order_location $inst] x y
      }
    }

    # hop figures before and after
    foreach {list kind} [list $chain before $order after] {
      set previous ""
      foreach inst $list {
        if {$previous ne ""} {
          lassign [scan_order_location $previous] px py
          lassign [scan_order_location $inst] ix iy
          set length_$kind [expr {[set length_$kind] + (abs($ix - $px) + abs($iy - $py)) / 1000.0}]
          if {[[[$previous findITerm CLK] getNet] getName] ne [[[$inst findITerm CLK] getNet] getName]} {
            incr hops_$kind
          }
        }
        set previous $inst
      }
    }

    # reconnect
    foreach inst $order {
      [$inst findITerm SI] disconnect
    }
    set previous $head
    foreach inst $order old $chain {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$inst ne $old} {
        incr moved
      }
    }
    $tail disconnect
    $tail connect $previous
    incr total [llength $order]
  }
  set removed [scan_order_remove_dead_buffers $block]
  puts [format "scan_order: %d chains, %d flops, %d moved; hops between clock nets %d before, %d after; hop wire %.0f um before, %.0f um after; %d buffers left without load removed" \
    [llength $chains] $total $moved $hops_before $hops_after $length_before $length_after $removed]
  return [llength $chains]
}
