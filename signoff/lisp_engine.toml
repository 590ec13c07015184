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
reason = "the zero field 58:56 of the punt record (Interface, Punt record), driven by a tie cell in the partition"

[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]"]
reason = "APB addresses are byte addresses of 32-bit registers, so bits 1:0 are ignored (Interface, APB3 registers)"

[[crossing]]
scheme = "static"
from = ["g_pipe[*].u_pipe.hdr_data"]
to = ["hdr_data"]
reason = "header record bits that a tie cell drives inside the partition (its [[allow]] constant outputs), constant for every action; the partition's views give them a constant function and no arc"
