# Scan chains and the scan enable tree, built in placement order after global placement
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../common/scan_ports.tcl
open_stage $build_dir/3_1_gplace.odb $slice_sdc

set block [ord::get_db_block]

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

proc pin_y {block name} {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}

set port_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list $inst {*}[location $inst]]
  }
}

# One chain for each scan_in port, and as many flops in each as can be.
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}
set length [expr {int(ceil([llength $flops] / double($chains)))}]
if {$chains == 0 || $length > $scan_chain_max} {
  error "scan_stitch: [llength $flops] flops do not fit $chains chains of $scan_chain_max"
}

# The core is cut into horizontal bands of equal flop count, one a chain.
# Each chain runs east along the lower half of its band and back west along
# the upper half, so it starts and ends at the spine edge. Bands go to the
# chains in the order of their scan_in pins, south to north.
set ports {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend ports [list $chain [pin_y $block "scan_in\[$chain\]"]]
}
set ports [lsort -real -index 1 $ports]
set flops [lsort -real -index 2 $flops]

set report [open $build_dir/scan_chains.tsv w]
puts $report "chain\tlength\tscan_in\tscan_out"
foreach port $ports {
  set chain [lindex $port 0]
  set band [lrange $flops 0 [expr {$length - 1}]]
  set flops [lrange $flops $length end]
  set half [expr {[llength $band] / 2}]
  set outward [lsort -real -index 1 [lrange $band 0 [expr {$half - 1}]]]
  set inward [lsort -real -decreasing -index 1 [lrange $band $half end]]

  # The port reaches the chain through a buffer of its own. Without one, a
  # chain whose first flop needs no hold buffer leaves the port on a flop's
  # scan input, as scan_in[4] was in the release run R3.
  set input [$block findBTerm "scan_in\[$chain\]"]
  set port_net [$input getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input connect $port_net
  }
  set buffer [odb::dbInst_create $block $port_buffer_master "scan_in_buffer_$chain"]
  set previous [odb::dbNet_create $block "scan_in_net_$chain"]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $previous
  set box [[lindex [$input getBPins] 0] getBBox]
  $buffer setLocation [expr {[$box xMax] + 1000}] [$box yMin]
  $buffer setPlacementStatus PLACED
  foreach flop [concat $outward $inward] {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous
    }
  }

  # The last flop's QN net drives scan_out in place of the RTL's tie,
  # through a buffer of its own, because that net also feeds logic.
  set output [$block findBTerm "scan_out\[$chain\]"]
  set tie [$output getNet]
  $output disconnect
  remove_dead_cone $tie
  set buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$chain"]
  set port_net [odb::dbNet_create $block "scan_out_net_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  $output connect $port_net
  set box [[lindex [$output getBPins] 0] getBBox]
  $buffer setLocation [expr {[$box xMax] + 1000}] [$box yMin]
  $buffer setPlacementStatus PLACED
  puts $report "chain$chain\t[llength $band]\tscan_in\[$chain\]\tscan_out\[$chain\]"
}
close $report

# Trees for scan_en and test_mode. The resizer would string the 6,000 scan
# enable pins on a chain of buffers many nanoseconds long, and it leaves a
# net that a port drives alone, so test_mode reached its 41 clock gates at
# 670 ps. We cut the placed pins into groups of nearby ones by halving the
# longer side of their box, give each group a buffer at its centre, and
# repeat on the buffers up to the port.
proc split_by_place {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set items [lsort -real -index $axis $items]
  set half [expr {[llength $items] / 2}]
  return [concat [split_by_place [lrange $items 0 [expr {$half - 1}]] $limit] \
    [split_by_place [lrange $items $half end] $limit]]
}

proc buffer_tree {block name leaf_limit} {
  set root [$block findNet $name]
  set sinks {}
  foreach iterm [$root getITerms] {
    lassign [location [$iterm getInst]] x y
    lappend sinks [list $iterm $x $y]
  }
  set buffer_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
  set level 0
  set limit $leaf_limit
  while {[llength $sinks] > 8} {
    set next {}
    set index 0
    foreach group [split_by_place $sinks $limit] {
      set buffer [odb::dbInst_create $block $buffer_master "${name}_buffer_${level}_$index"]
      set net [odb::dbNet_create $block "${name}_${level}_$index"]
      set x 0.0
      set y 0.0
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
        set x [expr {$x + [lindex $sink 1] / [llength $group]}]
        set y [expr {$y + [lindex $sink 2] / [llength $group]}]
      }
      [$buffer findITerm Y] connect $net
      [$buffer findITerm A] connect $root
      $buffer setLocation [expr {int($x * 1000)}] [expr {int($y * 1000)}]
      $buffer setPlacementStatus PLACED
      lappend next [list [$buffer findITerm A] $x $y]
      incr index
    }
    set sinks $next
    set limit 8
    incr level
  }

  # The last level hangs on a strong buffer in the middle of its loads, not on
  # the port's net: spread over the slice from the port, scan_en reached one
  # buffer with 321 ps of slew at SS in run R3, where the limit is 320.
  if {[llength $sinks] > 1} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] "${name}_buffer_root"]
    set net [odb::dbNet_create $block "${name}_root"]
    set x 0.0
    set y 0.0
    foreach sink $sinks {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $net
      set x [expr {$x + [lindex $sink 1] / [llength $sinks]}]
      set y [expr {$y + [lindex $sink 2] / [llength $sinks]}]
    }
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $root
    $buffer setLocation [expr {int($x * 1000)}] [expr {int($y * 1000)}]
    $buffer setPlacementStatus PLACED
    incr level
  }
  puts "scan_stitch: $name tree of $level levels"
}

unset_dont_touch [get_nets scan_en]
buffer_tree $block scan_en 24
buffer_tree $block test_mode 8
global_connect

write_db $build_dir/3_2_stitch.odb
