import re

import odb

SCAN_TWIN = re.compile(r"^DFFHQNx([123])_ASAP7_75t_(L|R)$")
ASYNC_FLOP = re.compile(r"^DFFASRHQN")
PASS_CELL = re.compile(r"^(INV|BUF)x")


def driver_inst(net):
    if net is None:
        return None
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


def fed_by(inst, sources):
    """True if the flop's D comes from one of the sources, directly or through one inverter or buffer."""
    driver = driver_inst(inst.findITerm("D").getNet())
    if driver is None:
        return False
    if driver.getName() in sources:
        return True
    if PASS_CELL.match(driver.getMaster().getName()):
        before = driver_inst(driver.findITerm("A").getNet())
        return before is not None and before.getName() in sources
    return False


def swap_to_scan(db, block, scan_enable, exclude=""):
    """Replace each DFFHQN flop by the SDFH flop of its drive and flavour.

    Flops whose path matches exclude (synchroniser first stages) stay, and so
    do the flops that they feed. SE joins the scan enable port. SI stays open
    here and is tied low by region after global placement, until the chains
    are stitched. Both flops have QN only, so no inversion changes.
    """
    enable_net = block.findNet(scan_enable)
    if enable_net is None:
        raise SystemExit(f"scan: no net {scan_enable}")

    first_stages = {inst.getName() for inst in block.getInsts()
                    if exclude and re.search(exclude, inst.getName()) and inst.getMaster().getName().startswith("DFF")}
    second_stages = {inst.getName() for inst in block.getInsts()
                     if inst.getMaster().getName().startswith("DFF") and inst.getName() not in first_stages
                     and fed_by(inst, first_stages)}
    kept = first_stages | second_stages

    swapped, asynchronous = 0, 0
    for inst in list(block.getInsts()):
        master = inst.getMaster().getName()
        name = inst.getName()
        if ASYNC_FLOP.match(master):
            asynchronous += 1
            continue
        match = SCAN_TWIN.match(master)
        if not match or name in kept:
            continue
        target = db.findMaster(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}")
        connections = {}
        for iterm in inst.getITerms():
            if iterm.getNet() is not None and iterm.getSigType() not in ("POWER", "GROUND"):
                connections[iterm.getMTerm().getName()] = iterm.getNet()
        odb.dbInst_destroy(inst)
        scan_flop = odb.dbInst_create(block, target, name)
        for pin, net in connections.items():
            scan_flop.findITerm(pin).connect(net)
        scan_flop.findITerm("SE").connect(enable_net)
        swapped += 1

    leftover = [inst.getName() for inst in block.getInsts()
                if re.match(r"^DFF", inst.getMaster().getName()) and inst.getName() not in kept
                and not ASYNC_FLOP.match(inst.getMaster().getName())]
    if leftover:
        raise SystemExit(f"scan: {len(leftover)} flops without a scan twin, first {leftover[:5]}")
    return swapped, sorted(kept), asynchronous
