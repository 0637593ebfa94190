read_db $::env(BUILD)/place.odb
write_def $::env(BUILD)/place.def
