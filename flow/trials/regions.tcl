# Trial of the run record Clock power, skew and cells of release 1.0 (attempt A11), not part of the flow. Run as
# PRE_GLOBAL_PLACE_SKIP_IO_TCL with SHARED_BAND=200 on a netlist whose cells carry
# their module's path, with flow/trials/regions_remove.tcl as POST_GLOBAL_PLACE_TCL.
# placement regions of the die pairs, for global placement
# Each die pair's cells are held to its slice of the strip, where its memories
# and its dies' fire pins stand. The shared units (stream, register port and
# file, sensors, BIST, clocks and resets) take a band of SHARED_BAND um at the
# centre, under their pins. Without regions the placer drew a unit's registers
# over up to 2.5 mm of the strip, and every root gate's clock tree spanned that
# width (run record Clock power, skew and cells of release 1.0). The regions guide global placement alone:
# flow/place.tcl removes them after it, so that the cells that repair and the
# clock tree add later may stand anywhere.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set slice [expr {[$core dx] / 4.0}]
set centre [expr {([$core xMin] + [$core xMax]) / 2.0}]
set half [expr {round($::env(SHARED_BAND) * $dbu / 2.0)}]
for {set pair 0} {$pair < 4} {incr pair} {
  set x0 [expr {round([$core xMin] + $pair * $slice)}]
  set x1 [expr {round([$core xMin] + ($pair + 1) * $slice)}]
  if {$pair == 1} { set x1 [expr {round($centre) - $half}] }
  if {$pair == 2} { set x0 [expr {round($centre) + $half}] }
  set region [odb::dbRegion_create $block slice_$pair]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 [$core yMin] $x1 [$core yMax]
  set group [odb::dbGroup_create $region slice_$pair]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {[string match "g_pair\\\\\\\[$pair\\\\\\\].*" [$inst getName]]} {
      $group addInst $inst
      incr count
    }
  }
  if {!$count} { utl::error FLW 401 "no cell of die pair $pair found for its region" }
  puts [format "region slice_%d: x %.1f to %.1f um, %d cells" $pair [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] $count]
}
