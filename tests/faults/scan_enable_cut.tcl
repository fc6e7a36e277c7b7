# deliberate test bug: the first flop of slice chain 7 gets its scan enable from
# a tie cell, so it loads functional data during shift while the chain still
# traces from scan_in[7] to scan_out[7]. make scan-sim must fail on chain 7.
set database [expr {[info exists ::env(FAULT_DB)] ? $::env(FAULT_DB) : "build/slice/3_3_place.odb"}]
read_db $database
set block [ord::get_db_block]

# The port may reach the flop through the stitching's scan_in buffer and
# through hold buffers, so the search follows buffers from the port's net.
set first ""
set nets [list [[$block findBTerm "scan_in\[7\]"] getNet]]
for {set depth 0} {$depth < 8 && $first eq "" && [llength $nets]} {incr depth} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set name [[$iterm getMTerm] getName]
      if {$name eq "SI"} {
        set first [$iterm getInst]
      } elseif {$name eq "A" && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        lappend next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  set nets $next
}
if {$first eq ""} {
  error "no flop on scan_in\[7\]"
}

set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] fault_scan_enable_tie]
set low [odb::dbNet_create $block fault_scan_enable_low]
[$tie findITerm L] connect $low
set enable [$first findITerm SE]
$enable disconnect
$enable connect $low
lassign [$first getLocation] x y
$tie setLocation $x $y
$tie setPlacementStatus PLACED
puts "fault: [$first getName] shifts no more"
write_db $database
