include = ["signoff/lisp_engine.limits.toml", "signoff/lisp_engine.bumps.toml"]
design = "design.json"
# the top holds eight partitions and about 90,000 cells of its own, so each tool gets three times its usual time
patience = 3

[files]
synth = "build/lisp_engine/1_synth.v"
odb = "build/lisp_engine/6_final.odb"
gds = "build/lisp_engine/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/lisp_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/lisp_engine.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "lisp_pipe"
lef = "build/lisp_pipe/lisp_pipe.lef"
gds = "build/lisp_pipe/6_final.gds"
lib = { slow = "build/lisp_pipe/lisp_pipe_SS.lib", typical = "build/lisp_pipe/lisp_pipe_TT.lib", fast = "build/lisp_pipe/lisp_pipe_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched during layout"

# crossings, by the register names of the flattened netlist
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_rst_n"]
modes = ["func"]
reason = "asserted asynchronously, released through the two-flop reset synchroniser of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["image_req_reg", "stat_req_reg"]
reason = "configuration and status requests into clk, levels held until acknowledged"

[[crossing]]
scheme = "synchroniser"
from = ["image_ack_reg", "stat_ack_reg", "u_core_reset_sync.stage2_reg"]
reason = "acknowledges and the synchronised core reset into apb_clk, levels held until seen"

[[crossing]]
scheme = "qualified"
from = ["image_hold*", "stat_addr*", "stat_data*"]
reason = "held data of the two handshakes, captured only under the synchronised request or acknowledge"

# the SRAMs lie inside the partitions, whose power comes from their own sign-off run with the SRAM powers at full rate
# (signoff/lisp_pipe.toml), so the top lists none

[[allow]]
what = "constant_output"
names = ["punt_data[56]", "punt_data[57]", "punt_data[58]"]
reason = "the zero field 58:56 of the punt record (Interface, Punt record), a constant of the top: it drops bits 58:56 of each partition's record and the punt path drives 3'b000 in their place"

[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]"]
reason = "APB addresses are byte addresses of 32-bit registers, so bits 1:0 are ignored (Interface, APB3 registers)"

[[crossing]]
scheme = "static"
from = ["g_pipe[*].u_pipe.hdr_data[56]", "g_pipe[*].u_pipe.hdr_data[57]", "g_pipe[*].u_pipe.hdr_data[58]", "g_pipe[*].u_pipe.hdr_data[60]", "g_pipe[*].u_pipe.hdr_data[61]", "g_pipe[*].u_pipe.hdr_data[64]", "g_pipe[*].u_pipe.hdr_data[65]", "g_pipe[*].u_pipe.hdr_data[66]", "g_pipe[*].u_pipe.hdr_data[67]", "g_pipe[*].u_pipe.hdr_data[68]", "g_pipe[*].u_pipe.hdr_data[69]", "g_pipe[*].u_pipe.hdr_data[70]", "g_pipe[*].u_pipe.hdr_data[71]", "g_pipe[*].u_pipe.hdr_data[72]", "g_pipe[*].u_pipe.hdr_data[73]", "g_pipe[*].u_pipe.hdr_data[74]", "g_pipe[*].u_pipe.hdr_data[75]", "g_pipe[*].u_pipe.hdr_data[76]", "g_pipe[*].u_pipe.hdr_data[77]", "g_pipe[*].u_pipe.hdr_data[78]", "g_pipe[*].u_pipe.hdr_data[79]", "g_pipe[*].u_pipe.hdr_data[209]", "g_pipe[*].u_pipe.hdr_data[210]", "g_pipe[*].u_pipe.hdr_data[211]", "g_pipe[*].u_pipe.hdr_data[213]", "g_pipe[*].u_pipe.hdr_data[214]", "g_pipe[*].u_pipe.hdr_data[215]", "g_pipe[*].u_pipe.hdr_data[224]", "g_pipe[*].u_pipe.hdr_data[225]", "g_pipe[*].u_pipe.hdr_data[226]", "g_pipe[*].u_pipe.hdr_data[227]", "g_pipe[*].u_pipe.hdr_data[228]", "g_pipe[*].u_pipe.hdr_data[229]", "g_pipe[*].u_pipe.hdr_data[230]", "g_pipe[*].u_pipe.hdr_data[231]", "g_pipe[*].u_pipe.hdr_data[232]", "g_pipe[*].u_pipe.hdr_data[233]", "g_pipe[*].u_pipe.hdr_data[234]", "g_pipe[*].u_pipe.hdr_data[235]", "g_pipe[*].u_pipe.hdr_data[236]", "g_pipe[*].u_pipe.hdr_data[237]", "g_pipe[*].u_pipe.hdr_data[239]", "g_pipe[*].u_pipe.hdr_data[240]", "g_pipe[*].u_pipe.hdr_data[241]", "g_pipe[*].u_pipe.hdr_data[242]", "g_pipe[*].u_pipe.hdr_data[243]", "g_pipe[*].u_pipe.hdr_data[244]", "g_pipe[*].u_pipe.hdr_data[245]", "g_pipe[*].u_pipe.hdr_data[246]", "g_pipe[*].u_pipe.hdr_data[247]", "g_pipe[*].u_pipe.hdr_data[248]", "g_pipe[*].u_pipe.hdr_data[249]", "g_pipe[*].u_pipe.hdr_data[250]", "g_pipe[*].u_pipe.hdr_data[251]", "g_pipe[*].u_pipe.hdr_data[252]", "g_pipe[*].u_pipe.hdr_data[253]", "g_pipe[*].u_pipe.hdr_data[254]", "g_pipe[*].u_pipe.hdr_data[255]", "g_pipe[*].u_pipe.hdr_data[272]", "g_pipe[*].u_pipe.hdr_data[273]", "g_pipe[*].u_pipe.hdr_data[274]", "g_pipe[*].u_pipe.hdr_data[275]", "g_pipe[*].u_pipe.hdr_data[276]", "g_pipe[*].u_pipe.hdr_data[277]", "g_pipe[*].u_pipe.hdr_data[278]", "g_pipe[*].u_pipe.hdr_data[279]", "g_pipe[*].u_pipe.hdr_data[281]", "g_pipe[*].u_pipe.hdr_data[283]", "g_pipe[*].u_pipe.hdr_data[284]", "g_pipe[*].u_pipe.hdr_data[285]", "g_pipe[*].u_pipe.hdr_data[287]", "g_pipe[*].u_pipe.hdr_data[290]", "g_pipe[*].u_pipe.hdr_data[291]", "g_pipe[*].u_pipe.hdr_data[292]", "g_pipe[*].u_pipe.hdr_data[293]", "g_pipe[*].u_pipe.hdr_data[294]", "g_pipe[*].u_pipe.hdr_data[295]", "g_pipe[*].u_pipe.hdr_data[296]", "g_pipe[*].u_pipe.hdr_data[297]", "g_pipe[*].u_pipe.hdr_data[298]", "g_pipe[*].u_pipe.hdr_data[299]", "g_pipe[*].u_pipe.hdr_data[300]", "g_pipe[*].u_pipe.hdr_data[301]"]
to = ["hdr_data"]
reason = "the 83 header record bits of each partition that a tie cell drives inside it, the [[allow]] constant outputs of signoff/lisp_pipe.toml (Interface, Header record): zero for every action, so the partition's views give them a constant function and no arc"
