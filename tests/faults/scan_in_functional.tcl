# deliberate test bug: the slice's scan_in[0] also drives an input of a functional gate
# put in front of the D pin of a segment_q register, in the routed slice.
# make scan-in-proof must fail.
set database [expr {[info exists ::env(FAULT_DB)] ? $::env(FAULT_DB) : "build/slice/6_final.odb"}]
read_db $database
set block [ord::get_db_block]
set and2 [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
set register NULL
foreach inst [$block getInsts] {
  if {[string match "segment_q*" [$inst getName]] && [$inst findITerm D] ne "NULL"} {
    set register $inst
    break
  }
}
if {$register eq "NULL"} {
  error "fault: no segment_q register"
}
set data [$register findITerm D]
set net [$data getNet]
set output [odb::dbNet_create $block fault_scan_in_net]
$data disconnect
$data connect $output
set gate [odb::dbInst_create $block $and2 fault_scan_in_and]
[$gate findITerm A] connect $net
[$gate findITerm B] connect [[$block findBTerm "scan_in\[0\]"] getNet]
[$gate findITerm Y] connect $output
lassign [$register getLocation] x y
$gate setLocation $x $y
$gate setPlacementStatus PLACED
write_db $database
