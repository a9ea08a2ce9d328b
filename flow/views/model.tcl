set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner $::env(VIEWS_CORNER)
array set stdcell {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set memory_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

# one corner a session
# With several corners loaded, the fast model takes the slow corner's
# clock-to-output, which hides hold misses at the top.
define_corners $corner
read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$stdcell($corner).lib
foreach memory {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty -corner $corner $kit/sg13g2_sram/lib/${memory}_$memory_corner($corner).lib
}
read_db $::env(LAYOUT_DATABASE)
read_spef -corner $corner $::env(VIEWS_SPEF)

# functional mode as sign-off reads it, scan enable held low
# The constraints are a copy without set_driving_cell, because the model would
# count the clock port's driving cell into every arc.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

set liberty $::env(VIEWS_LIBERTY)
write_timing_model -library_name fseq_$corner -cell_name fseq $liberty

# leakage
# The model has the cells' area but no leakage, so the design's total leakage
# at this corner is added to the cell in the library's unit.
with_output_to_variable power { report_power -format json -digits 6 }
if {![regexp {"Total":\s*\{[^\}]*"leakage":\s*([-0-9.eE+]+)} $power -> leakage]} {
  error "no total leakage in the power report"
}
set channel [open $liberty]
set text [read $channel]
close $channel
array set watts {fW 1e-15 pW 1e-12 nW 1e-9 uW 1e-6 mW 1e-3 W 1.0}
if {![regexp {leakage_power_unit\s*:\s*"?1(fW|pW|nW|uW|mW|W)"?\s*;} $text -> unit]} {
  error "no leakage_power_unit in $liberty"
}
set value [format %.1f [expr {$leakage / $watts($unit)}]]
if {[regsub {(cell\s*\(\s*"?fseq"?\s*\)\s*\{\n(\s*)area\s*:[^;]*;\n)} $text "\\1\\2cell_leakage_power : $value;\n" text] != 1} {
  error "no area line of cell fseq in $liberty"
}
set channel [open $liberty w]
puts -nonewline $channel $text
close $channel
puts [format "model: %s, leakage %.3f uW" $liberty [expr {$leakage * 1e6}]]
