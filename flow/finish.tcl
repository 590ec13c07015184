read_db $::env(IN)

# fill every row, taps stay
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# a net named like an instance does not read back from Verilog, so such nets take a suffix
set block [ord::get_db_block]
set instances {}
foreach inst [$block getInsts] {
  dict set instances [$inst getName] 1
}
set renamed 0
foreach net [$block getNets] {
  if {[dict exists $instances [$net getName]]} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "finish: $renamed nets renamed apart from instances"

# database, DEF and netlist before extraction, which drops the router's patches
write_db $::env(OUT)
write_def $::env(OUT_DEF)
write_verilog -remove_cells $::env(FILL_CELLS) $::env(OUT_NETLIST)
