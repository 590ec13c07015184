yosys -import

set design $::env(DESIGN)
set period_ps $::env(CLOCK_PERIOD_PS)
set out_dir $::env(OUT_DIR)
set report_dir $::env(REPORT_DIR)
source $::env(KIT_TCL)

# restricted views at the slow corner, lvt first
set mapping_libs {}
foreach flavour {LVT RVT SLVT} {
  foreach lib $kit_libs(SS) {
    if {[string match "*_${flavour}_*" [file tail $lib]]} {
      lappend mapping_libs $lib
    }
  }
}
set seq_lib [lsearch -inline -glob $mapping_libs "*SEQ_LVT_SS*"]

foreach lib $mapping_libs {
  read_liberty -lib $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty -lib $lib
}

# elaborate
set slang_args [list -D SYNTHESIS --top $design --ignore-assertions --no-implicit-memories]
foreach module $::env(BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
# keep_hierarchy modules hold registers that must not be merged, such as the top's reset stages in each channel;
# read_slang keeps module boundaries only on request, and synth -flatten then keeps just those modules
if {[info exists ::env(SLANG_KEEP_HIERARCHY)] && $::env(SLANG_KEEP_HIERARCHY) ne ""} {
  lappend slang_args --keep-hierarchy
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $design

# generic synthesis
synth -top $design -flatten -noabc
opt_clean -purge
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

# flops
# DFFHQx4 has no scan twin, so only the DFFHQN flops may be chosen
dfflibmap -liberty $seq_lib -dont_use *DFFHQx4* -dont_use *DFFLQ*
opt

# logic
# no adder map: with HAxp5 withdrawn, extracted full adders only lengthen the carry chains
setundef -zero
set constraints [file join $out_dir abc.constr]
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle
# map for delay: at SS the default script left the checksum and CRC trees 130 ps long before wires
set script [file join $out_dir abc.script]
set handle [open $script w]
puts $handle "strash\ndch\nmap -B 0.9\ntopo\nstime -c\nbuffer -c\nupsize -c\ndnsize -c"
close $handle
set abc_args [list -D $period_ps -constr $constraints -script $script]
foreach lib $mapping_libs {
  lappend abc_args -liberty $lib
}
abc {*}$abc_args
opt_clean -purge

# constants and feedthroughs
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
splitnets
opt_clean -purge

check -assert -mapped
set stat_args {}
foreach lib [concat $mapping_libs $::env(SYNTH_MACRO_LIBS)] {
  lappend stat_args -liberty $lib
}
tee -o [file join $report_dir synth_stat.txt] stat {*}$stat_args
set netlist [file join $out_dir 1_synth.v]
write_verilog -noattr -noexpr -nohex -nodec $netlist

# black boxes keep their default parameters on the instance, which OpenSTA cannot read, so drop them
if {[llength $::env(BLACKBOXES)] > 0} {
  set handle [open $netlist]
  set text [read $handle]
  close $handle
  foreach module $::env(BLACKBOXES) {
    regsub -all "\n(\\s*)$module #\\((?:\[^()\]|\\(\[^()\]*\\))*\\)" $text "\n\\1$module" text
  }
  set handle [open $netlist w]
  puts -nonewline $handle $text
  close $handle
}
