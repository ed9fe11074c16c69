read_db $::env(WEAK_GRID_DATABASE)
write_def $::env(WEAK_GRID_DEF)
