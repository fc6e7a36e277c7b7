# Global placement of the spine and channel cells around the fixed slices

set input_db 3_1_scan_replace.odb
source [file dirname [file normalize [info script]]]/load.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set slice_width [[[ord::get_db] findMaster ibc_slice] getWidth]

# Bands along the north and south edges, each a region that the placer keeps free of other cells.
# The placer spreads the second pass-through stage over the whole spine, since its input and output
# pull alike, and lets the output registers drift towards their sources, so these sit in the south
# band. The first pass-through stage drifted the same way (run T05: 126 um below its input buffers,
# one register's clock 60 ps from the mean and 127 ps of clock slew on a branch that reached it), so
# it sits in the north band. The other input registers find the north edge by themselves.
proc band {name bottom top patterns} {
  global block core slice_width
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {[$core xMin] + $slice_width}] $bottom [expr {[$core xMax] - $slice_width}] $top
  set group [odb::dbGroup_create $region $name]

  # The registers and the gates that drive their D pins. Detailed placement moves every other cell
  # out of the band, so the gates on either side of the registers go in with them.
  set banded {}
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        dict set banded $inst 1
        set data [$inst findITerm D]
        if {$data ne "NULL" && [$data getNet] ne "NULL"} {
          foreach iterm [[$data getNet] getITerms] {
            set driver [$iterm getInst]
            if {[$iterm isOutputSignal] && ![[$driver getMaster] isSequential]} {
              dict set banded $driver 1
            }
          }
        }
        break
      }
    }
  }
  foreach inst [dict keys $banded] {
    $group addInst $inst
  }
  puts "$name: [dict size $banded] cells"
  return $group
}
set band_size [ord::microns_to_dbu $band_height]
band north_band [expr {[$core yMax] - $band_size}] [$core yMax] $north_band_cells
set south [band south_band [$core yMin] [expr {[$core yMin] + $band_size}] $south_band_cells]

# The gates that drive the output ports join the south band too.
set joined 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
  foreach iterm [[$bterm getNet] getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && ![[$driver getMaster] isBlock] && ![[$driver getMaster] isSequential]
        && [$driver getGroup] eq "NULL"} {
      $south addInst $driver
      incr joined
    }
  }
}
puts "south_band: $joined output port drivers"

global_placement -timing_driven -density $place_density

# New cells join the supply nets.
global_connect

write_db $build/3_2_place_gp.odb
