# Power grid of the top: rails and low straps in the spine and the channel, M7 over everything
# to reach the slices' M6 supply pins, M8 and M9 for power only

set input_db 2_3_slices.odb
source [file dirname [file normalize [info script]]]/load.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells and straps, with the supply pins on the M9 straps
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
foreach {layer width spacing pitch offset} $strap_table {
  add_pdn_stripe -grid top -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

# Via arrays: the M6 to M7 and M8 to M9 cut pitches keep the deck's via spacing.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Slices: their M6 supply pins join the M7 straps that cross them
define_pdn_grid -name slices -macro -cells ibc_slice -voltage_domains CORE \
  -halo [list $slice_halo $slice_halo $slice_halo $slice_halo]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

pdngen

# Every piece of a slice's M6 supply pins is crossed by an M7 strap of its net, away from its ends
set block [ord::get_db_block]
set straps [dict create VDD {} VSS {}]
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
        dict lappend straps $name [list [$box xMin] [$box xMax]]
      }
    }
  }
}
set checked 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "ibc_slice"} continue
  set bbox [$inst getBBox]
  set mirrored [expr {[$inst getOrient] in {MY R180}}]
  foreach name {VDD VSS} {
    foreach mpin [[$master findMTerm $name] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "M6"} continue
        if {$mirrored} {
          set left [expr {[$bbox xMax] - [$box xMax]}]
          set right [expr {[$bbox xMax] - [$box xMin]}]
        } else {
          set left [expr {[$bbox xMin] + [$box xMin]}]
          set right [expr {[$bbox xMin] + [$box xMax]}]
        }
        set crossing 0
        foreach strap [dict get $straps $name] {
          lassign $strap strap_left strap_right
          if {$strap_right > $left && $strap_left < $right} {
            if {$strap_left < $left + 400 || $strap_right > $right - 400} {
              error "pdn: an M7 $name strap crosses an end of a supply pin piece of [$inst getName]"
            }
            incr crossing
          }
        }
        if {!$crossing} {
          error "pdn: a $name supply pin piece of [$inst getName] at x [expr {$left / 1000.0}] has no M7 strap"
        }
        incr checked
      }
    }
  }
}
puts "pdn: $checked slice supply pin pieces, each crossed by an M7 strap"

write_db $build/2_4_pdn.odb
