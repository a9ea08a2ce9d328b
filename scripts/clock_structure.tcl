# Clock network of a layout, level by level, for the clock power record.
#
# Walks clk from its pin through buffers, inverters and clock gates down to the
# register and memory clock pins, and writes three tables into CLOCK_TABLES:
#   cells.tsv  each cell of the network: kind, level, branch, leaf gate, fanout,
#              registers below, input and output net
#   sinks.tsv  each register and memory clock pin: level, branch, leaf gate, net, arrival
#   nets.tsv   each net of the network: level, non-default rule, capacitance
# Levels: trunk (pin to the root gates, and registers that no gate drives), root
# (a root gate's net down to the leaf gates) and leaf (a leaf gate's net down
# to its registers). Root gates are the gates written in the RTL (u_cg_*);
# leaf gates are those that synthesis added.
#
# CLOCK_STAGE is cts (wires estimated from placement) or final (CLOCK_SPEF, the
# slow corner's extracted parasitics). Timing is at the slow corner only, the
# corner of the skew figure.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tables $::env(CLOCK_TABLES)
file mkdir $tables

define_corners slow
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach memory {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty -corner slow $kit/sg13g2_sram/lib/${memory}_slow_1p08V_125C.lib
}
read_db $::env(LAYOUT_DATABASE)
set block [ord::get_db_block]
source $platform/setRC.tcl
if {$::env(CLOCK_STAGE) eq "final"} {
  read_spef $::env(CLOCK_SPEF)
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/func.sdc

proc kind_of {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} { return macro }
  if {[string match sg13g2_slgcp* $name] || [string match sg13g2_lgcp* $name]} {
    if {[regexp {u_cg_[^.]*\.u_cell$} [$inst getName]]} { return root_gate }
    return leaf_gate
  }
  if {[string match sg13g2_buf* $name]} { return buffer }
  if {[string match sg13g2_inv* $name]} { return inverter }
  if {[regexp {^sg13g2_(s?df|dl)} $name]} { return register }
  return other
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}

# Walk below a net. Returns the number of register clock pins below it.
# cell rows: name master kind level branch leaf depth fanout registers in_net net
proc walk {net level branch leaf depth} {
  global cells sinks nets
  set below 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    incr loads
    set inst [$iterm getInst]
    set kind [kind_of $inst]
    set pin [$inst getName]/[[$iterm getMTerm] getName]
    switch $kind {
      register - macro {
        lappend sinks [list $pin $kind $level $branch $leaf [$net getName]]
        if {$kind eq "register"} { incr below }
      }
      root_gate {
        set out [output_net $inst]
        set count [walk $out root [$inst getName] - [expr {$depth + 1}]]
        lappend cells [list [$inst getName] [[$inst getMaster] getName] $kind $level [$inst getName] - $depth [fanout $out] $count [$net getName] [$out getName]]
        incr below $count
      }
      leaf_gate {
        set out [output_net $inst]
        set count [walk $out leaf $branch [$inst getName] [expr {$depth + 1}]]
        lappend cells [list [$inst getName] [[$inst getMaster] getName] $kind $level $branch [$inst getName] $depth [fanout $out] $count [$net getName] [$out getName]]
        incr below $count
      }
      buffer - inverter {
        set out [output_net $inst]
        set count [walk $out $level $branch $leaf [expr {$depth + 1}]]
        lappend cells [list [$inst getName] [[$inst getMaster] getName] $kind $level $branch $leaf $depth [fanout $out] $count [$net getName] [$out getName]]
        incr below $count
      }
      default {
        lappend sinks [list $pin other $level $branch $leaf [$net getName]]
      }
    }
  }
  lappend nets [list [$net getName] $level $branch $loads $below]
  return $below
}

proc fanout {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { incr count }
  }
  return $count
}

set cells {}
set sinks {}
set nets {}
set port [$block findBTerm clk]
if {$port eq "NULL"} { error "no clk port" }
walk [$port getNet] trunk - - 0

# arrival at each register clock pin, the middle of its early and late rising arrivals
proc arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  if {![regexp {\(clk \^\) r ([0-9.e+-]+):([0-9.e+-]+)} $text -> early late]} { return NA }
  format %.4f [expr {($early + $late) / 2.0}]
}

# cells, with the clock arrival at each gate's clock pin
set channel [open $tables/cells.tsv w]
puts $channel "name\tmaster\tkind\tlevel\tbranch\tleaf\tdepth\tfanout\tregisters\tin_net\tnet\tarrival_slow"
foreach row $cells {
  set time NA
  if {[lindex $row 2] in {root_gate leaf_gate}} { set time [arrival [get_pins [lindex $row 0]/CLK]] }
  puts $channel [join [concat $row [list $time]] \t]
}
close $channel

set channel [open $tables/sinks.tsv w]
puts $channel "pin\tkind\tlevel\tbranch\tleaf\tnet\tarrival_slow"
foreach row $sinks {
  lassign $row pin kind level branch leaf net
  set time NA
  if {$kind eq "register"} { set time [arrival [get_pins $pin]] }
  puts $channel [join [list $pin $kind $level $branch $leaf $net $time] \t]
}
close $channel

# capacitance of each clock net: pins and wire, from the timing session
set channel [open $tables/nets.tsv w]
puts $channel "net\tlevel\tbranch\tloads\tregisters\trule\tpin_pf\twire_pf"
foreach row $nets {
  lassign $row name level branch loads below
  set net [$block findNet $name]
  set rule [$net getNonDefaultRule]
  set rule [expr {$rule eq "NULL" ? "-" : [$rule getName]}]
  with_output_to_variable text [list report_net -digits 6 [get_nets $name]]
  set pin NA
  set wire NA
  regexp {Pin capacitance: ([0-9.e+-]+)(?:-([0-9.e+-]+))?} $text -> pin pin_max
  regexp {Wire capacitance: ([0-9.e+-]+)(?:-([0-9.e+-]+))?} $text -> wire wire_max
  puts $channel [join [list $name $level $branch $loads $below $rule $pin $wire] \t]
}
close $channel
puts "clock structure: [llength $cells] cells, [llength $sinks] sinks, [llength $nets] nets in $tables"
