# Pins of untouched nets on which the ECO's detailed route stopped with DRT-1231 (no access
# point) on release 1.2's top at 7 threads; eco.tcl routes their nets again with the touched ones.
u_passthru/north_stage\[226\]$_DFF_P_/SE
