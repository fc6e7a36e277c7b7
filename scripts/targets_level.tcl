# Cell and clock figures of one level, read by scripts/targets.tcl
# Environment: LEVEL_DB, LEVEL_SDC, LEVEL_CLOCK (1 to measure the clock tree), LEVEL_LIBS (block views), LEVEL_SPEF (optional)
source [file dirname [info script]]/../flow/common/libs.tcl

set measure_clock [expr {$::env(LEVEL_CLOCK) == 1}]
if {$measure_clock} {
  read_timing_views SS
  foreach file $::env(LEVEL_LIBS) {
    read_liberty $file
  }
}
read_db $::env(LEVEL_DB)
set block [ord::get_db_block]

# Standard cells with a signal pin; taps, fillers, decaps and blocks are not cells here.
set cells 0
set slvt 0
set blocks {}
set hold_buffers 0
set hold_in_modules 0
set delay_cells 0
set area [dict create hold 0.0 clock 0.0 repair 0.0 netlist 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict incr blocks [$master getName]
    continue
  }
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK}} {
      set signal 1
      break
    }
  }
  if {!$signal} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  if {[string match HB* [$master getName]]} {
    incr delay_cells
  }

  # Some of the resizer's hold buffers carry a module path (u_template/hold12),
  # so the count matches hold<N> on the name's last part.
  set name [lindex [split [$inst getName] /] end]
  if {[regexp {^hold\d+$} $name]} {
    incr hold_buffers
    if {$name ne [$inst getName]} {
      incr hold_in_modules
    }
  }

  # Cell area by origin: hold repair, clock tree, other repair buffers, the netlist's own cells
  if {[string match hold* $name]} {
    set origin hold
  } elseif {[regexp {^(clkbuf|clkload|delaybuf|cts)} $name]} {
    set origin clock
  } elseif {[regexp {^(place|rebuffer|split|wire|load_slew|max_length|input|output|fanout|gate|clone)\d} $name]} {
    set origin repair
  } else {
    set origin netlist
  }
  dict set area $origin [expr {[dict get $area $origin] + [$master getWidth] * [$master getHeight] / 1e6}]
}
puts "level: cells $cells slvt $slvt"
puts "level: hold buffers $hold_buffers in modules $hold_in_modules delay cells $delay_cells"
set core [$block getCoreArea]
set free [expr {([$core xMax] - [$core xMin]) * ([$core yMax] - [$core yMin]) / 1e6}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set free [expr {$free - ([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / 1e6}]
  }
}
dict for {origin um2} $area {
  puts [format "level: area %s %.1f um2 %.1f%%" $origin $um2 [expr {100 * $um2 / $free}]]
}
dict for {name count} $blocks {
  puts "level: block $name $count"
}
if {!$measure_clock} {
  exit
}

# A clock tree exists once the clock port drives only buffers or inverters.
set root [[$block findBTerm clk] getNet]
set direct 0
foreach iterm [$root getITerms] {
  if {[$iterm isInputSignal] && ![regexp {^(BUF|INV|CKINV|HB[0-9])} [[[$iterm getInst] getMaster] getName]]} {
    incr direct
  }
}
if {$direct} {
  puts "level: clock none, clk drives $direct sinks directly"
  exit
}

set ::env(MODE) func
read_sdc $::env(LEVEL_SDC)
source $asap7_dir/setRC.tcl
set_propagated_clock [all_clocks]
if {[info exists ::env(LEVEL_SPEF)] && $::env(LEVEL_SPEF) ne ""} {
  read_spef $::env(LEVEL_SPEF)
  set parasitics "SPEF"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# Earliest and latest clock arrival at the flops, SRAMs and hard blocks, SS
set arrivals {registers {} srams {} blocks {}}
foreach pin [all_registers -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  set group registers
  if {[string match fakeram* $master]} {
    set group srams
  } elseif {$master in [dict keys $blocks]} {
    set group blocks
  }
  dict lappend arrivals $group [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}
dict for {group pairs} $arrivals {
  if {[llength $pairs]} {
    set early [tcl::mathfunc::min {*}[lmap pair $pairs {lindex $pair 0}]]
    set late [tcl::mathfunc::max {*}[lmap pair $pairs {lindex $pair 1}]]
    puts [format "level: clock %s %d pins %.1f %.1f ps, %s" $group [llength $pairs] $early $late $parasitics]
  }
}
