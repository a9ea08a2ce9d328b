# slew at the macro and clock gate clock pins, and each macro clock against
# the earliest of its capture registers, at the corner CORNER
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
array set lib {typ typ_1p20V_25C slow slow_1p08V_125C fast fast_1p32V_m40C}
array set mem {typ typ_1p20V_25C slow slow_1p08V_125C fast fast_1p32V_m55C}
set c $::env(CORNER)
read_liberty $platform/lib/sg13g2_stdcell_$lib($c).lib
foreach m {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} { read_liberty $kit/sg13g2_sram/lib/${m}_$mem($c).lib }
read_db $::env(LAYOUT_DATABASE)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/func.sdc
read_spef $::env(LAYOUT_SPEF)
set block [ord::get_db_block]
set macro_slew 0
set gate_slew 0
set worst_gap -1e9
set gates 0
set macros 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    foreach pin {A_CLK B_CLK} {
      set p [get_pins -quiet [$inst getName]/$pin]
      if {$p eq ""} continue
      incr macros
      set macro_slew [expr {max($macro_slew, [get_property $p slew_max])}]
      set arrival [get_property $p arrival_max_rise]
      # capture registers of this memory's wrapper
      set parent [join [lrange [split [$inst getName] .] 0 end-1] .]
      set least 1e9
      foreach r [get_cells -quiet "${parent}.*rdata*"] {
        set cp [get_pins -quiet [get_full_name $r]/CLK]
        if {$cp ne ""} { set least [expr {min($least, [get_property $cp arrival_max_rise])}] }
      }
      if {$least < 1e9} { set worst_gap [expr {max($worst_gap, $arrival - $least)}] }
    }
  } elseif {[string match sg13g2_slgcp* $master]} {
    incr gates
    set p [get_pins [$inst getName]/CLK]
    set gate_slew [expr {max($gate_slew, [get_property $p slew_max])}]
  }
}
puts [format "corner %s: %d macro clock pins, worst slew %.3f ns; %d clock gate CLK pins, worst slew %.3f ns; macro clock later than its earliest capture register by at most %.3f ns" $c $macros $macro_slew $gates $gate_slew $worst_gap]
