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

# fields that the specification fixes, so synthesis ties them
[[allow]]
what = "constant_output"
names = ["hdr_data[56]", "hdr_data[57]", "hdr_data[58]", "hdr_data[60]", "hdr_data[61]", "hdr_data[64]", "hdr_data[65]", "hdr_data[66]", "hdr_data[67]", "hdr_data[68]", "hdr_data[69]", "hdr_data[70]", "hdr_data[71]", "hdr_data[72]", "hdr_data[73]", "hdr_data[74]", "hdr_data[75]", "hdr_data[76]", "hdr_data[77]", "hdr_data[78]", "hdr_data[79]", "hdr_data[209]", "hdr_data[210]", "hdr_data[211]", "hdr_data[213]", "hdr_data[214]", "hdr_data[215]", "hdr_data[224]", "hdr_data[225]", "hdr_data[226]", "hdr_data[227]", "hdr_data[228]", "hdr_data[229]", "hdr_data[230]", "hdr_data[231]", "hdr_data[232]", "hdr_data[233]", "hdr_data[234]", "hdr_data[235]", "hdr_data[236]", "hdr_data[237]", "hdr_data[239]", "hdr_data[240]", "hdr_data[241]", "hdr_data[242]", "hdr_data[243]", "hdr_data[244]", "hdr_data[245]", "hdr_data[246]", "hdr_data[247]", "hdr_data[248]", "hdr_data[249]", "hdr_data[250]", "hdr_data[251]", "hdr_data[252]", "hdr_data[253]", "hdr_data[254]", "hdr_data[255]", "hdr_data[272]", "hdr_data[273]", "hdr_data[274]", "hdr_data[275]", "hdr_data[276]", "hdr_data[277]", "hdr_data[278]", "hdr_data[279]", "hdr_data[281]", "hdr_data[283]", "hdr_data[284]", "hdr_data[285]", "hdr_data[287]", "hdr_data[290]", "hdr_data[291]", "hdr_data[292]", "hdr_data[293]", "hdr_data[294]", "hdr_data[295]", "hdr_data[296]", "hdr_data[297]", "hdr_data[298]", "hdr_data[299]", "hdr_data[300]", "hdr_data[301]"]
reason = "header record bits that are zero for every action (Interface, Header record): the zero field 301:290, the zero bits of 0x4500 in 287:272, identification 255:240, the zero bits of 0x4000 in 239:224, the zero bits of protocol 17 in 215:208, the UDP checksum 79:64 and the zero bits of the LISP flags 0xC8 in 63:56"

[[allow]]
what = "constant_output"
names = ["punt_data[56]", "punt_data[57]", "punt_data[58]"]
reason = "the zero field 58:56 of the punt record (Interface, Punt record)"

[[allow]]
what = "unread_input"
names = ["upd_data[128]", "upd_data[129]", "upd_data[130]", "upd_data[131]", "upd_data[132]", "upd_data[133]", "upd_data[134]", "upd_data[135]", "upd_data[136]", "upd_data[137]", "upd_data[138]", "upd_data[139]", "upd_data[140]", "upd_data[141]", "upd_data[142]", "upd_data[143]", "upd_data[144]", "upd_data[145]", "upd_data[146]"]
reason = "the reserved field 146:128 of an update word, written as zero and not read (Interface, Update words)"
