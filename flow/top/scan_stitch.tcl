# Spine scan chains in placement order, from scan_in[80+i] to scan_out[80+i] on the west edge.
# The pass-through flops get chains of their own. The slices' chains already pass straight
# from the top's scan ports to the slice pins in the netlist.

set input_db 3_2_place_gp.odb
source [file dirname [file normalize [info script]]]/load.tcl
source [file dirname [file normalize [info script]]]/../common/scan_ports.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set channel_y [expr {([$core yMin] + [$core yMax]) / 2}]

# Cut the flops into bands across the spine, one band per chain. Each chain runs out from
# the channel along the west half of its band and back along the east half, in rows of
# alternating direction, so that both of its ends lie near the channel.
proc order_chains {flops count channel_y} {
  set by_y [lsort -command {apply {{a b} {
    expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}
  }}} $flops]
  set total [llength $by_y]
  set row_pitch 1080
  set chains {}
  for {set c 0} {$c < $count} {incr c} {
    set band [lrange $by_y [expr {$c * $total / $count}] [expr {($c + 1) * $total / $count - 1}]]
    set xs [lsort -integer [lmap inst $band {lindex [$inst getLocation] 0}]]
    set middle_x [lindex $xs [expr {[llength $xs] / 2}]]
    set rows {}
    foreach inst $band {
      lassign [$inst getLocation] x y
      set side [expr {$x < $middle_x ? "out" : "back"}]
      set distance [expr {abs($y - $channel_y) / $row_pitch}]
      dict lappend rows [list $side $distance] [list $x $inst]
    }
    set chain {}
    foreach side {out back} {
      set distances {}
      dict for {key members} $rows {
        if {[lindex $key 0] eq $side} {
          lappend distances [lindex $key 1]
        }
      }
      set distances [lsort -integer $distances]
      if {$side eq "back"} {
        set distances [lreverse $distances]
      }
      set turn 0
      foreach distance $distances {
        set row [lsort -integer -index 0 [dict get $rows [list $side $distance]]]
        if {$turn % 2} {
          set row [lreverse $row]
        }
        foreach member $row {
          lappend chain [lindex $member 1]
        }
        incr turn
      }
    }
    lappend chains $chain
  }
  return $chains
}

# Scan flops of the spine
set passthru {}
set others {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[string match $passthru_pattern [$inst getName]]} {
    lappend passthru $inst
  } else {
    lappend others $inst
  }
}
set passthru_chains [expr {int(ceil([llength $passthru] / double($max_chain_length)))}]
set other_chains [expr {$spine_scan_chains - $passthru_chains}]
if {$other_chains < 1 || [llength $others] > $other_chains * $max_chain_length} {
  error "scan_stitch: [llength $others] spine flops and [llength $passthru] pass-through flops do not fit $spine_scan_chains chains of $max_chain_length"
}
set chains [concat \
  [lmap chain [order_chains $passthru $passthru_chains $channel_y] {list passthru $chain}] \
  [lmap chain [order_chains $others $other_chains $channel_y] {list spine $chain}]]

# Ports in the order of the chains' bands from south to north, as the pins lie on the west edge
set chains [lsort -command {apply {{a b} {
  set ya [lindex [[lindex $a 1 0] getLocation] 1]
  set yb [lindex [[lindex $b 1 0] getLocation] 1]
  expr {$ya < $yb ? -1 : ($ya > $yb ? 1 : 0)}
}}} $chains]

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set qn [$inst findITerm QN]
  set net [$qn getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
    $qn connect $net
  }
  return $net
}

set table [open $build/scan_chains.tsv w]
puts $table "chain\tkind\tlength\tscan_in\tscan_out"
set index 0
foreach entry $chains {
  lassign $entry kind chain
  set port [expr {$spine_scan_port_base + $index}]

  # scan_in to the first flop, then each QN to the next SI
  set previous [port_net $block "scan_in\[$port\]"]
  foreach inst $chain {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [output_net $inst]
  }

  # The port was tied low in the netlist until now.
  set bterm [$block findBTerm "scan_out\[$port\]"]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $previous
  remove_dead_cone $old

  puts $table "spine_$index\t$kind\t[llength $chain]\tscan_in\[$port\]\tscan_out\[$port\]"
  puts "scan_stitch: chain $index ($kind) [llength $chain] flops, scan_in\[$port\] to scan_out\[$port\]"
  incr index
}
close $table

# Scan outputs are low outside shift. Each scan_out port is driven by an AND of its chain's end and
# scan_en, placed at the port: in func and mbist, where scan_en is held low, the port stays low and
# no path runs from a chain end, inside a slice or in the spine, across the block to the west edge;
# in shift the port follows its chain. The chain's net is renamed, since write_verilog joins a net
# that carries a port's name to the port. A buffer stands between each gate and its port, as at
# every other port: buffer_ports in the next stage skips these outputs, which case analysis holds
# low, and sign-off's electrical check failed on 96 ports that met logic directly (run T08).
set and_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set scan_en_net [[$block findBTerm scan_en] getNet]
if {$and_master eq "NULL" || $buffer_master eq "NULL" || $scan_en_net eq "NULL"} {
  error "scan_stitch: no AND2x2_ASAP7_75t_L, BUFx4_ASAP7_75t_L or scan_en net for the scan output gates"
}
set gated 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^scan_out\[(\d+)\]$} $name - bit]} continue
  set chain_net [$bterm getNet]
  if {$chain_net eq "NULL"} {
    error "scan_stitch: $name has no chain"
  }
  $bterm disconnect
  $chain_net rename "scan_chain_end_$bit"
  set port_net [odb::dbNet_create $block $name]
  $bterm connect $port_net
  set gate [odb::dbInst_create $block $and_master "scan_out_gate_$bit"]
  set gate_net [odb::dbNet_create $block "scan_out_gated_$bit"]
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$bit"]
  [$gate findITerm A] connect $chain_net
  [$gate findITerm B] connect $scan_en_net
  [$gate findITerm Y] connect $gate_net
  [$buffer findITerm A] connect $gate_net
  [$buffer findITerm Y] connect $port_net
  set box [$bterm getBBox]
  set y [expr {max([$core yMin], min([$core yMax] - [[$gate getMaster] getHeight], ([$box yMin] + [$box yMax]) / 2))}]
  $buffer setLocation [expr {[$core xMin] + [ord::microns_to_dbu 1.0]}] $y
  $buffer setPlacementStatus PLACED
  $gate setLocation [expr {[$core xMin] + [ord::microns_to_dbu 2.0]}] $y
  $gate setPlacementStatus PLACED
  incr gated
}
set scan_inputs [llength [lsearch -all -regexp [lmap b [$block getBTerms] {$b getName}] {^scan_in\[}]]
if {$gated == 0 || $gated != $scan_inputs} {
  error "scan_stitch: $gated scan outputs gated for $scan_inputs scan inputs"
}
puts "scan_stitch: $gated scan outputs gated by scan_en"

write_db $build/3_3_scan_stitch.odb
