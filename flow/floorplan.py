import importlib
import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from floorplan_common import dbu  # noqa: E402
from scan import swap_to_scan  # noqa: E402

env = os.environ
flow_dir = os.path.dirname(os.path.abspath(__file__))
tech = Tech()
design = Design(tech)


def tcl(command):
    design.evalTclString(command)


tcl(f"source {flow_dir}/load.tcl")
tcl(f"source {flow_dir}/load_timing.tcl")
design.readVerilog(env["NETLIST"])
design.link(env["DESIGN"])
block = design.getBlock()
db = block.getDataBase()

# outline
width = float(env["CORE_WIDTH"])
height = float(env["CORE_HEIGHT"])
margin_x = float(env["CORE_MARGIN_X"])
margin_y = float(env["CORE_MARGIN_Y"])
tcl(f"initialize_floorplan -site asap7sc7p5t -die_area {{0 0 {width} {height}}} "
    f"-core_area {{{margin_x} {margin_y} {width - margin_x} {height - margin_y}}}")
tcl(f"source {env['PLATFORM_DIR']}/openRoad/make_tracks.tcl")
site_width = block.getRows()[0].getSite().getWidth()

# scan flops
swapped, kept, asynchronous = swap_to_scan(db, block, "scan_en", env.get("SCAN_EXCLUDE", ""))
print(f"floorplan: {swapped} flops swapped to scan flops, {asynchronous} asynchronous-reset flops kept")
for name in kept:
    print(f"floorplan: synchroniser flop kept: {name}")

# macros, keep-outs and pins
layout = importlib.import_module(env["FLOORPLAN_MODULE"])
layout.build(design, block, site_width)

# taps
# rows end at the pin keep-outs, so that no endcap lands inside one
halo_y = float(env.get("MACRO_HALO", "1.0"))
halo_x = max(halo_y, float(env.get("PIN_HALO", "0")))
tcl(f"tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L "
    f"-halo_width_x {halo_x} -halo_width_y {halo_y}")

# power grid
tcl(f"source {env['PDN_TCL']}")
tcl("check_power_grid -net VDD")
tcl("check_power_grid -net VSS")

design.writeDb(env["OUT"])
