# ECO 1 on release 1.2's routed top: a write to BLOCK_COUNT clears it, and ID reads 0x1BC106.
# Every start cell keeps its place, the clock tree and the scan chains stay, and only the nets
# whose pins change lose their wires.

set input_db 6_final.odb
set clock_tree_built 1
source [file dirname [file normalize [info script]]]/../../flow/top/load.tcl

set eco_build $::env(ECO1_BUILD)
set reports $eco_build/reports
file mkdir $reports
set db [ord::get_db]
set block [ord::get_db_block]

# Registers by their RTL names, without the mapped cell's suffix or the escapes of the database
set registers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\$_[A-Z0-9]+_[A-Z0-9]+_$} [$inst getName] -> base]} {
    dict set registers [string map {\\ {}} $base] $inst
  }
}

proc register_pin {base term} {
  if {![dict exists $::registers $base]} {
    error "eco1: no register $base"
  }
  set iterm [[dict get $::registers $base] findITerm $term]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco1: $base has no net on $term"
  }
  return $iterm
}

proc register_qn {base} {
  return [[register_pin $base QN] getNet]
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco1: no net $name"
  }
  return $net
}

# A new gate, eco1_NAME, with its output on a new net, eco1_net_NAME. Every net that gains or
# loses a pin is routed again.
set added {}
set rerouted {}
proc add_gate {name master inputs} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} {
    error "eco1: no cell $master"
  }
  set inst [odb::dbInst_create $::block $cell eco1_$name]
  set net [odb::dbNet_create $::block eco1_net_$name]
  [$inst findITerm Y] connect $net
  foreach {term input} $inputs {
    [$inst findITerm $term] connect $input
    lappend ::rerouted $input
  }
  lappend ::added $inst
  lappend ::rerouted $net
  return $net
}

remove_fillers

# Register address and opcode of the decoded packet, from the pin registers' inverted outputs.
# The address register bits are named after packet_fields, which they also drive.
foreach bit {48 49 50 51 52 53 54 55} {
  set address_n($bit) [register_qn "u_cmd_decode/packet_fields\[$bit\]"]
}
foreach bit {60 61 62 63} {
  set opcode_n($bit) [register_qn "u_cmd_decode/cmd_data_pin\[$bit\]"]
}
set valid_n [register_qn u_cmd_decode/cmd_valid_pin]
set seen_n [register_qn u_cmd_decode/cmd_ready_seen]

# Register packet: valid, opcode 100x, address 0000 00x0
set opcode_high [add_gate opcode_high NOR3x1_ASAP7_75t_L [list A $valid_n B $seen_n C $opcode_n(63)]]
set opcode_low [add_gate opcode_low AND4x1_ASAP7_75t_L \
  [list A $opcode_n(62) B $opcode_n(61) C $address_n(55) D $address_n(54)]]
set address_low [add_gate address_low AND5x1_ASAP7_75t_L \
  [list A $address_n(53) B $address_n(52) C $address_n(51) D $address_n(50) E $address_n(48)]]
set register_packet [add_gate register_packet AND3x1_ASAP7_75t_L \
  [list A $opcode_high B $opcode_low C $address_low]]

# Count clear: REG_WRITE (opcode 0x8) to address 0x02. Address bit 49's register sits 100 um
# north of the others, so one strong inverter there drives both decodes, and the gates that drive
# the long wires south to block_count and rsp_data are sized for them.
set address_1 [add_gate address_1 INVx3_ASAP7_75t_L [list A $address_n(49)]]
set clear_n [add_gate count_clear_n NAND3x2_ASAP7_75t_L \
  [list A $register_packet B $opcode_n(60) C $address_1]]

# Each block_count bit's next state is an AND with the buffered reset. That pin moves to the
# reset and the clear together.
set reset_nets {}
set queue [list [find_net rst_pin]]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  lappend reset_nets $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend queue [[$inst findITerm Y] getNet]
    }
  }
}
set count_pins {}
for {set bit 0} {$bit < 24} {incr bit} {
  set d_net [[register_pin "u_job_ctrl/block_count\[$bit\]" D] getNet]
  set gate ""
  foreach iterm [$d_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "" || ![string match AND* [[$gate getMaster] getName]]} {
    error "eco1: block_count\[$bit\] is not driven by an AND gate"
  }
  set reset_pin ""
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] in $reset_nets} {
      set reset_pin $iterm
    }
  }
  if {$reset_pin eq ""} {
    error "eco1: the gate [$gate getName] before block_count\[$bit\] has no reset input"
  }
  lappend count_pins $reset_pin
}
set reset_net [[lindex $count_pins 0] getNet]
set count_keep [add_gate count_keep AND2x2_ASAP7_75t_L [list A $reset_net B $clear_n]]
foreach iterm $count_pins {
  lappend rerouted [$iterm getNet]
  $iterm disconnect
  $iterm connect $count_keep
  puts "eco1: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moved to eco1_net_count_keep"
}

# ID: bit 8 of a read response of address 0x00 is now 1, unless the BIST result takes the
# register. The read decode stays north with the pin registers; the BIST term joins at rsp_data.
set read_zero [add_gate read_zero NOR2x1_ASAP7_75t_L [list A $opcode_n(60) B $address_1]]
set read_id_n [add_gate read_id_n NAND2x2_ASAP7_75t_L [list A $register_packet B $read_zero]]
set read_take [add_gate read_take NOR2x1_ASAP7_75t_L [list A $read_id_n B [find_net bist_result_valid]]]
set response_pin [register_pin "u_cmd_decode/rsp_data\[8\]" D]
set response_net [$response_pin getNet]
$response_pin disconnect
set response_next [add_gate response_8 OR2x2_ASAP7_75t_L [list A $response_net B $read_take]]
$response_pin connect $response_next
lappend rerouted $response_net

# The decode starts at the centre of its drivers, near the pin registers. The gates that feed
# start cells start at the centre of their loads, and the BIST term beside rsp_data.
proc centre {insts} {
  set xs {}
  set ys {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
}

proc connected {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {$direction eq "in" && ![$iterm isInputSignal]} continue
    if {$direction eq "out" && ![$iterm isOutputSignal]} continue
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} continue
      if {$direction eq "in" && [$other isOutputSignal]} {
        lappend found [$other getInst]
      }
      if {$direction eq "out" && [$other isInputSignal]} {
        lappend found [$other getInst]
      }
    }
  }
  return $found
}

set at_loads {eco1_count_keep eco1_response_8 eco1_read_take}
foreach inst $added {
  if {[$inst getName] in $at_loads} continue
  $inst setLocation {*}[centre [connected $inst in]]
  $inst setPlacementStatus PLACED
}
foreach name $at_loads {
  set inst [$block findInst $name]
  $inst setLocation {*}[centre [connected $inst out]]
  $inst setPlacementStatus PLACED
}

# Legal sites for the new cells only
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
foreach inst $added {
  lassign [$inst getLocation] x y
  puts [format "eco1: %s %s at (%.3f, %.3f)" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# The touched nets lose their wires. Every other wire stays as it is: the next stages route
# the touched nets with all other nets held as fixed shapes (eco/eco1/hold_nets.py).
set rerouted [lsort -unique $rerouted]
foreach net $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set list_file [open $eco_build/eco1_nets.txt w]
foreach net $rerouted {
  puts $list_file [$net getName]
}
close $list_file
puts "eco1: [llength $added] cells added, [llength $count_pins] pins moved, [llength $rerouted] nets to route"
write_db $eco_build/5_1_eco1_placed.odb
