#!/usr/bin/env tclsh
# The specification's targets that signoff does not measure, at both levels
# Floorplan items come from the floorplan checks' own lines; cell mix and clock from targets_level.tcl.
# Environment: TARGETS_SLICE_DB, TARGETS_TOP_DB, TARGETS_CLOCK (0 leaves the clock out),
# TARGETS_SLICE_SPEF and TARGETS_TOP_SPEF (optional), TARGETS_TIMEOUT (s)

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
set slvt_limit 28.0
set failures 0

proc verdict {ok item detail} {
  global failures
  if {!$ok} {
    incr failures
  }
  puts [format "targets: %-4s %-34s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
}

proc not_measured {item why} {
  global failures
  incr failures
  puts [format "targets: %-4s %-34s NOT MEASURED, %s" FAIL $item $why]
}

# One OpenROAD run under a time limit; its output, or an error that names it
proc run_openroad {script environment log} {
  global limit
  foreach {name value} $environment {
    set ::env($name) $value
  }
  if {[catch {exec timeout $limit openroad -no_init -threads 4 -exit $script > $log 2>@1} message options]} {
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
set build build/checks/targets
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
    } elseif {[regexp {^level: block ibc_slice (\d+)} $line -> count]} {
      dict set figures $level slices $count
    } elseif {[regexp {^level: clock none, (.*)$} $line -> why]} {
      dict set figures $level clock_none $why
    } elseif {[regexp {^level: clock (\w+) (\d+) pins (\S+) (\S+) ps, (.*)$} $line -> group pins early late source]} {
      dict set figures $level clock_$group [list $pins $early $late $source]
    } elseif {[regexp {^level: area (\w+) (\S+) um2 (\S+)%} $line -> origin um2 percent]} {
      puts "targets: $level cell area from $origin $um2 um2, $percent% of the core less the macros"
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

# clock skew and insertion delay. The specification sets no figure for them,
# so a measured value passes and is recorded.
if {!$with_clock} {
  puts "targets: clock skew and insertion delay left out (placed databases, no clock tree)"
} else {
  foreach level {slice top} {
    if {[dict exists $figures $level clock_none]} {
      not_measured "$level clock skew, insertion" "no clock tree: [dict get $figures $level clock_none]"
    } elseif {![dict exists $figures $level clock_registers]} {
      not_measured "$level clock skew, insertion" "no clock figures in $build/level_$level.log"
    } else {
      lassign [dict get $figures $level clock_registers] pins early late source
      set detail [format "skew %.1f ps, insertion %.1f to %.1f ps over %d flops" [expr {$late - $early}] $early $late $pins]
      if {[dict exists $figures $level clock_srams]} {
        lassign [dict get $figures $level clock_srams] - sram_early sram_late
        append detail [format ", SRAMs %.1f to %.1f ps" $sram_early $sram_late]
      }
      verdict 1 "$level clock skew, insertion" "$detail (SS, $source)"
    }
  }
  if {[dict exists $figures slice clock_registers] && [dict exists $figures top clock_blocks]
      && [dict exists $figures top clock_registers]} {
    lassign [dict get $figures slice clock_registers] - slice_early slice_late
    lassign [dict get $figures top clock_blocks] - pin_early pin_late
    lassign [dict get $figures top clock_registers] - spine_early spine_late
    set early [expr {min($spine_early, $pin_early + $slice_early)}]
    set late [expr {max($spine_late, $pin_late + $slice_late)}]
    verdict 1 "clock across levels" [format "skew %.1f ps, insertion %.1f to %.1f ps (slice pins %.1f to %.1f ps)" \
      [expr {$late - $early}] $early $late $pin_early $pin_late]
  } elseif {![dict exists $figures slice clock_none] && ![dict exists $figures top clock_none]} {
    not_measured "clock across levels" "figures of a level are missing"
  }
}

if {$failures} {
  puts "targets: FAIL $failures items"
  exit 1
}
puts "targets: PASS"
