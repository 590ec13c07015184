read_db $::env(IN)

# fill every row, taps stay
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# database, DEF and netlist before extraction, which drops the router's patches
write_db $::env(OUT)
write_def $::env(OUT_DEF)
write_verilog -remove_cells $::env(FILL_CELLS) $::env(OUT_NETLIST)
