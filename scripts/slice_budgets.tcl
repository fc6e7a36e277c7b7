# Port budgets of every slice copy in the flat analysis of the routed top, at SS in one mode.
# Run from the project root in sta: make slice-budgets (BUDGET_MODE, BUDGET_* files, BUDGET_OUT).

set project_root [file dirname [file dirname [file normalize [info script]]]]
source $project_root/flow/common/libs.tcl

set mode $::env(BUDGET_MODE)
set out $::env(BUDGET_OUT)
set top_netlist $::env(BUDGET_TOP_NETLIST)
set top_spef $::env(BUDGET_TOP_SPEF)
set slice_netlist $::env(BUDGET_SLICE_NETLIST)
set slice_spef $::env(BUDGET_SLICE_SPEF)
set slices {u_slice_nw u_slice_ne u_slice_sw u_slice_se}
set corner SS
if {$mode ni {func mbist}} {
  error "slice_budgets: the budgets hold in func and mbist, not $mode"
}
foreach file [list $top_netlist $top_spef $slice_netlist $slice_spef] {
  if {![file readable $file] || [file size $file] == 0} {
    error "slice_budgets: cannot read $file"
  }
}
file mkdir $out

# Loading as in scripts/flat_timing.tcl: each copy links to the slice netlist and reads the
# slice's SPEF under its own path
foreach file [liberty_files $corner] {
  read_liberty $file
}
read_verilog $slice_netlist
read_verilog $top_netlist
link_design ibc_top
foreach slice $slices {
  if {[get_property [get_cells $slice] is_hierarchical] != 1} {
    error "slice_budgets: $slice did not link to the slice netlist"
  }
  read_spef -path $slice $slice_spef
}
read_spef $top_spef

# The top's ports count from the register that the top's own analysis chose (scripts/flat_reference.tcl)
set reference_file $::env(BUDGET_REFERENCE)
if {![file readable $reference_file]
    || ![regexp -line "^flat_reference: $mode $corner (\\S+)\$" [read [open $reference_file]] -> reference]} {
  error "slice_budgets: no reference register for $mode $corner in $reference_file"
}
set ::port_reference_pin [string map {\[ \\\[ \] \\\]} $reference]
set ::MODE $mode
set ::clock_tree_built 1
read_sdc $project_root/constraints/ibc_top.sdc
set_false_path -through [get_pins {u_slice_*/scan_in[*]}]
set collar_select [get_pins -of_objects [get_cells -hierarchical *u_collar*sel_q*] -filter "direction == output"]
if {[llength $collar_select] != 16} {
  error "slice_budgets: [llength $collar_select] collar select outputs, 16 expected"
}
set_case_analysis [expr {$mode eq "func" ? 1 : 0}] $collar_select
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Budgets of constraints/ibc_slice.sdc outside func and mbist
set period [get_property [get_clocks clk] period]
set setup_uncertainty 28
proc budget {name direction} {
  if {$direction eq "input"} {
    return [expr {[string match pick_* $name] ? 650 : 500}]
  }
  if {$name eq "row_valid"} {
    return 720
  }
  return [expr {[string match best_* $name] || [string match row_data* $name] ? 650 : 500}]
}

sta::worst_slack_cmd max

# The slice's budgets count from its mean register arrival, which the sign-off takes midway
# between the early and late arrival of each register. Here each copy's mean is taken over its
# own flops.
set sums {}
set counts {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set slice [lindex [split $name /] 0]
  if {$slice ni $slices} continue
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $cell] || [string match fakeram* $cell]} continue
  set middle [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
  dict incr counts $slice
  dict set sums $slice [expr {[dict exists $sums $slice] ? [dict get $sums $slice] + $middle : $middle}]
}
foreach slice $slices {
  if {![dict exists $counts $slice]} {
    error "slice_budgets: no flop in $slice"
  }
  dict set means $slice [expr {[dict get $sums $slice] / [dict get $counts $slice]}]
  puts [format "slice_budgets: %s mean register arrival %.1f ps over %d flops" $slice [dict get $means $slice] \
    [dict get $counts $slice]]
}

# Latest arrival and earliest required time at a set of pins over both edges, each edge's required
# time being its arrival plus its slack; with no timed edge they stay at -1e30 and 1e30
proc pin_times {pins} {
  set arrival -1e30
  set required 1e30
  foreach pin $pins {
    foreach edge {rise fall} {
      set time [get_property $pin arrival_max_$edge]
      set slack [get_property $pin slack_max_$edge]
      if {abs($time) > 1e20} continue
      set arrival [expr {max($arrival, $time)}]
      if {abs($slack) < 1e20} {
        set required [expr {min($required, $time + $slack)}]
      }
    }
  }
  return [list $arrival $required]
}

proc leaf_pins {net direction} {
  set found {}
  foreach pin [get_pins -quiet -of_objects $net -filter "is_hierarchical == 0"] {
    if {[get_property $pin direction] eq $direction} {
      lappend found $pin
    }
  }
  return $found
}

# Each boundary pin is split at the leaf cells next to it, so the wire that crosses the boundary
# counts as outside the slice. The split point is the time the slice's budget gives the data there:
# the mean plus the budget at an input's loads inside the copy, and the next edge at the mean less
# the uncertainty and the budget at an output's driver inside. The slice's side is the slack of the
# copy's own path against that point, and the top's side the slack of the top's path.
#
# An output's driver can also feed loads inside the copy, so the top's required time is taken at
# the loads outside and carried back to the driver: the wire passes each edge unchanged.
set rows {}
foreach slice $slices {
  set mean [dict get $means $slice]
  foreach pin [get_pins $slice/*] {
    set port [get_property $pin lib_pin_name]
    set direction [get_property $pin direction]
    regsub {\[\d+\]$} $port "" group
    if {$group eq "clk"} continue

    # The scan inputs are false paths in func and mbist (constraints/ibc_top.sdc).
    if {$group eq "scan_in"} {
      dict lappend rows [list $slice $group $direction] false
      continue
    }
    set inside_net [get_nets -quiet $slice/$port]
    set outside_net [get_nets -quiet -of_objects $pin]
    if {![llength $inside_net] || ![llength $outside_net]} {
      error "slice_budgets: cannot find both sides of $slice/$port"
    }
    set allowed [budget $port $direction]
    if {$direction eq "input"} {
      set loads [leaf_pins $inside_net input]
      if {![llength $loads]} {
        error "slice_budgets: $slice/$port has no load inside the copy"
      }
      set point [expr {$mean + $allowed}]
      lassign [pin_times $loads] arrival required
      set outside [expr {$arrival - $mean}]
      set top_side [expr {$point - $arrival}]
      set slice_side [expr {$required - $point}]
    } else {
      set drivers [leaf_pins $inside_net output]
      set loads [leaf_pins $outside_net input]
      if {[llength $drivers] != 1 || ![llength $loads]} {
        error "slice_budgets: $slice/$port has [llength $drivers] drivers inside and [llength $loads] loads outside"
      }
      set point [expr {$mean + $period - $setup_uncertainty - $allowed}]
      set driver [lindex $drivers 0]
      set arrival -1e30
      set required 1e30
      foreach edge {rise fall} {
        set time [get_property $driver arrival_max_$edge]
        if {abs($time) > 1e20} continue
        set arrival [expr {max($arrival, $time)}]
        foreach load $loads {
          set slack [get_property $load slack_max_$edge]
          if {abs($slack) < 1e20} {
            set required [expr {min($required, $time + $slack)}]
          }
        }
      }
      set outside [expr {$mean + $period - $setup_uncertainty - $required}]
      set top_side [expr {$required - $point}]
      set slice_side [expr {$point - $arrival}]
    }
    if {$arrival < -1e20 || $required > 1e20} {
      dict lappend rows [list $slice $group $direction] untimed
      continue
    }
    set flat [tcl::mathfunc::min {*}[lmap load $loads {get_property $load slack_max}]]
    dict lappend rows [list $slice $group $direction] [list $allowed $outside $top_side $slice_side $flat]
  }
}

# One row for each pin group of each copy: the most spent outside, the least slack on each side
# and the least flat slack through the pins
# Only the static test controls may go untimed in func and mbist
set static_controls {scan_en test_mode scan_in scan_out}
set failures {}
set table {}
dict for {key bits} $rows {
  lassign $key slice group direction
  set timed [lsearch -all -inline -not -regexp $bits {^(untimed|false)$}]
  if {![llength $timed]} {
    set note [expr {[lindex $bits 0] eq "false" ? "false path" : "not timed"}]
    if {$group ni $static_controls} {
      lappend failures [format "%s %s %s, %s" $slice $group $direction $note]
      set note "FAIL $note"
    }
    lappend table [list $slice $group $direction [budget $group $direction] - - - - [llength $bits] $note]
    continue
  }
  set outside -1e30
  set top_side 1e30
  set slice_side 1e30
  set flat 1e30
  foreach bit $timed {
    lassign $bit allowed bit_outside bit_top bit_slice bit_flat
    set outside [expr {max($outside, $bit_outside)}]
    set top_side [expr {min($top_side, $bit_top)}]
    set slice_side [expr {min($slice_side, $bit_slice)}]
    set flat [expr {min($flat, $bit_flat)}]
  }
  set short {}
  foreach {side slack} [list top $top_side slice $slice_side] {
    if {$slack < 0} {
      lappend short $side
      lappend failures [format "%s %s %s, %s side %.2f ps" $slice $group $direction $side $slack]
    }
  }
  set note [expr {[llength $short] ? "FAIL [join $short { and }]" : ""}]
  lappend table [list $slice $group $direction $allowed [format %.1f $outside] [format %.1f $top_side] \
    [format %.1f $slice_side] [format %.1f $flat] [llength $bits] $note]
}

set report $out/slice_budgets_$mode.txt
set handle [open $report w]
puts $handle [format "%-10s %-11s %-6s %6s %8s %8s %8s %8s %4s" slice group dir budget outside top slice flat bits]
foreach row $table {
  puts $handle [string trimright [format "%-10s %-11s %-6s %6s %8s %8s %8s %8s %4s %s" {*}$row]]
}
close $handle
set handle [open $report]
puts -nonewline [read $handle]
close $handle

# The same groups for the integration notes, each side at the copy where it has least
set worst {}
foreach row $table {
  lassign $row slice group direction allowed outside top_side slice_side flat count note
  set key [list $group $direction $allowed]
  if {$outside eq "-"} {
    dict set worst $key [list $note - - - -]
    continue
  }
  if {![dict exists $worst $key]} {
    dict set worst $key [list $outside $top_side $slice $slice_side $slice]
    continue
  }
  lassign [dict get $worst $key] worst_outside worst_top top_copy worst_slice slice_copy
  if {$top_side < $worst_top} {
    lassign [list $outside $top_side $slice] worst_outside worst_top top_copy
  }
  if {$slice_side < $worst_slice} {
    lassign [list $slice_side $slice] worst_slice slice_copy
  }
  dict set worst $key [list $worst_outside $worst_top $top_copy $worst_slice $slice_copy]
}
set header {group dir budget outside "top slack" "top copy" "slice slack" "slice copy"}
set lines {}
foreach key [lsort -index 0 [dict keys $worst]] {
  lappend lines [list "``[lindex $key 0]``" {*}[lrange $key 1 2] {*}[dict get $worst $key]]
}
set widths {}
for {set i 0} {$i < [llength $header]} {incr i} {
  set width 0
  foreach line [concat [list $header] $lines] {
    set width [expr {max($width, [string length [lindex $line $i]])}]
  }
  lappend widths $width
}
set rule [join [lmap width $widths {string repeat = $width}] "  "]
set summary $out/slice_budgets_$mode.rst
set handle [open $summary w]
puts $handle ".. Generated by scripts/slice_budgets.tcl (make slice-budgets), $mode at $corner\n"
puts $handle $rule
foreach line [concat [list $header] $lines] {
  puts $handle [string trimright [join [lmap cell $line width $widths {format "%-${width}s" $cell}] "  "]]
  if {$line eq $header} {
    puts $handle $rule
  }
}
puts $handle $rule
close $handle

if {[llength $failures]} {
  foreach failure $failures {
    puts "slice_budgets: FAIL $failure"
  }
  puts "slice_budgets: FAIL $mode at $corner, [llength $failures] pin groups below their budget or not timed (see $report)"
  exit 1
}
puts "slice_budgets: PASS $mode at $corner, both sides of every slice pin group within their budget ($report)"
