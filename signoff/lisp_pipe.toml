include = "signoff/lisp_pipe.limits.toml"
design = "designs/lisp_pipe.json"

[files]
synth = "build/lisp_pipe/1_synth.v"
odb = "build/lisp_pipe/6_final.odb"
gds = "build/lisp_pipe/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/lisp_pipe.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/lisp_pipe.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched during layout; the RTL ties scan_out low"

# partition port budgets, derived from the top's where the partition's SDC sets them
# scan_en and test_mode are held by case analysis in both modes, so they have no budget here
[[timing.port]]
name = ["desc_*"]
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.475]

[[timing.port]]
name = ["hdr_*"]
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.430]

[[timing.port]]
name = ["rst_n", "upd_*", "punt_*", "cfg_*", "stat_*", "pipe_id*"]
modes = ["func"]
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.250]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.520]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
