# the layout's DEF, which the held route reads (eco/held_route.tcl)
read_db $::env(ECO_ODB)
write_def $::env(ECO_DEF)
