# DEF of a saved step, for checks that read the layout in another tool: ODB_FILE, DEF_FILE

read_db $::env(ODB_FILE)
write_def $::env(DEF_FILE)
