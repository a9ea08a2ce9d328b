lassign $argv work views tolerance_ps sources

set failures 0
proc verdict {ok item text} {
  global failures
  if {$ok} {
    puts "pass  $item: $text"
  } else {
    puts "FAIL  $item: $text"
    incr failures
  }
}

proc lines_of {path} {
  if {![file readable $path]} {
    verdict 0 files/[file tail $path] "missing"
    return {}
  }
  set channel [open $path]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  return $lines
}

proc same_box {first second} {
  foreach a $first b $second {
    if {abs($a - $b) > 0.0005} { return 0 }
  }
  return 1
}

set corners {slow typ fast}
set modes {func shift mbist}

# views
set names [list fseq.gds fseq.lef fseq.v fseq_power.v]
foreach corner $corners { lappend names fseq_$corner.lib fseq_$corner.spef }
foreach mode $modes {
  foreach corner $corners { lappend names fseq_${mode}_$corner.sdc }
}
foreach name $names {
  set path $views/$name
  set size [expr {[file exists $path] ? [file size $path] : 0}]
  verdict [expr {$size > 0}] files/$name [format "%.1f MB" [expr {$size / 1e6}]]
}

# abstract
set lef [lines_of $work/abstract_lef.rpt]
lassign [lsearch -inline $lef {macro *}] - macro class width height
verdict [expr {$macro eq "fseq" && $class eq "BLOCK"}] abstract/class "macro '$macro' of class '$class', $width x $height um"
set ports [lindex [lsearch -inline $lef {ports *}] 1]

set signal_pins {}
set supply_pins {}
foreach line [lsearch -all -inline $lef {pin *}] {
  lassign $line - name use layer x0 y0 x1 y1
  if {$use in {POWER GROUND}} {
    dict lappend supply_pins $name [list $use $layer $x0 $y0 $x1 $y1]
  } else {
    dict lappend signal_pins $name [list $layer $x0 $y0 $x1 $y1]
  }
}
verdict [expr {$ports ne "" && [dict size $signal_pins] == $ports}] abstract/pins \
  "[dict size $signal_pins] signal pins for $ports ports of the netlist"

# Pins face the data flow: the stream, the register port and test on the north
# edge, the fire outputs and the sensor stream on the south edge.
set sides {}
set misplaced {}
dict for {name shapes} $signal_pins {
  set expected ""
  if {[regexp {^(s_axis_|reg_|scan_|clk$|rst_n$)} $name]} { set expected north }
  if {[regexp {^(fire_|sns_)} $name]} { set expected south }
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    set side ""
    if {abs($y1 - $height) < 0.0005} { set side north }
    if {abs($y0) < 0.0005} { set side south }
    dict incr sides $side,$layer
    if {$side eq "" || $side ne $expected || $layer ne "Metal4" || [llength $shapes] != 1} {
      lappend misplaced "$name $layer $side"
    }
  }
}
verdict [expr {![llength $misplaced]}] abstract/sides \
  "[join [lmap {key count} $sides { format "%d on %s" $count $key }] {, }]; [llength $misplaced] elsewhere [lrange $misplaced 0 4]"

# feed pins, against the sign-off's power sources
set feeds {}
set net ""
foreach line [lines_of $sources] {
  if {[regexp {^(VDD|VSS)\s*=} $line -> net]} continue
  if {[regexp {\[\s*"(\w+)",\s*([\d.]+),\s*([\d.]+)\s*\]} $line -> layer x y]} {
    dict lappend feeds $net [list $layer [format %.3f $x] [format %.3f $y]]
  }
}
foreach net {VDD VSS} use {POWER GROUND} {
  set centres {}
  set problems {}
  foreach shape [expr {[dict exists $supply_pins $net] ? [dict get $supply_pins $net] : {}}] {
    lassign $shape pin_use layer x0 y0 x1 y1
    if {$pin_use ne $use || $layer ne "TopMetal1"} { lappend problems "$pin_use $layer" }
    if {$y0 > 0.0005 && abs($y1 - $height) > 0.0005} { lappend problems "off the long edges at $y0" }
    lappend centres [list $layer [format %.3f [expr {($x0 + $x1) / 2}]] [format %.3f [expr {($y0 + $y1) / 2}]]]
  }
  set expected [expr {[dict exists $feeds $net] ? [lsort [dict get $feeds $net]] : {}}]
  verdict [expr {[llength $centres] == 6 && ![llength $problems] && [lsort $centres] eq $expected}] abstract/feed/$net \
    "[llength $centres] pins [lsort $centres] [lrange $problems 0 2]; sign-off feeds at [llength $expected] places"
}

set closed {}
foreach line [lsearch -all -inline $lef {obstruction *}] {
  lassign $line - layer x0 y0 x1 y1
  if {[same_box [list $x0 $y0 $x1 $y1] [list 0 0 $width $height]]} { lappend closed $layer }
}
set closed [lsort -unique $closed]
set layers [lsort -unique [lmap line [lsearch -all -inline $lef {obstruction *}] { lindex $line 1 }]]
set wanted [lsort {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}]
verdict [expr {$layers eq $wanted && $closed eq $wanted}] abstract/obstructions \
  "closed over the outline: $closed; layers with obstructions: $layers"

# layout
set gds [lines_of $work/gds.rpt]
set tops [lmap line [lsearch -all -inline $gds {top *}] { lindex $line 1 }]
set bbox [lrange [lsearch -inline $gds {bbox *}] 1 end]
verdict [expr {$tops eq "fseq" && [llength $bbox] == 4 && [same_box $bbox [list 0 0 $width $height]]}] gds/outline \
  "top cells $tops, extent $bbox against the abstract's 0 0 $width $height"
set chip_shapes 0
foreach line [lsearch -all -inline $gds {layer *}] { incr chip_shapes [lindex $line 2] }
verdict [expr {[llength [lsearch -all $gds {layer *}]] == 2 && $chip_shapes == 0}] gds/chip_layers "$chip_shapes shapes on TopMetal2 and TopVia2"
set gds_pins {}
foreach line [lsearch -all -inline $gds {pin *}] {
  lassign $line - name layer x0 y0 x1 y1
  dict lappend gds_pins $name [list $layer $x0 $y0 $x1 $y1]
}
set mismatched [lmap line [lsearch -all -inline $gds {label *}] { lindex $line 1 }]
foreach name [lsort -unique [concat [dict keys $gds_pins] [dict keys $signal_pins] [dict keys $supply_pins]]] {
  set in_gds [expr {[dict exists $gds_pins $name] ? [lsort [dict get $gds_pins $name]] : {}}]
  if {[dict exists $supply_pins $name]} {
    set in_lef [lsort [lmap shape [dict get $supply_pins $name] { lrange $shape 1 end }]]
  } else {
    set in_lef [expr {[dict exists $signal_pins $name] ? [lsort [dict get $signal_pins $name]] : {}}]
  }
  if {[llength $in_gds] != [llength $in_lef]} {
    lappend mismatched $name
    continue
  }
  foreach a $in_gds b $in_lef {
    if {[lindex $a 0] ne [lindex $b 0] || ![same_box [lrange $a 1 end] [lrange $b 1 end]]} { lappend mismatched $name }
  }
}
verdict [expr {[dict size $gds_pins] && ![llength $mismatched]}] gds/pins \
  "[dict size $gds_pins] labelled pins, [llength $mismatched] differ from the abstract [lrange $mismatched 0 4]"

# netlists
set database [lines_of $work/abstract.rpt]
set cells [lindex [lsearch -inline $database {instances *}] 1]
set spacers [lindex [lsearch -inline $database {spacers *}] 1]
set power [lines_of $work/power_netlist.rpt]
set linked [lindex [lsearch -inline $power {instances *}] 1]
set open [lindex [lsearch -inline $power {supply pins unconnected *}] end]
set supply_nets [lsearch -all -inline $power {net *}]
set ports_joined [llength [lmap line $supply_nets { if {[lindex $line 2] > 0 && [lindex $line 3] == 1} { set line } else continue }]]
verdict [expr {$cells ne "" && $linked eq $cells && $open eq "0" && $ports_joined == 2}] \
  netlist/supplies "$linked cells linked of $cells in the layout, $open supply pins open; [join $supply_nets {, }]"
foreach corner $corners {
  set flat [lines_of $work/flat_$corner.rpt]
  set timed [lindex [lsearch -inline $flat {instances *}] 1]
  verdict [expr {$cells ne "" && $spacers ne "" && $timed == $cells - $spacers}] netlist/$corner \
    "$timed cells timed, $cells in the layout less $spacers fill and decap cells"
}

# parasitics
foreach corner $corners {
  set annotation [lines_of $work/annotation_$corner.rpt]
  set missing [lsearch -all -inline -regexp $annotation {^Found [1-9]}]
  verdict [expr {[llength [lsearch -all $annotation {Found 0 *}]] == 2 && ![llength $missing]}] spef/$corner [join $annotation {; }]
}

# constraints
# Each mode has a file for each corner, written with that corner alone loaded,
# its port delays as numbers against the corner's mean clock arrival. Read back
# alone on the flat netlist, its worst setup and hold slack must be met, since a
# top-level owner times the block with it.
foreach mode $modes {
  foreach corner $corners {
    set view ${mode}_$corner
    set sdc [join [lines_of $views/fseq_$view.sdc] \n]
    set helpers [regexp -all -line {^\s*source\s|at_mean_arrival|mean_clock_arrival|/opt/} $sdc]
    verdict [expr {[string length $sdc] > 0 && $helpers == 0}] sdc/$mode/$corner/alone "$helpers lines source a file or call a helper"

    set warnings [lsearch -all -inline -regexp [lines_of $work/sdc_$view.log] {\[(WARNING|ERROR) }]
    set gaps [lsearch -all -inline -not -exact [lines_of $work/check_setup_$view.rpt] {}]
    verdict [expr {![llength $warnings] && ![llength $gaps]}] sdc/$mode/$corner/read \
      "[llength $warnings] warnings [lrange $warnings 0 2], [llength $gaps] check_setup lines [lrange $gaps 0 2]"
    set written [lines_of $work/constraints_$view.rpt]
    set means [lsearch -inline $written "mean *"]
    set after [lsearch -inline [lines_of $work/sdc_$view.rpt] "slack $corner *"]
    verdict [expr {[llength $means] == 7 && [lindex $means 6] > 0}] sdc/$mode/$corner/budgets \
      "[expr {[llength $means] == 7 ? "[lindex $means 6] port delays written against the mean clock arrival of clk [lindex $means 2] ns and reg_clk [lindex $means 4] ns" : "no port delays written"}]"
    if {[llength $after] != 6 || ![string is double -strict [lindex $after 3]] || ![string is double -strict [lindex $after 5]]} {
      verdict 0 sdc/$mode/$corner/met "unread slack line '$after'"
      continue
    }
    set met [expr {[lindex $after 3] >= 0.0 && [lindex $after 5] >= 0.0}]
    verdict $met sdc/$mode/$corner/met "worst setup [lindex $after 3] ns, worst hold [lindex $after 5] ns"
  }
}

# timing model against the flat layout
# The model's tables are read between their load points, and the outputs carry
# 20 fF, so a path may differ from flat timing by a few ps.
set tolerance [expr {$tolerance_ps / 1000.0}]
foreach corner $corners {
  set liberty [join [lines_of $views/fseq_$corner.lib] \n]
  set leakage [regexp {cell_leakage_power\s*:\s*[\d.]+} $liberty]
  set area [regexp {\n\s*area\s*:\s*[\d.]+} $liberty]
  set trees [regexp -all {timing_type\s*:\s*(min|max)_clock_tree_path} $liberty]
  verdict [expr {$leakage && $area && $trees == 4}] model/$corner/cell \
    "area [expr {$area ? "given" : "missing"}], leakage [expr {$leakage ? "given" : "missing"}], $trees clock tree delays (min and max of two clocks)"

  set flat {}
  foreach line [lsearch -all -inline [lines_of $work/flat_$corner.rpt] {path *}] { dict set flat [lrange $line 1 2] [lindex $line 3] }
  set model {}
  foreach line [lsearch -all -inline [lines_of $work/model_$corner.rpt] {path *}] { dict set model [lrange $line 1 2] [lindex $line 3] }
  set largest 0.0
  set worst ""
  set within 0
  foreach key [lsort -unique [concat [dict keys $flat] [dict keys $model]]] {
    lassign $key port check
    if {![dict exists $flat $key] || ![dict exists $model $key]} {
      verdict 0 model/$corner/$port/$check "timed only [expr {[dict exists $flat $key] ? "flat" : "in the model"}]"
      continue
    }
    set difference [expr {[dict get $model $key] - [dict get $flat $key]}]
    if {abs($difference) > $tolerance} {
      verdict 0 model/$corner/$port/$check \
        [format "model %+.4f ns, flat %+.4f ns, %+.1f ps" [dict get $model $key] [dict get $flat $key] [expr {$difference * 1000}]]
      continue
    }
    incr within
    if {abs($difference) >= $largest} {
      set largest [expr {abs($difference)}]
      set worst "$port $check"
    }
  }
  verdict [expr {$within > 0}] model/$corner/paths \
    [format "%d of %d port paths within %s ps of flat timing, largest %.1f ps (%s)" $within [dict size $flat] $tolerance_ps [expr {$largest * 1000}] $worst]
}

puts "views: $failures failed, tolerance $tolerance_ps ps"
exit [expr {$failures > 0}]
