# Holds the placed slice and its flow settings to the floorplan and scan targets
source [file dirname [info script]]/../flow/slice/settings.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set failures 0

proc check {ok message} {
  global failures
  if {$ok} {
    puts "check: pass $message"
  } else {
    puts "check: FAIL $message"
    incr failures
  }
}

proc um {dbu} {
  return [expr {$dbu / 1000.0}]
}

# The specification's targets. Scan flops and repair buffers come after the
# floorplan is sized, so the placed figure may run up to 6 points over.
set utilization_target 0.53
set utilization_low 0.51
set utilization_high 0.59
set chain_limit 500
set layer_limit M6

set die [$block getDieArea]
set core [$block getCoreArea]
set srams {}
set cells {}
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    lappend srams $inst
    set sram_area [expr {$sram_area + $area}]
  } else {
    lappend cells $inst
    # taps and, on a final database, fillers take no part in utilization
    if {![string match TAPCELL* [$master getName]] && [$master getType] ne "CORE_SPACER"} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
}

# utilization
check [expr {$target_utilization == $utilization_target}] \
  "floorplan sized at $target_utilization utilization"
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
set utilization [expr {$cell_area / ($core_area - $sram_area)}]
check [expr {$utilization >= $utilization_low && $utilization <= $utilization_high}] \
  [format "placed utilization %.3f within %.2f to %.2f" $utilization $utilization_low $utilization_high]

# SRAMs: two mirrored pairs, pins facing their channel, flush north-east
set srams [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $srams]
set orients {}
foreach inst $srams {
  lappend orients [$inst getOrient]
}
check [expr {$orients eq {MY R0 MY R0}}] "SRAM orientations $orients, west to east"
set boxes [lmap inst $srams {$inst getBBox}]
if {[llength $boxes] == 4} {
  lassign $boxes b0 b1 b2 b3
  set channel [expr {$sram_channel * 1000}]
  check [expr {[$b1 xMin] - [$b0 xMax] == $channel && [$b3 xMin] - [$b2 xMax] == $channel}] \
    "each pair faces a $sram_channel um channel"
  check [expr {[$b2 xMin] == [$b1 xMax]}] "pairs stand back to back"
  check [expr {[$b3 xMax] == [$core xMax]}] "SRAMs flush with the east core edge"
  set flush 1
  foreach box $boxes {
    if {[$box yMax] > [$core yMax] || [$core yMax] - [$box yMax] >= 48} {
      set flush 0
    }
  }
  check $flush "SRAMs flush with the north core edge, within one M4 pitch"
} else {
  check 0 "four SRAMs, found [llength $boxes]"
}

# keep-outs: no cell within the halo of an SRAM
set halo [expr {int($sram_halo * 1000)}]
set intruders 0
foreach inst $cells {
  set box [$inst getBBox]
  foreach sram $srams {
    set keep [$sram getBBox]
    if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax] &&
        [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
      incr intruders
    }
  }
}
check [expr {$intruders == 0}] "no cell within $sram_halo um of an SRAM ($intruders found)"

# pins: every signal pin on the west edge, within the slice's layers
set off_edge {}
set off_layer {}
set pin_y {}
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply} {
        if {$layer ne $layer_limit} {
          lappend off_layer [$bterm getName]
        }
        continue
      }
      if {[$box xMin] != [$die xMin]} {
        lappend off_edge [$bterm getName]
      }
      if {$layer ni $pin_layers} {
        lappend off_layer [$bterm getName]
      }
      dict lappend pin_y [$bterm getName] [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
}
check [expr {[llength $off_edge] == 0}] "signal pins on the west edge ([llength $off_edge] off it)"
check [expr {[llength $off_layer] == 0}] "signal pins on $pin_layers, supply pins on $layer_limit ([llength $off_layer] off)"

proc group_span {pin_y pattern} {
  set ys {}
  dict for {name y} $pin_y {
    if {[string match $pattern $name]} {
      lappend ys {*}$y
    }
  }
  return [list [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
}
set height [$die dy]
set loop_top 0
foreach pattern {best_* pick_* row_*} {
  set loop_top [expr {max($loop_top, [lindex [group_span $pin_y $pattern] 1])}]
}
lassign [group_span $pin_y wr_*] write_low write_high
check [expr {$loop_top < $write_low && $loop_top < $height / 2}] \
  "loop pins at the south end, below [um $loop_top] um"
check [expr {$write_low > $height / 4 && $write_high < 3 * $height / 4}] \
  "write pins in the middle, [um $write_low] to [um $write_high] um"

# scan chains, traced through the database from scan_in to scan_out
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}
set listed {}
set file [open $build_dir/scan_chains.tsv]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line \t] name length scan_in scan_out
  dict set listed $scan_in $length
}
close $file
check [expr {[dict size $listed] == $chains}] "$chains chains listed"

set stitched 0
set flop_count 0
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flop_count
  }
}
# Loads of a net seen through the buffers that repair may have added
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_loads [$output getNet]]
        }
      }
    } elseif {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found $bterm
  }
  return $found
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set end ""
  while {$net ne "NULL" && $length <= $flop_count} {
    set next "NULL"
    foreach load [scan_loads $net] {
      if {[$load getName] eq "scan_out\[$chain\]"} {
        set end $load
      } elseif {[string match "*dbInst*" $load]} {
        set next [[$load findITerm QN] getNet]
      }
    }
    if {$end ne "" || $next eq "NULL"} {
      break
    }
    set net $next
    incr length
  }
  set ok [expr {$end ne "" && $length <= $chain_limit}]
  if {[dict exists $listed "scan_in\[$chain\]"]} {
    set ok [expr {$ok && [dict get $listed "scan_in\[$chain\]"] == $length}]
  }
  check $ok "chain $chain: $length flops from scan_in\[$chain\] to scan_out\[$chain\]"
  incr stitched $length
}
check [expr {$stitched == $flop_count}] "every scan flop in a chain ($stitched of $flop_count)"

# routing layers of the flow and of the grid
check [expr {$max_routing_layer eq $layer_limit}] "signal routing up to $max_routing_layer"
set high {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > 6} {
        lappend high [$layer getName]
      }
    }
  }
}
check [expr {[llength $high] == 0}] "supply grid within M1 to $layer_limit"

if {$failures} {
  puts "check: $failures failed"
  exit 1
}
puts "check: all passed"
