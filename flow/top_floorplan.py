import os
import re

from floorplan_common import distribute_pins, dbu, place_macro, ports


def setting(name):
    return float(os.environ[name])


def pipe_index(inst):
    match = re.search(r"g_pipe\\?\[(\d+)\\?\]", inst.getName())
    if not match:
        raise SystemExit(f"floorplan: no pipe index in {inst.getName()}")
    return int(match.group(1))


def place_partitions(block, site_width):
    die = block.getDieArea()
    pipes = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "lisp_pipe"), key=pipe_index)
    if len(pipes) != int(setting("PIPES")):
        raise SystemExit(f"floorplan: expected {int(setting('PIPES'))} partitions, found {len(pipes)}")
    height = pipes[0].getMaster().getHeight()
    channel = dbu(block, setting("CHANNEL"))
    top = die.yMax() - dbu(block, setting("NORTH_REGION"))
    x = die.xMin() + dbu(block, setting("EDGE_STRIP"))
    spans = []
    # pipe 0 at the north; snapping moves each partition down, never into the region above it
    for index, inst in enumerate(pipes):
        y = top - height - index * (height + channel)
        place_macro(block, inst, x, y, "R0", site_width, direction=-1)
        box = inst.getBBox()
        spans.append((box.yMin(), box.yMax()))
    return spans


def pipe_bits(names, pipe, width):
    selected = []
    for name in names:
        match = re.search(r"\[(\d+)\]$", name)
        if match and int(match.group(1)) // width == pipe:
            selected.append(name)
    return selected


def place_pins(block, spans):
    die = block.getDieArea()
    depth = dbu(block, 0.3)
    margin = dbu(block, 2)
    scan_in = ports(block, r"^scan_in\[")
    scan_out = ports(block, r"^scan_out\[")
    used = set()
    for pipe, (low, high) in enumerate(spans):
        west = (pipe_bits(ports(block, r"^desc_(valid|ready)\["), pipe, 1) + pipe_bits(ports(block, r"^desc_data\["), pipe, 160)
                + pipe_bits(scan_in, pipe, 16))
        east = (pipe_bits(ports(block, r"^hdr_(valid|ready)\["), pipe, 1) + pipe_bits(ports(block, r"^hdr_data\["), pipe, 320)
                + pipe_bits(scan_out, pipe, 16))
        distribute_pins(block, west, "west", "M4", low + margin, high - margin, depth)
        distribute_pins(block, east, "east", "M4", low + margin, high - margin, depth)
        used |= set(west) | set(east)

    # the top's own chains enter north and leave south, beside the pass-through bus
    south = ports(block, r"^pt_out\[") + [name for name in scan_out if name not in used]
    north = [name for name in ports(block, r".") if name not in used and name not in south]
    distribute_pins(block, north, "north", "M5", die.xMin() + margin, die.xMax() - margin, depth)
    distribute_pins(block, south, "south", "M5", die.xMin() + margin, die.xMax() - margin, depth)


def build(design, block, site_width):
    spans = place_partitions(block, site_width)
    place_pins(block, spans)
