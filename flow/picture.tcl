set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

# The grid's generated vias have no rule in the technology LEF, so they are
# passed over here.
read_def -continue_on_errors $::env(LAYOUT_DEF)

# Supply and signal wiring and the fill cells are hidden, so that the macros
# and the placed cells show.
save_image -width 1600 \
  -display_option {"Nets/Power" false} \
  -display_option {"Nets/Ground" false} \
  -display_option {"Shape Types/Routing/Segments" false} \
  -display_option {"Shape Types/Routing/Vias" false} \
  -display_option {"Instances/Physical/Fill cell" false} \
  $::env(LAYOUT_PICTURE)
