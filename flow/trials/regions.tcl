# Trial of runs/10-clock-power.rst, not part of the flow: placement regions,
# run as PRE_GLOBAL_PLACE_SKIP_IO_TCL with SLICE_OVERLAP=100. Global placement
# refused it (GPL-0303).
# placement regions of the die pairs
# Each die pair's logic is held to its slice of the strip, where its memories
# and its dies' fire pins stand, with an overlap into the next slice. Without
# this the placer drew a unit's registers across up to 2.5 mm of the strip
# towards the register port at the centre, and every root gate's clock tree
# spanned that width. The shared units (stream, register port and file,
# sensors, BIST, clocks and resets) are free.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set slice [expr {[$core dx] / 4.0}]
set overlap [expr {round($::env(SLICE_OVERLAP) * $dbu)}]
for {set pair 0} {$pair < 4} {incr pair} {
  set region [odb::dbRegion_create $block slice_$pair]
  $region setRegionType INCLUSIVE
  set x0 [expr {max([$core xMin], round([$core xMin] + $pair * $slice) - $overlap)}]
  set x1 [expr {min([$core xMax], round([$core xMin] + ($pair + 1) * $slice) + $overlap)}]
  odb::dbBox_create $region $x0 [$core yMin] $x1 [$core yMax]
  set group [odb::dbGroup_create $region slice_$pair]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {[string match "g_pair\\\[$pair\\\].*" [$inst getName]] || [string match "g_pair\\\\\\\[$pair\\\\\\\].*" [$inst getName]]} {
      $group addInst $inst
      incr count
    }
  }
  puts [format "region slice_%d: x %.1f to %.1f um, %d cells" $pair [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] $count]
}
