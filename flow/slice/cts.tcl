# Slice clock tree, built at SS to the clock-pin slew limit
source [file dirname [info script]]/settings.tcl
open_stage $build_dir/3_3_place.odb $slice_sdc

set block [ord::get_db_block]

# Clock balance after the tree builder: branch nets longer than this are
# split, and a gate's branch within the tolerance of the free registers'
# mean is left alone. One padding buffer adds about 25 ps at SS.
set clock_branch_span 60
set clock_balance_tolerance 12
set clock_pad_buffer BUFx4_ASAP7_75t_L

# The tree is built to 40 ps at SS on placement parasitics. Built to the
# 60 ps limit, run R2's routed slices read up to 82 ps at TT at clock buffer
# inputs inside the gated branches (flat timing of R2).
set clock_build_slew 40
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# The platform estimates clock wires at 51 ohm/um, about the M2 figure. The
# tree's long wires run on M4 to M6, so we estimate it with M5's RC.
set_wire_rc -clock -layer $clock_wire_layer

# SRAM clock pins off the clock net. The tree builder would give the SRAMs a
# macro tree of their own, clocked well apart from the registers around them.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend sram_clocks [list $pin [$pin getNet]]
  $pin disconnect
}

# No dummy loads. The tree builder hung 268 unloaded buffers on leaf nets to
# even out their loads; with the workload's activity they drew 0.24 mW of
# the slice's 3.91 mW of clock power (run P2), while the balance stage below
# sets the branches' arrival anyway.
set_max_transition -clock_path $clock_build_slew [get_clocks clk]
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -dont_use_dummy_load \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -repair_clock_nets

# Each SRAM gets two buffers of its own, as deep in the tree as the
# registers. The first stands beside the parent of the nearest leaf buffer
# and is fed from the level above it, the second stands at the SRAM clock
# pin. A single buffer either put the 25 fF SRAM pin at the end of a long
# wire (slew over 150 ps) or hung a long branch on the tree (over 100 ps).
proc leaf_buffers {block} {
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] isBlock] || ![[[$iterm getInst] getMaster] isSequential]} {
        continue
      }
      lappend leaves [list [$driver getInst] {*}[[$driver getInst] getLocation]]
      break
    }
  }
  return $leaves
}

proc driving_buffer {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return NULL
  }
  return [$driver getInst]
}

proc add_clock_buffer {block master name input x y} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $net
}

set leaves [leaf_buffers $block]
if {![llength $leaves]} {
  error "cts: no leaf buffer of the register tree found"
}
set index 0
foreach entry $sram_clocks {
  lassign $entry pin old_net
  lassign [$pin getAvgXY] found x y
  set best {}
  set best_distance 1e12
  foreach leaf $leaves {
    lassign $leaf inst bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  set parent [driving_buffer [[$best findITerm A] getNet]]
  if {$parent eq "NULL"} {
    error "cts: leaf [$best getName] has no parent buffer"
  }
  lassign [$parent getLocation] px py
  set branch [add_clock_buffer $block $clock_sram_buffer clkbuf_sram_${index}_0 \
    [[$parent findITerm A] getNet] $px $py]
  set leaf_net [add_clock_buffer $block $clock_sram_buffer clkbuf_sram_${index}_1 $branch $x $y]
  $pin connect $leaf_net
  puts [format "cts: %s clocked through clkbuf_sram_%d_0 and _1, beside %s" \
    [[$pin getInst] getName] $index [$parent getName]]
  if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
    odb::dbNet_destroy $old_net
  }
  incr index
}
global_connect

# Tree drivers one size up wherever a pin that they drive is over the limit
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

# Root buffers to the clk pin. The tree builder leaves them at the tree's
# centre, 70 um from the pin, and the top's driver then reached them over
# that wire with 104 to 110 ps of slew (flat timing of run T05).
set clock_pin [lindex [[$block findBTerm clk] getBPins] 0]
set pin_box [$clock_pin getBBox]
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  set inst [$iterm getInst]
  $inst setLocation [expr {[$pin_box xMax] + 1000}] [$pin_box yMin]
  puts "cts: root buffer [$inst getName] to the clk pin"
}

# Registers off branch nets, long branches split, gated branches balanced
set_propagated_clock [all_clocks]
source [file dirname [info script]]/../common/clock_balance.tcl
rehang_branch_registers
split_long_branches $clock_branch_span
balance_clock_gates $clock_balance_tolerance $clock_pad_buffer 8

# clock buffers to legal sites
detailed_placement
check_placement

# insertion delay and skew at SS, before the tree is timed by the SDC again
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_cts

# Scan chains in clock order
source [file dirname [info script]]/../common/scan_order.tcl
set ordered [order_scan_chains scan_out_buffer_*]
if {$ordered != [llength [get_ports scan_in*]]} {
  error "cts: $ordered scan chains reordered, [llength [get_ports scan_in*]] scan_in ports"
}

write_db $build_dir/4_1_cts.odb
