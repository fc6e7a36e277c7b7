# Top clock tree from the west pin along the channel to the spine, balanced against the slices' insertion delay

set input_db 3_4_place.odb

# The tree builder balances the spine's registers against the slices' mean register arrival, the
# point that the slice's port budgets count from, rather than against their latest register.
set slice_clock_tree_view 1
source [file dirname [file normalize [info script]]]/load.tcl

set block [ord::get_db_block]

# Clock balance after the tree stage: branch nets longer than this are
# split, and a gate's branch within the tolerance of the free registers' mean
# is left alone. One padding buffer adds about 25 ps. Run R2's flat timing
# read 108 ps of slew at TT at a buffer input on u_job_ctrl's gated clock.
set clock_branch_span 60
set clock_balance_tolerance 12
set clock_pad_buffer BUFx4_ASAP7_75t_L

# The bands have kept the pass-through and output registers at their edges through placement. They go now,
# because detailed placement keeps every cell outside it out, which would push the clock, hold and
# repair buffers of those registers out of the band and back across its edge.
foreach name {north_band south_band} {
  odb::dbGroup_destroy [$block findGroup $name]
  odb::dbRegion_destroy [$block findRegion $name]
}

set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# The tree builder reads each slice's insertion delay from the max_clock_tree_path arc of its
# clock-tree view, and clocks the slice pins that much earlier than the spine registers.
# No dummy loads: unloaded buffers on leaf nets only draw clock power (run P2).
set_max_transition -clock_path $clock_max_slew [get_clocks clk]
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -dont_use_dummy_load \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -repair_clock_nets

# Registers on branch nets. The tree builder hangs a register straight on a net that drives leaf
# buffers now and then: on runs T05 and T06 one net of the third level ran 110 um down the spine,
# and the registers on it read 101 to 127 ps of clock slew at TT. Each such register moves to the
# nearest leaf buffer on the same net, one buffer later than before.
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set rehung 0
foreach net [$block getNets] {
  if {![string match clknet_* [$net getName]]} continue
  set buffers {}
  set registers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [string match clkload* [$inst getName]]} continue
    set master [$inst getMaster]
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
      lappend registers $iterm
    } elseif {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
      lappend buffers $inst
    }
  }
  if {![llength $buffers]} continue
  foreach iterm $registers {
    lassign [center [$iterm getInst]] x y
    set nearest ""
    set distance 0
    foreach buffer $buffers {
      lassign [center $buffer] bx by
      set d [expr {hypot($bx - $x, $by - $y)}]
      if {$nearest eq "" || $d < $distance} {
        set nearest $buffer
        set distance $d
      }
    }
    $iterm disconnect
    $iterm connect [[$nearest findITerm Y] getNet]
    incr rehung
  }
}
puts "cts: $rehung registers moved from branch nets to leaf buffers"

# Leaves whose registers lie far apart. The tree builder clusters the registers behind one clock
# gate without regard to their spread: on run T07 one leaf of u_job_ctrl's gated clock served job_data
# registers 27 to 33 um and 92 to 116 um from the south edge, from one buffer between them, and read
# 75.5 ps of clock slew at TT. A leaf whose registers span more than leaf_span is cut in two along its
# longer side, at the widest gap between neighbouring registers; the second group gets a copy of
# the leaf buffer on the same input net, and each half is cut again until it fits. The mover below
# then puts each buffer at its registers.
set leaf_span 40
proc leaf_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [string match clkload* [$inst getName]]} continue
    if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      return {}
    }
    lappend sinks $iterm
  }
  return $sinks
}
proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
set queue {}
foreach net [$block getNets] {
  if {[string match clknet_* [$net getName]]} {
    lappend queue $net
  }
}
set split 0
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set sinks [leaf_sinks $net]
  set driver [leaf_driver $net]
  if {[llength $sinks] < 2 || $driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} continue
  set points {}
  foreach iterm $sinks {
    lappend points [list $iterm {*}[center [$iterm getInst]]]
  }
  set xs [lmap p $points {lindex $p 1}]
  set ys [lmap p $points {lindex $p 2}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {max($span_x, $span_y) <= $leaf_span * 1000} continue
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
  set name "[$net getName]_split_$split"
  set copy [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_split_$split"]
  set copy_net [odb::dbNet_create $block $name]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  [$copy findITerm Y] connect $copy_net
  set moved_xs {}
  set moved_ys {}
  foreach p [lrange $points $cut end] {
    lassign $p iterm x y
    $iterm disconnect
    $iterm connect $copy_net
    lappend moved_xs $x
    lappend moved_ys $y
  }
  set width [[$copy getMaster] getWidth]
  set height [[$copy getMaster] getHeight]
  $copy setLocation [expr {round([tcl::mathop::+ {*}$moved_xs] / double([llength $moved_xs])) - $width / 2}] \
    [expr {round([tcl::mathop::+ {*}$moved_ys] / double([llength $moved_ys])) - $height / 2}]
  $copy setPlacementStatus PLACED
  puts [format "cts: leaf %s split, %d of %d registers to %s (span %.1f um)" [$net getName] \
    [expr {[llength $points] - $cut}] [llength $points] [$copy getName] [expr {max($span_x, $span_y) / 1000.0}]]
  incr split
  lappend queue $net $copy_net
}
puts "cts: $split leaf splits"

# Leaf buffers to their registers. Registers behind one clock gate can sit far apart (job data
# goes to the slices both north and south), and the tree builder leaves some leaf buffers at the
# tree's tap point, 50 um from their registers, which broke the clock slew limit after routing.
# Only nets that drive no other clock buffer count as leaves here.
set moved 0
foreach net [$block getNets] {
  if {![string match clknet_* [$net getName]]} continue
  set driver ""
  set xs {}
  set ys {}
  set leaf 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {![string match clkload* [$inst getName]]} {
      if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
        set leaf 0
        break
      }
      lassign [center $inst] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {!$leaf || $driver eq "" || ![llength $xs]} continue
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  lassign [center $driver] dx dy
  set dx [expr {$x - $dx}]
  set dy [expr {$y - $dy}]
  if {hypot($dx, $dy) > $clock_leaf_reach * 1000} {
    lassign [$driver getLocation] left bottom
    $driver setLocation [expr {$left + $dx}] [expr {$bottom + $dy}]
    incr moved
  }
}
puts "cts: $moved leaf buffers moved to their registers"

# Long branch nets split, gated branches balanced against the free registers
set_propagated_clock [all_clocks]
source $flow_dir/../common/clock_balance.tcl
split_long_branches $clock_branch_span

# Leaf parents between their driver and their leaf buffers: a buffer that drives only leaf
# buffers moves halfway from its input's driver to their centroid when it stands further than the
# leaf reach from that point, so that its input wire and its output branches share the distance.
# The split above leaves a split net's first driver where the whole net had its centroid, and the
# tree builder leaves some leaf parents at its tap points: on R6's routed top the 22 leaf buffers
# of clknet_3_0__leaf_clk_regs read up to 68.4 ps at TT, 30 um from their driver. Moved all the
# way to the centroid, the long wire went to the input net instead (run T13: 83.6 ps at a level-3
# input on the tree stage's estimate); moved halfway, one pin stayed over 60 ps there, the clock
# port's own net.
set moved 0
foreach inst [$block getInsts] {
  if {![balance_is_buffer $inst] || [balance_drives_registers $inst]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  set xs {}
  set ys {}
  set parent 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    if {[string match clkload* [$load getName]]} continue
    if {![balance_is_buffer $load] || ![balance_drives_registers $load]} {
      set parent 0
      break
    }
    lassign [center $load] x y
    lappend xs $x
    lappend ys $y
  }
  if {!$parent || ![llength $xs]} continue
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  # Halfway between the input's driver and the leaf buffers' centroid
  set feed [[[$inst findITerm A] getNet] getFirstOutput]
  if {$feed eq "NULL"} continue
  lassign [center [$feed getInst]] fx fy
  set x [expr {($x + $fx) / 2}]
  set y [expr {($y + $fy) / 2}]
  lassign [center $inst] cx cy
  set dx [expr {$x - $cx}]
  set dy [expr {$y - $cy}]
  if {hypot($dx, $dy) > $clock_leaf_reach * 1000} {
    lassign [$inst getLocation] left bottom
    $inst setLocation [expr {$left + $dx}] [expr {$bottom + $dy}]
    incr moved
  }
}
puts "cts: $moved leaf parents moved to their leaf buffers"

# Tree drivers one size up wherever a pin that they drive is over the build
# slew at SS on placement parasitics, as in the slice's tree stage, after the
# split copies have lengthened their parents' nets. The tree
# builder leaves gated subtrees over its own target: R3's tree stage read
# 22 clock pins over 60 ps at TT on placement parasitics (90.1 ps at most, on
# u_job_ctrl's gated clock), and flat timing 78 after routing (runs T12, T13).
set clock_build_slew 40
estimate_parasitics -placement
set sizes [lmap size {BUFx4 BUFx8 BUFx12f BUFx16f BUFx24} {string cat $size _ASAP7_75t_L}]
for {set pass 0} {$pass < 4} {incr pass} {
  set resized 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [set driver [$net getFirstOutput]] eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set size [lsearch $sizes [[$inst getMaster] getName]]
    if {$size < 0 || $size == [llength $sizes] - 1} {
      continue
    }
    set slew 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set slew [expr {max($slew, [get_property $pin slew_max])}]
      }
    }
    if {$slew > $clock_build_slew} {
      replace_cell [$inst getName] [lindex $sizes [expr {$size + 1}]]
      incr resized
    }
  }
  puts "cts: pass $pass resized $resized tree drivers"
  if {!$resized} {
    break
  }
  estimate_parasitics -placement
}

balance_clock_gates $clock_balance_tolerance $clock_pad_buffer 8

# Clock buffers to legal sites
detailed_placement
check_placement
global_connect

# Insertion delay and skew at SS, before the SDC is read again
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_cts
report_clock_skew
report_clock_latency

# Spine scan chains in clock order
source $flow_dir/../common/scan_order.tcl
set ordered [order_scan_chains scan_out_gate_*]
if {$ordered != $spine_scan_chains} {
  error "cts: $ordered scan chains reordered, $spine_scan_chains spine chains stitched"
}

write_db $build/4_1_cts.odb
