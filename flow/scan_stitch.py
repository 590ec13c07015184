import math
import os
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from floorplan_common import dbu, microns, ports  # noqa: E402

SCAN_FLOP = re.compile(r"^SDFHx\d_ASAP7_75t_[LR]$")
env = os.environ
tech = Tech()
design = Design(tech)
design.readDb(env["IN"])
block = design.getBlock()
db = block.getDataBase()


def tcl(command):
    design.evalTclString(command)


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def output_net(inst, pin):
    iterm = inst.findITerm(pin)
    net = iterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, f"{inst.getName()}_{pin.lower()}_scan")
        iterm.connect(net)
    return net


# scan-in ties from global placement
ties = [inst for inst in block.getInsts() if inst.getName().startswith("scan_tie_")]
for inst in ties:
    net = inst.findITerm("L").getNet()
    for iterm in list(net.getITerms()):
        iterm.disconnect()
    odb.dbInst_destroy(inst)
    odb.dbNet_destroy(net)
print(f"scan_stitch: {len(ties)} scan-in ties removed")

# chains by clock domain and band
# SCAN_DOMAINS names each clock port with the scan port bits of its chains, as "clk:0-15" or
# "clk:128-147 apb_clk:148-151"; a flop belongs to the clock port that its clock pin traces back to.
limit = int(env["SCAN_CHAIN_MAX"])
column = dbu(block, float(env["SCAN_COLUMN"]))
domains = []
for item in env["SCAN_DOMAINS"].split():
    clock, bits = item.split(":")
    low, high = (int(value) for value in bits.split("-"))
    domains.append((clock, list(range(low, high + 1))))
if sum(len(bits) for _, bits in domains) != int(env["SCAN_CHAINS"]):
    raise SystemExit(f"scan_stitch: SCAN_DOMAINS {env['SCAN_DOMAINS']} does not give {env['SCAN_CHAINS']} chains")


def clock_root(inst):
    """The clock port behind a flop's clock pin, through clock gates, buffers and inverters."""
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        bterms = list(net.getBTerms())
        if bterms:
            return bterms[0].getName()
        driver = net.getFirstOutput()
        if driver is None:
            return None
        source = driver.getInst()
        pin = source.findITerm("CLK") or source.findITerm("A")
        if pin is None:
            return None
        net = pin.getNet()
    return None


flops = [inst for inst in block.getInsts() if SCAN_FLOP.match(inst.getMaster().getName())]
unplaced = [inst.getName() for inst in flops if not inst.isPlaced()]
if unplaced:
    raise SystemExit(f"scan_stitch: {len(unplaced)} scan flops are not placed, first {unplaced[:3]}")
by_clock = {clock: [] for clock, _ in domains}
strays = []
for inst in flops:
    root = clock_root(inst)
    if root in by_clock:
        by_clock[root].append(inst)
    else:
        strays.append((inst.getName(), root))
if strays:
    raise SystemExit(f"scan_stitch: {len(strays)} scan flops on no listed clock, first {strays[:3]}")

# SCAN_WALK "bands" (the default) gives horizontal bands that enter west and leave east, beside a partition's
# ports; "stripes" gives vertical stripes that enter at the north edge and leave at the south edge, as the top's ports do
walk_style = env.get("SCAN_WALK", "bands")
if walk_style not in ("bands", "stripes"):
    raise SystemExit(f"scan_stitch: SCAN_WALK {walk_style} is neither bands nor stripes")
core = block.getCoreArea()
blocks = [inst.getBBox().yMin() for inst in block.getInsts() if inst.getMaster().getType() == "BLOCK"
          and not inst.getMaster().getName().startswith("fakeram")]
south_limit = min(blocks) if blocks else core.yMin()


def split(items, count):
    """Slices of equal size, in order."""
    slices, start = [], 0
    for index in range(count):
        size = len(items) // count + (1 if index < len(items) % count else 0)
        slices.append(items[start:start + size])
        start += size
    return slices


all_in = ports(block, r"^scan_in\[")
all_out = ports(block, r"^scan_out\[")
bands = []
scan_in = []
scan_out = []
for clock, bits in domains:
    members = by_clock[clock]
    chains = len(bits)
    if math.ceil(len(members) / chains) > limit:
        raise SystemExit(f"scan_stitch: {len(members)} flops on {clock} do not fit {chains} chains of {limit}")
    if len(members) < chains:
        raise SystemExit(f"scan_stitch: {len(members)} flops on {clock} for {chains} chains")
    if walk_style == "stripes":
        # stripes of equal flop count from west to east, each walked north to south in serpentine rows. the flops
        # south of the lowest block are shared out separately, so that every stripe ends beside the south edge.
        tail = [inst for inst in members if centre(inst)[1] < south_limit]
        rest = [inst for inst in members if centre(inst)[1] >= south_limit]
        rest.sort(key=lambda inst: (centre(inst)[0], -centre(inst)[1]))
        tail.sort(key=lambda inst: (centre(inst)[0], centre(inst)[1]))
        groups = [head + end for head, end in zip(split(rest, chains), split(tail, chains))]
    else:
        # bands of equal flop count from south to north, each walked west to east in serpentine columns
        members.sort(key=lambda inst: (centre(inst)[1], centre(inst)[0]))
        groups = split(members, chains)
    for group, bit in zip(groups, bits):
        if len(group) > limit:
            raise SystemExit(f"scan_stitch: chain {bit} has {len(group)} flops, over {limit}")
        bands.append(group)
        if f"scan_in[{bit}]" not in all_in or f"scan_out[{bit}]" not in all_out:
            raise SystemExit(f"scan_stitch: no scan_in[{bit}] or scan_out[{bit}] port")
        scan_in.append(f"scan_in[{bit}]")
        scan_out.append(f"scan_out[{bit}]")
    print(f"scan_stitch: {len(members)} flops on {clock} in chains {bits[0]} to {bits[-1]}")


def walk(band):
    if walk_style == "stripes":
        def key(inst):
            x, y = centre(inst)
            slot = (core.yMax() - y) // column
            return slot, x if slot % 2 == 0 else -x, -y
    else:
        def key(inst):
            x, y = centre(inst)
            slot = x // column
            return slot, y if slot % 2 == 0 else -y, x
    return sorted(band, key=key)


def remove_dead(net):
    """Remove the cells that drove only this net, back to the tie that held the RTL's constant."""
    if net.getBTerms() or any(not iterm.isOutputSignal() for iterm in net.getITerms()):
        return
    for iterm in list(net.getITerms()):
        inst = iterm.getInst()
        inputs = [pin.getNet() for pin in inst.getITerms()
                  if pin.isInputSignal() and pin.getSigType() == "SIGNAL" and pin.getNet() is not None]
        iterm.disconnect()
        for pin in list(inst.getITerms()):
            pin.disconnect()
        odb.dbInst_destroy(inst)
        for before in inputs:
            remove_dead(before)
    odb.dbNet_destroy(net)


buffer_master = db.findMaster("BUFx2_ASAP7_75t_L")
inverter_master = db.findMaster("INVx2_ASAP7_75t_L")
report = []
for index, band in enumerate(bands):
    order = walk(band)
    port_in = block.findBTerm(scan_in[index])
    net = port_in.getNet()
    if net is None:
        net = odb.dbNet_create(block, scan_in[index])
        port_in.connect(net)
    for inst in order:
        inst.findITerm("SI").connect(net)
        net = output_net(inst, "QN")

    # the chain inverts at every stage, so an odd chain ends in an inverter and every chain passes data unchanged
    port_out = block.findBTerm(scan_out[index])
    old = port_out.getNet()
    port_out.disconnect()
    if old is not None:
        remove_dead(old)
    out_name = scan_out[index] if block.findNet(scan_out[index]) is None else f"{scan_out[index]}_scan"
    out_net = odb.dbNet_create(block, out_name)
    port_out.connect(out_net)
    driver = odb.dbInst_create(block, inverter_master if len(order) % 2 else buffer_master, f"scan_out_driver_{index}")
    driver.findITerm("A").connect(net)
    driver.findITerm("Y").connect(out_net)
    last_x, last_y = centre(order[-1])
    driver.setLocation(min(last_x, core.xMax() - driver.getMaster().getWidth()), last_y)
    driver.setPlacementStatus("PLACED")
    # in a fenced floorplan the driver joins the fence of the chain's last flop
    if order[-1].getGroup() is not None:
        order[-1].getGroup().addInst(driver)

    first = order[0].getName()
    last = order[-1].getName()
    report.append((int(scan_in[index][8:-1]), len(order), "inverter" if len(order) % 2 else "buffer",
                   microns(block, min(centre(inst)[1] for inst in order)),
                   microns(block, max(centre(inst)[1] for inst in order)), first, last))

tcl("global_connect")
tcl("detailed_placement")
if design.evalTclString("expr {[catch {check_placement -verbose}] ? 0 : 1}") != "1":
    raise SystemExit("scan_stitch: the stitched placement is not legal (check_placement)")

with open(os.path.join(env["REPORT_DIR"], "3_3_scan_chains.txt"), "w") as handle:
    handle.write("chain length output band_y_low band_y_high first last\n")
    for row in report:
        handle.write("%d %d %s %.2f %.2f %s %s\n" % row)
for row in report:
    print("scan_stitch: chain %d: %d flops, %s at the output, band %.1f to %.1f um" % row[:5])
print(f"scan_stitch: {len(flops)} flops in {len(bands)} chains, longest {max(row[1] for row in report)}")

design.writeDb(env["OUT"])
tcl(f"write_verilog {env['NETLIST']}")
