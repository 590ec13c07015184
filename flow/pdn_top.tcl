add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, and M5 straps at the partition's pitch in the regions, channels and edge strips
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 0.3

# M8 mesh over the whole die
# each stack takes the full width of its M8 strap, so 0.6 um keeps the M6 landing under M6.W.2's 0.64 um. sign-off
# draws a partition's current at the middle of each of its M5 straps, and the pitch of 140/63 um puts that point of
# every partition midway between a VDD and a VSS strap, about 0.26 um from the edge of each
add_pdn_stripe -grid top -layer M8 -width 0.6 -spacing 0.511 -pitch 2.222 -offset 0.868

# M9 in a group of six straps a rail under each 50 um column of bumps
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.2 -pitch 50.0 -offset 2.44 \
  -nets {VDD VDD VDD VDD VDD VDD VSS VSS VSS VSS VSS VSS}

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# via pitches that the deck accepts on the upper cuts
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# partitions: their M5 supply pins join the M8 mesh through the same stacks
# a halo of 0.5 um: with 1.0 um, the first row of channel 1 lies 1.07 um above g_pipe[1]'s top edge, its M2 rail's
# stacks to M5 reached into the halo, and pdngen removed all 66 of them (PDN-0195), so that row's VDD read a drop of
# 50.7% in the sign-off run on the routed third pass (runs/lisp_engine_third_pass.rst); a scratch floorplan with
# 0.5 um removes none between M2 and M5. The cells keep their 1 um placement halo (MACRO_HALO)
define_pdn_grid -name partition -voltage_domains CORE -macro -cells lisp_pipe -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid partition -layers {M5 M8} -cut_pitch {0.34 0.08}

pdngen
