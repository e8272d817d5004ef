# Abstract LEF of a saved step, outline, pins and blocked layers only: ODB_FILE, LEF_FILE

read_db $::env(ODB_FILE)
write_abstract_lef -bloat_occupied_layers $::env(LEF_FILE)
