#!/usr/bin/env tclsh
# The specification's targets that signoff does not measure, at both levels
# Floorplan items come from the floorplan checks' own lines; cell mix and clock from targets_level.tcl.
# Environment: TARGETS_SLICE_DB, TARGETS_TOP_DB, TARGETS_CLOCK (0 leaves the clock out),
# TARGETS_SLICE_SPEF and TARGETS_TOP_SPEF (optional), TARGETS_TIMEOUT (s), TARGETS_THREADS, TARGETS_OUT

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set slice_db [setting TARGETS_SLICE_DB build/slice/3_3_place.odb]
set top_db [setting TARGETS_TOP_DB build/top/3_4_place.odb]
set with_clock [setting TARGETS_CLOCK 1]
set limit [setting TARGETS_TIMEOUT 600]
set threads [setting TARGETS_THREADS 4]
set slvt_limit 28.0

# Clock insertion at SS, the specification's budget (Clocking)
set slice_insertion_limit 320.0
set slice_pin_limit 210.0

# Register clock spread at SS, release 1.2 targets
set slice_spread_limit 70.0
set spine_spread_limit 90.0
set level_spread_limit 110.0

# Hold buffers in the final databases, release 1.2 targets
set slice_hold_limit 2000
set top_hold_limit 1500

set failures 0

proc verdict {ok item detail} {
  global failures
  if {!$ok} {
    incr failures
  }
  puts [format "targets: %-4s %-38s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
}

proc figure {item detail} {
  puts [format "targets: %-4s %-38s %s" INFO $item $detail]
}

proc not_measured {item why} {
  global failures
  incr failures
  puts [format "targets: %-4s %-38s NOT MEASURED, %s" FAIL $item $why]
}

# One OpenROAD run under a time limit; its output, or an error that names it
proc run_openroad {script environment log} {
  global limit threads
  foreach {name value} $environment {
    set ::env($name) $value
  }
  if {[catch {exec timeout $limit openroad -no_init -threads $threads -exit $script > $log 2>@1} message options]} {
    set code [dict get $options -errorcode]
    if {[lindex $code 0] ne "CHILDSTATUS"} {
      error "$script did not run: $message"
    }
    if {[lindex $code 2] == 124} {
      error "$script timed out after $limit s"
    }
  }
  set file [open $log]
  set text [read $file]
  close $file
  return $text
}

proc line_of {text pattern} {
  foreach line [split $text \n] {
    if {[regexp $pattern $line]} {
      return $line
    }
  }
  return ""
}

foreach file [list $slice_db $top_db [file dirname $slice_db]/scan_chains.tsv] {
  if {![file exists $file]} {
    puts "targets: FAIL missing $file"
    exit 1
  }
}
if {[auto_execok openroad] eq "" || [auto_execok timeout] eq ""} {
  puts "targets: FAIL openroad or timeout not found"
  exit 1
}
set build [setting TARGETS_OUT build/checks/targets]
file mkdir $build

# floorplan checks of both levels
if {[catch {
  set slice_text [run_openroad scripts/check_floorplan_slice.tcl [list \
    SLICE_BUILD [file dirname $slice_db] SLICE_SDC constraints/ibc_slice.sdc CHECK_DB $slice_db] $build/floorplan_slice.log]
  set top_text [run_openroad scripts/check_floorplan_top.tcl [list \
    TOP_BUILD [file dirname $top_db] CHECK_DB [file tail $top_db]] $build/floorplan_top.log]
} message]} {
  puts "targets: FAIL $message"
  exit 1
}

# One floorplan item, taken from its check's own line
proc from_check {text pattern item} {
  set line [line_of $text $pattern]
  if {$line eq ""} {
    not_measured $item "no line matching '$pattern' from the floorplan check"
    return
  }
  regexp {^(check: )?(pass|PASS|FAIL) (.*)$} $line -> - result detail
  verdict [expr {$result ne "FAIL"}] $item $detail
}

from_check $slice_text {^check: \S+ placed utilization} "slice utilization (53%)"
from_check $top_text {^\S+ channel u_slice_nw-u_slice_sw:} "channel west, at most 12 um"
from_check $top_text {^\S+ channel u_slice_ne-u_slice_se:} "channel east, at most 12 um"
from_check $top_text {^\S+ outline:} "outline 1.3:1"
from_check $top_text {^\S+ pin sides:} "top pin edges"
from_check $slice_text {^check: \S+ signal pins on the west edge} "slice pins on the spine edge"
foreach slice {u_slice_nw u_slice_ne u_slice_sw u_slice_se} {
  from_check $top_text "^\\S+ pins on spine edge $slice:" "$slice pins on the spine edge"
}

# cell mix and clock of each level
set figures {}
foreach {level db sdc libs spef} [list \
    slice $slice_db constraints/ibc_slice.sdc {} [setting TARGETS_SLICE_SPEF ""] \
    top $top_db constraints/ibc_top.sdc [list [file dirname $slice_db]/views/ibc_slice_ss.lib] [setting TARGETS_TOP_SPEF ""]] {
  if {[catch {
    set text [run_openroad scripts/targets_level.tcl [list LEVEL_DB $db LEVEL_SDC $sdc LEVEL_CLOCK $with_clock \
      LEVEL_LIBS $libs LEVEL_SPEF $spef] $build/level_$level.log]
  } message]} {
    not_measured "$level cell mix and clock" $message
    continue
  }
  foreach line [split $text \n] {
    if {[regexp {^level: cells (\d+) slvt (\d+)} $line -> cells slvt]} {
      dict set figures $level cells $cells
      dict set figures $level slvt $slvt
    } elseif {[regexp {^level: hold buffers (\d+) in modules (\d+) delay cells (\d+)} $line -> count inside delay]} {
      dict set figures $level hold [list $count $inside $delay]
    } elseif {[regexp {^level: block ibc_slice (\d+)} $line -> count]} {
      dict set figures $level slices $count
    } elseif {[regexp {^level: clock none, (.*)$} $line -> why]} {
      dict set figures $level clock_none $why
    } elseif {[regexp {^level: clock (\w+) (\d+) pins (\S+) (\S+) ps, (.*)$} $line -> group pins early late source]} {
      dict set figures $level clock_$group [list $pins $early $late $source]
    } elseif {[regexp {^level: area (\w+) (\S+) um2 (\S+)%} $line -> origin um2 percent]} {
      figure "$level cell area from $origin" "$um2 um2, $percent% of the core less the macros"
    }
  }
}

# SLVT share of cells
proc share {slvt cells} {
  return [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
}
set all_cells 0
set all_slvt 0
foreach level {slice top} {
  if {![dict exists $figures $level cells]} {
    not_measured "$level SLVT share" "no cell count in $build/level_$level.log"
    continue
  }
  set cells [dict get $figures $level cells]
  set slvt [dict get $figures $level slvt]
  set value [share $slvt $cells]
  verdict [expr {$value <= $slvt_limit}] "$level SLVT share, at most 28%" \
    [format "%.1f%% (%d of %d cells)" $value $slvt $cells]
}
if {[dict exists $figures slice cells] && [dict exists $figures top cells] && [dict exists $figures top slices]} {
  set copies [dict get $figures top slices]
  set all_cells [expr {[dict get $figures top cells] + $copies * [dict get $figures slice cells]}]
  set all_slvt [expr {[dict get $figures top slvt] + $copies * [dict get $figures slice slvt]}]
  set value [share $all_slvt $all_cells]
  verdict [expr {$value <= $slvt_limit}] "SLVT share of all levels" \
    [format "%.1f%% (%d of %d cells, top and %d slices)" $value $all_slvt $all_cells $copies]
} else {
  not_measured "SLVT share of all levels" "a level's cell count or slice count is missing"
}

# Clock figures of one group, or a failure that says why they are missing
proc clock_of {level group item} {
  global figures build
  if {[dict exists $figures $level clock_none]} {
    not_measured $item "no clock tree: [dict get $figures $level clock_none]"
    return {}
  }
  if {![dict exists $figures $level clock_$group]} {
    not_measured $item "no $group clock figures in $build/level_$level.log"
    return {}
  }
  return [dict get $figures $level clock_$group]
}

# Clock insertion and register spread at SS
# SRAM clock pins are kept out of the register spread, since an SRAM clock offset
# can be deliberate. Their figures are printed beside it.
if {!$with_clock} {
  puts "targets: clock insertion, spread and hold buffers left out (placed databases, no clock tree)"
} else {
  set slice_registers [clock_of slice registers "slice register clock"]
  if {[llength $slice_registers]} {
    lassign $slice_registers pins early late source
    verdict [expr {$late <= $slice_insertion_limit}] [format "slice clock insertion, at most %g ps" $slice_insertion_limit] \
      [format "latest register %.1f ps from the slice clk pin, %.1f to %.1f ps over %d flops (SS, %s)" \
      $late $early $late $pins $source]
    verdict [expr {$late - $early <= $slice_spread_limit}] [format "slice register spread, at most %g ps" $slice_spread_limit] \
      [format "%.1f ps, %.1f to %.1f ps (SS, %s)" [expr {$late - $early}] $early $late $source]
  }
  set slice_srams [clock_of slice srams "slice SRAM clock"]
  if {[llength $slice_srams]} {
    lassign $slice_srams pins early late source
    figure "slice SRAM clock arrival" [format "%.1f to %.1f ps over %d SRAMs, spread %.1f ps (SS, %s)" \
      $early $late $pins [expr {$late - $early}] $source]
  }

  set slice_pins [clock_of top blocks "slice clk pin arrival"]
  if {[llength $slice_pins]} {
    lassign $slice_pins pins early late source
    verdict [expr {$late <= $slice_pin_limit}] [format "slice clk pin arrival, at most %g ps" $slice_pin_limit] \
      [format "latest slice pin %.1f ps from the top clk port, %.1f to %.1f ps over %d pins (SS, %s)" \
      $late $early $late $pins $source]
  }
  set spine_registers [clock_of top registers "spine register clock"]
  if {[llength $spine_registers]} {
    lassign $spine_registers pins early late source
    figure "spine clock insertion" [format "%.1f to %.1f ps over %d flops (SS, %s)" $early $late $pins $source]
    verdict [expr {$late - $early <= $spine_spread_limit}] [format "spine register spread, at most %g ps" $spine_spread_limit] \
      [format "%.1f ps, %.1f to %.1f ps (SS, %s)" [expr {$late - $early}] $early $late $source]
  }

  # Every slice has the same tree, so its registers span the earliest pin plus its earliest
  # register to the latest pin plus its latest register.
  if {[llength $slice_registers] && [llength $slice_pins] && [llength $spine_registers]} {
    lassign $slice_registers - slice_early slice_late
    lassign $slice_pins - pin_early pin_late
    lassign $spine_registers - spine_early spine_late
    set early [expr {min($spine_early, $pin_early + $slice_early)}]
    set late [expr {max($spine_late, $pin_late + $slice_late)}]
    figure "clock insertion across levels" [format "%.1f to %.1f ps, slice registers %.1f to %.1f ps, spine %.1f to %.1f ps" \
      $early $late [expr {$pin_early + $slice_early}] [expr {$pin_late + $slice_late}] $spine_early $spine_late]
    verdict [expr {$late - $early <= $level_spread_limit}] [format "spread across levels, at most %g ps" $level_spread_limit] \
      [format "%.1f ps, %.1f to %.1f ps" [expr {$late - $early}] $early $late]
    if {[llength $slice_srams]} {
      lassign $slice_srams - sram_early sram_late
      figure "SRAM clock arrival across levels" [format "%.1f to %.1f ps" \
        [expr {$pin_early + $sram_early}] [expr {$pin_late + $sram_late}]]
    }
  } else {
    not_measured "spread across levels" "the figures of a level are missing"
  }

  # hold buffers of each level
  foreach {level hold_limit} [list slice $slice_hold_limit top $top_hold_limit] {
    if {[dict exists $figures $level clock_none]} {
      not_measured "$level hold buffers" "no clock tree, so no hold repair: [dict get $figures $level clock_none]"
      continue
    }
    if {![dict exists $figures $level hold]} {
      not_measured "$level hold buffers" "no hold buffer count in $build/level_$level.log"
      continue
    }
    lassign [dict get $figures $level hold] count inside delay
    verdict [expr {$count <= $hold_limit}] [format "%s hold buffers, at most %d" $level $hold_limit] \
      [format "%d hold<N> instances (%d in modules), %d HB delay cells" $count $inside $delay]
  }
}

if {$failures} {
  puts "targets: FAIL $failures items"
  exit 1
}
puts "targets: PASS"
