read_db $::env(IN)
source [file dirname [info script]]/load_timing.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUT)
