# the spliced DEF as the layout's database
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] { read_lef $lef }
read_def $::env(ECO_DEF)
write_db $::env(ECO_ODB)
