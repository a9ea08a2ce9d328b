# Trial of the run record Clock power, skew and cells of release 1.0 (attempt A11), not part of the flow: the
# regions guide global placement alone, then flow/place.tcl runs as before.
set block [ord::get_db_block]
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }
source $::env(FLOW_SCRIPTS)/place.tcl
