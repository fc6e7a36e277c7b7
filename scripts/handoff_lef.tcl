# LEF abstract of the routed ibc_top, then its pins, obstructions and supply pins held to the floorplan

set project_root [file dirname [file dirname [file normalize [info script]]]]
source $project_root/flow/common/libs.tcl
set top_db $::env(HANDOFF_TOP_DB)
set lef $::env(HANDOFF_LEF)
if {![file readable $top_db]} {
  error "handoff_lef: cannot read $top_db"
}

read_db $top_db
write_abstract_lef -bloat_occupied_layers $lef

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_box [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
set core_box [list [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns [$core yMin]] \
  [ord::dbu_to_microns [$core xMax]] [ord::dbu_to_microns [$core yMax]]]

# Pin order along each edge: north and south from west to east, west from south to north
proc bits {name lo hi} {
  set list {}
  for {set i $lo} {$i <= $hi} {incr i} {
    lappend list "$name\[$i\]"
  }
  return $list
}
set expected_order [dict create \
  north [concat [bits ref_in 0 263] cmd_valid [bits cmd_data 0 63] rst_n pred_ready bv_ready rsp_ready \
           rec_valid [bits rec_data 0 191] [bits ref_in 264 527]] \
  south [concat [bits ref_out 0 263] cmd_ready rec_ready pred_valid [bits pred_data 0 167] \
           bv_valid [bits bv_data 0 31] rsp_valid [bits rsp_data 0 31] [bits ref_out 264 527]] \
  west [concat [bits scan_in 40 59] [bits scan_out 40 59] [bits scan_in 60 79] [bits scan_out 60 79] \
          [bits scan_in 80 87] [bits scan_out 80 87] scan_en clk test_mode \
          [bits scan_in 88 95] [bits scan_out 88 95] [bits scan_in 0 19] [bits scan_out 0 19] \
          [bits scan_in 20 39] [bits scan_out 20 39]]]
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set supply_layer M9

# Read the abstract back
set handle [open $lef]
set text [read $handle]
close $handle
if {![regexp {SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $text -> width height]} {
  error "handoff_lef: no SIZE in $lef"
}
set pins {}
set obstructions {}
set section ""
set pin ""
foreach line [split $text \n] {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    set section pin
    dict set pins $pin {use "" shapes {}}
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $section eq "pin" && $name eq $pin} {
    set section ""
  } elseif {[regexp {^\s*OBS\M} $line]} {
    set section obs
  } elseif {[regexp {^\s*USE\s+(\S+)\s*;} $line -> use] && $section eq "pin"} {
    dict set pins $pin use $use
  } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
  } elseif {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
    if {$section eq "pin"} {
      dict with pins $pin {
        lappend shapes [list $layer $x0 $y0 $x1 $y1]
      }
    } elseif {$section eq "obs"} {
      dict lappend obstructions $layer [list $x0 $y0 $x1 $y1]
    } else {
      error "handoff_lef: rectangle outside a pin or OBS: $line"
    }
  }
}

set failed 0
proc result {name ok detail} {
  global failed
  puts "handoff_lef: [expr {$ok ? {PASS} : {FAIL}}] $name: $detail"
  if {!$ok} {
    set failed 1
  }
}

# Outline
result outline [expr {abs($width - [lindex $die_box 2]) < 0.001 && abs($height - [lindex $die_box 3]) < 0.001}] \
  "SIZE $width by $height um, die [lrange $die_box 2 3]"

# Signal pins: edge, order and layer
set positions {north {} south {} west {}}
set stray {}
set high {}
set signal_count 0
dict for {name info} $pins {
  if {[dict get $info use] in {POWER GROUND}} continue
  incr signal_count
  lassign [lindex [dict get $info shapes] 0] layer x0 y0 x1 y1
  if {[lsearch -exact $signal_layers $layer] < 0} {
    lappend high "$name $layer"
  }
  if {$x0 == 0} {
    dict lappend positions west [list $name [expr {($y0 + $y1) / 2.0}]]
  } elseif {$y0 == 0} {
    dict lappend positions south [list $name [expr {($x0 + $x1) / 2.0}]]
  } elseif {abs($y1 - $height) < 0.001} {
    dict lappend positions north [list $name [expr {($x0 + $x1) / 2.0}]]
  } else {
    lappend stray $name
  }
}
result "pins on edges" [expr {[llength $stray] == 0 && $signal_count > 0}] \
  "$signal_count signal pins, off the north, south and west edges: [llength $stray] [lrange $stray 0 4]"
foreach edge {north south west} {
  set found {}
  foreach entry [lsort -real -index 1 [dict get $positions $edge]] {
    lappend found [lindex $entry 0]
  }
  set wanted [dict get $expected_order $edge]
  set first_difference -1
  for {set i 0} {$i < max([llength $found], [llength $wanted])} {incr i} {
    if {[lindex $found $i] ne [lindex $wanted $i]} {
      set first_difference $i
      break
    }
  }
  result "$edge order" [expr {$first_difference < 0}] [expr {$first_difference < 0 \
    ? "[llength $found] pins from [lindex $found 0] to [lindex $found end]" \
    : "[llength $found] pins, position $first_difference holds [lindex $found $first_difference] where [lindex $wanted $first_difference] belongs"}]
}
result "signal pin layers" [expr {[llength $high] == 0}] "pins outside [lindex $signal_layers 0] to [lindex $signal_layers end]: [llength $high] [lrange $high 0 4]"

# Obstructions over the core on every signal layer
set open_layers {}
foreach layer $signal_layers {
  set covered 0
  if {[dict exists $obstructions $layer]} {
    foreach box [dict get $obstructions $layer] {
      lassign $box x0 y0 x1 y1
      lassign $core_box cx0 cy0 cx1 cy1
      if {$x0 <= $cx0 && $y0 <= $cy0 && $x1 >= $cx1 && $y1 >= $cy1} {
        set covered 1
      }
    }
  }
  if {!$covered} {
    lappend open_layers $layer
  }
}
result obstructions [expr {[llength $open_layers] == 0}] \
  "core covered on [lindex $signal_layers 0] to [lindex $signal_layers end] except [list $open_layers]; OBS layers [dict keys $obstructions]"

# Supply pins
set supply {}
dict for {name info} $pins {
  if {[dict get $info use] ni {POWER GROUND}} continue
  set layers [lsort -unique [lmap shape [dict get $info shapes] {lindex $shape 0}]]
  dict set supply $name [list [dict get $info use] $layers [llength [dict get $info shapes]]]
}
set supply_ok [expr {[dict size $supply] == 2}]
dict for {name info} $supply {
  if {[lindex $info 1] ne $supply_layer} {
    set supply_ok 0
  }
}
result "supply pins" $supply_ok [join [lmap {name info} $supply {format "%s %s on %s (%d shapes)" $name {*}$info}] ", "]

if {$failed} {
  error "handoff_lef: $lef does not match the floorplan"
}
puts "handoff_lef: $lef written and checked"
