# Clock power of a layout before sign-off, for judging a change early.
#
# The activity is that of an earlier run of the workload (ACTIVITY, a Tcl file
# that sets the activity of pins by name, as the sign-off's power check writes
# it). Pins of the clock network that the file does not name, such as the cells
# of a new tree, take the activity of the nearest gate output above them, or of
# clk. Wires are estimated from placement, or read from SPEF if given.
# Prints the power groups at the typical corner.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach m {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${m}_typ_1p20V_25C.lib
}
read_db $::env(LAYOUT_DATABASE)
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/func.sdc
if {[info exists ::env(LAYOUT_SPEF)]} {
  read_spef $::env(LAYOUT_SPEF)
} else {
  estimate_parasitics -placement
}
# The file names its setters; here they set the density per nanosecond.
namespace eval ::so {}
proc sta::set_power_pin_activity {pin density duty} {
  set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
}
proc sta::set_power_input_port_activity {port density duty} {
  set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
}
source $::env(ACTIVITY)

# clock cells that the file does not name take their source's activity
set block [ord::get_db_block]
set filled 0
set tree_cells {}
proc fill {net source} {
  global filled
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp* $master]} {
      set out [[$inst findITerm GCLK] getNet]
      set name [string map {\\ {}} [$inst getName]].GCLK
      fill $out [expr {[info exists ::so::activity($name)] ? $::so::activity($name) : $source}]
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
      # by name the file may hold a cell of another tree, so a tree cell
      # always takes its source's activity
      foreach pin {A X Y} {
        set found [get_pins -quiet [$inst getName]/$pin]
        if {[llength $found]} { sta::set_power_pin_activity $found {*}$source }
      }
      lappend ::tree_cells [$inst getName]
      incr filled
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal]} { fill [$out getNet] $source }
      }
    }
  }
}
fill [[$block findBTerm clk] getNet] $::so::activity(clk)
puts "clock cells given their source's activity: $filled"
report_power -digits 5
if {[info exists ::env(CLOCK_POWER_JSON)]} {
  set gates [lmap inst [$block getInsts] {
    expr {[string match sg13g2_slgcp* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
  }]
  report_power -instances [get_cells [concat $tree_cells $gates]] -format json -digits 9 > $::env(CLOCK_POWER_JSON)
}
