# The Liberty view of ibc_top against the netlist it models, at a few ports of every interface.
# Run in sta once with CHECK_LIB_SIDE=netlist, then with CHECK_LIB_SIDE=model, which compares.

set project_root [file dirname [file dirname [file normalize [info script]]]]
source $project_root/flow/common/libs.tcl

set side $::env(CHECK_LIB_SIDE)
set corner $::env(CHECK_LIB_CORNER)
set out $::env(CHECK_LIB_OUT)
set figures_file $out/check_top_lib_[string tolower $corner]_netlist.txt
set period 943
set load 10
set tolerance 2.0

set samples {
  command {cmd_valid cmd_data[0] cmd_data[63]}
  samples {rec_valid rec_data[0] rec_data[129]}
  readies {pred_ready cmd_ready}
  rows {pred_valid pred_data[0] pred_data[167]}
  vectors {bv_valid bv_data[0] bv_data[31]}
  responses {rsp_valid rsp_data[0] rsp_data[23]}
  pass-through {ref_in[0] ref_in[527] ref_out[0] ref_out[527]}
}

# Each side is timed as write_timing_model sees the design: propagated clock, no derating,
# no uncertainty, no driving cell. The views' arcs carry no OCV of their own, so the
# integrator's derating applies to them as to any cell.
proc constrain {clock_port ports} {
  global period load
  create_clock -name clk -period $period [get_ports $clock_port]
  set_propagated_clock [get_clocks clk]
  foreach port $ports {
    set object [get_ports $port]
    if {[get_property $object direction] eq "input"} {
      set_input_delay 0 -clock clk $object
    } else {
      set_output_delay 0 -clock clk $object
      set_load $load $object
    }
  }
}

# Setup and hold margins at an input, as write_timing_model defines them (worst over its
# endpoints), and the clock to output delay at an output, in ps
proc port_figures {port} {
  set figures {}
  set object [get_ports $port]
  foreach rf {rise fall} {
    if {[get_property $object direction] eq "input"} {
      foreach {kind min_max} {setup max hold min} {
        set worst ""
        foreach end [find_timing_paths -${rf}_from $object -path_delay $min_max -group_path_count 100000 \
                       -endpoint_path_count 1 -unique_paths_to_endpoint] {
          set data [$end data_arrival_time]
          set clock [$end target_clk_delay]
          set margin [expr {$min_max eq "max" ? $data - $clock + [$end margin] : $clock - $data + [$end margin]}]
          if {$worst eq "" || $margin > $worst} {
            set worst $margin
          }
        }
        if {$worst ne ""} {
          lappend figures "$kind $rf" [expr {1e12 * $worst}]
        }
      }
    } else {
      foreach min_max {max min} {
        set ends [find_timing_paths -${rf}_to $object -path_delay $min_max -group_path_count 1]
        if {[llength $ends]} {
          lappend figures "clock to output $min_max $rf" [expr {1e12 * [[lindex $ends 0] data_arrival_time]}]
        }
      }
    }
  }
  return $figures
}

set ports [concat {*}[dict values $samples]]

# Netlist side: the routed netlist with its SPEF and the slice's view of the same corner
if {$side eq "netlist"} {
  set netlist $::env(CHECK_LIB_NETLIST)
  set spef $::env(CHECK_LIB_SPEF)
  set slice_lib $::env(CHECK_LIB_SLICE_VIEWS)/ibc_slice_[string tolower $corner].lib
  foreach file [list $netlist $spef $slice_lib] {
    if {![file readable $file]} {
      error "check_top_lib: cannot read $file"
    }
  }
  foreach file [liberty_files $corner] {
    read_liberty $file
  }
  read_liberty $slice_lib
  read_verilog $netlist
  link_design ibc_top
  read_spef $spef
  constrain clk $ports
  set handle [open $figures_file w]
  foreach port $ports {
    puts $handle [list $port [port_figures $port]]
  }
  close $handle
  puts "check_top_lib: netlist figures at $corner in $figures_file"
  exit
}

# Model side: the view alone, inside a wrapper that joins every port straight to the block
set lib $::env(CHECK_LIB_VIEW)
foreach file [list $lib $figures_file] {
  if {![file readable $file]} {
    error "check_top_lib: cannot read $file"
  }
}
read_liberty $lib
set cell [lindex [get_lib_cells */ibc_top] 0]
if {$cell eq ""} {
  error "check_top_lib: no cell ibc_top in $lib"
}
set declarations {}
set connections {}
set iterator [$cell liberty_port_iterator]
while {[$iterator has_next]} {
  set port [$iterator next]
  if {[$port is_bus_bit]} continue
  set name [get_name $port]
  set direction [get_property $port direction]
  set range ""
  if {[$port is_bus]} {
    set indices {}
    set members [$port member_iterator]
    while {[$members has_next]} {
      regexp {\[(\d+)\]$} [get_name [$members next]] -> index
      lappend indices $index
    }
    $members finish
    set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
  }
  lappend declarations "  $direction $range$name"
  lappend connections "    .$name\($name\)"
}
$iterator finish
set wrapper $out/check_top_lib_[string tolower $corner]_wrapper.v
set handle [open $wrapper w]
puts $handle "module ibc_top_wrapper (\n[join $declarations ,\n]\n);\n  ibc_top u_top (\n[join $connections ,\n]\n  );\nendmodule"
close $handle
read_verilog $wrapper
link_design ibc_top_wrapper
constrain clk $ports

# Compare
set handle [open $figures_file]
set netlist_figures {}
while {[gets $handle line] >= 0} {
  dict set netlist_figures [lindex $line 0] [lindex $line 1]
}
close $handle
set failed 0
set compared 0
set min_gap 0.0
puts [format "%-13s %-15s %-26s %9s %9s %8s" interface port figure netlist view difference]
dict for {interface names} $samples {
  foreach port $names {
    if {![dict exists $netlist_figures $port]} {
      error "check_top_lib: $port missing from $figures_file"
    }
    set expected [dict get $netlist_figures $port]
    set found [port_figures $port]
    if {[llength $expected] == 0} {
      puts "check_top_lib: FAIL $port has no timed path in the netlist"
      set failed 1
      continue
    }
    dict for {figure value} $expected {
      if {![dict exists $found $figure]} {
        puts [format "%-13s %-15s %-26s %9.1f %9s %8s  FAIL" $interface $port $figure $value none -]
        set failed 1
        continue
      }
      set model [dict get $found $figure]
      set difference [expr {$model - $value}]

      # The view has one clock to output table, the late one, which also serves as the
      # early delay. The early figures are listed but not held to the tolerance.
      if {[string match "clock to output min*" $figure]} {
        set min_gap [expr {max($min_gap, $difference)}]
        puts [format "%-13s %-15s %-26s %9.1f %9.1f %8.1f  (late table)" $interface $port $figure $value $model $difference]
        continue
      }
      set verdict [expr {abs($difference) > $tolerance ? "FAIL" : ""}]
      if {$verdict ne ""} {
        set failed 1
      }
      incr compared
      puts [format "%-13s %-15s %-26s %9.1f %9.1f %8.1f  %s" $interface $port $figure $value $model $difference $verdict]
    }
  }
}
puts [format "check_top_lib: early clock to output reads up to %.1f ps above the netlist, since the view has no early table" $min_gap]
if {$failed} {
  puts "check_top_lib: FAIL $lib differs from the netlist by more than $tolerance ps"
  exit 1
}
puts "check_top_lib: PASS $lib, $compared figures within $tolerance ps of the netlist at $corner"
