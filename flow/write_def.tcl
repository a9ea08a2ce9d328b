read_db $::env(LAYOUT_DATABASE)
write_def $::env(LAYOUT_DEF)
