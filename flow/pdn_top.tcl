add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails in the regions and channels, M5 straps to reach them, M8 and M9 mesh for the bumps
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 0.3
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 25.0 -offset 5.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 50.0 -offset 10.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# via pitches that the deck accepts on the upper cuts
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# partitions: their M5 supply pins join the M8 mesh through via stacks
define_pdn_grid -name partition -voltage_domains CORE -macro -cells lisp_pipe -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid partition -layers {M5 M8} -cut_pitch {0.34 0.08}

pdngen
