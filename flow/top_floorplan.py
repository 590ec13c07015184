import collections
import os
import re
import sys

import odb

from floorplan_common import distribute_pins, dbu, microns, place_macro, ports

# logic fans out no further than this in the slices; larger nets are resets, enables and test pins
SLICE_FANOUT = 32
# logical channels of the two pass-through stages (plan channels 2 and 6)
PASS_THROUGH_FIRST = 1
PASS_THROUGH_SECOND = 3
# logical channel of the core reset synchroniser (plan channel 2)
RESET_SYNC_HOME = 1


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
        pins_at_partition(block, west, "west", "M4", low + margin, high - margin, depth)
        pins_at_partition(block, east, "east", "M4", low + margin, high - margin, depth)
        used |= set(west) | set(east)

    # the top's own chains enter north and leave south, beside the pass-through bus. scan stitching walks each clock
    # domain's flops as stripes of equal count from west to east, so a chain's ports stand over its stripe: the k-th
    # of a domain's n chains at (k + 0.5) / n of the edge. sorted by name, the 24 scan inputs stood together at
    # x = 226 to 255 um while the stripes span the die, and scan_in[128] ran 192 um to its chain's head
    # (runs/lisp_engine_sixth_views.rst)
    top_scan_in = [name for name in scan_in if name not in used]
    top_scan_out = [name for name in scan_out if name not in used]
    fraction = scan_fractions()
    if set(fraction) != {int(name[name.index("[") + 1:-1]) for name in top_scan_in}:
        raise SystemExit(f"floorplan: SCAN_DOMAINS {os.environ.get('SCAN_DOMAINS')!r} does not name the top's scan "
                         f"ports {top_scan_in[:2]}...")
    south = spread(ports(block, r"^pt_out\["), top_scan_out, fraction)
    north = spread([name for name in ports(block, r".") if name not in used and name not in top_scan_out
                    and name not in top_scan_in and not name.startswith("pt_out[")], top_scan_in, fraction)
    distribute_pins(block, north, "north", "M5", die.xMin() + margin, die.xMax() - margin, depth)
    distribute_pins(block, south, "south", "M5", die.xMin() + margin, die.xMax() - margin, depth)


def pins_at_partition(block, names, edge, layer_name, low, high, depth):
    """Each west or east pin across from the partition pin that its net reaches, on the nearest free track.

    Spread evenly in name order, the handshake pins (desc_valid, desc_ready, hdr_valid, hdr_ready) stood first, at the
    south end of the partition's span, while the partition has them at the north end: 107 to 112 um of wire between
    the top's port buffer and the partition pin, on the ports that set the top's worst port paths
    (runs/lisp_engine_seventh_views.rst)."""
    die = block.getDieArea()
    layer = block.getDataBase().getTech().findLayer(layer_name)
    grid = block.findTrackGrid(layer)
    if grid is None:
        raise SystemExit(f"floorplan: no tracks on {layer_name}")
    tracks = sorted(p for p in grid.getGridY() if low <= p <= high)
    targets = []
    for name in names:
        bterm = block.findBTerm(name)
        if bterm is None or bterm.getNet() is None:
            raise SystemExit(f"floorplan: no net on port {name}")
        pins = [iterm for iterm in bterm.getNet().getITerms() if iterm.getInst().getMaster().getName() == "lisp_pipe"]
        if len(pins) != 1:
            raise SystemExit(f"floorplan: port {name} reaches {len(pins)} partition pins, not one")
        box = pins[0].getBBox()
        targets.append(((box.yMin() + box.yMax()) // 2, name))
    # a pin's track and its two neighbours are taken, so that pins stand at least two pitches apart
    blocked = set()
    half_width = layer.getWidth() // 2
    for target, name in sorted(targets):
        nearest = min(range(len(tracks)), key=lambda index: (abs(tracks[index] - target), index))
        order = sorted(range(len(tracks)), key=lambda index: (abs(index - nearest), index))
        chosen = next((index for index in order if index not in blocked), None)
        if chosen is None:
            raise SystemExit(f"floorplan: no free {layer_name} track on the {edge} edge for {name}")
        blocked |= {chosen - 1, chosen, chosen + 1}
        centre = tracks[chosen]
        bterm = block.findBTerm(name)
        for old in list(bterm.getBPins()):
            odb.dbBPin_destroy(old)
        pin = odb.dbBPin_create(bterm)
        if edge == "west":
            box = (die.xMin(), centre - half_width, die.xMin() + depth, centre + half_width)
        else:
            box = (die.xMax() - depth, centre - half_width, die.xMax(), centre + half_width)
        odb.dbBox_create(pin, layer, *box)
        pin.setPlacementStatus("FIRM")


def scan_fractions():
    """Where along the edge each top chain's ports stand, by bit: the chains of a domain spread evenly."""
    fraction = {}
    for domain in os.environ["SCAN_DOMAINS"].split():
        match = re.fullmatch(r"[A-Za-z_]\w*:(\d+)-(\d+)", domain)
        if not match:
            raise SystemExit(f"floorplan: unparsed scan domain {domain!r}")
        first, last = int(match.group(1)), int(match.group(2))
        count = last - first + 1
        for index in range(count):
            fraction[first + index] = (index + 0.5) / count
    return fraction


def spread(names, scan_names, fraction):
    """The edge's pins in order, each scan port at its fraction and the rest evenly in name order between them."""
    placed = [((index + 0.5) / len(names), 1, name) for index, name in enumerate(names)]
    placed += [(fraction[int(name[name.index("[") + 1:-1])], 0, name) for name in scan_names]
    return [name for _, _, name in sorted(placed)]


def is_register(inst):
    return inst.getMaster().isSequential()


def is_repeater(inst):
    return re.match(r"^(BUF|INV|HB)", inst.getMaster().getName()) is not None


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def output_nets(inst):
    return [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None]


def input_nets(inst):
    return [iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None]


class Fanout:
    """Loads of a net counted through its buffer tree, so that a buffered reset or enable is seen whole."""

    def __init__(self):
        self.cache = {}

    def root(self, net):
        source = driver(net)
        while source is not None and is_repeater(source.getInst()):
            nets = input_nets(source.getInst())
            if not nets:
                break
            net = nets[0]
            source = driver(net)
        return net

    def leaves(self, net):
        count, stack = 0, [net]
        while stack:
            for iterm in stack.pop().getITerms():
                if not iterm.isInputSignal():
                    continue
                if is_repeater(iterm.getInst()):
                    stack.extend(output_nets(iterm.getInst()))
                else:
                    count += 1
        return count

    def wide(self, net):
        root = self.root(net)
        if root.getId() not in self.cache:
            self.cache[root.getId()] = self.leaves(root)
        return self.cache[root.getId()] > SLICE_FANOUT


def registers_after(nets, fanout):
    """Registers whose D is reached from the nets through logic."""
    found, seen, stack = set(), set(), [net for net in nets if net is not None]
    while stack:
        net = stack.pop()
        if net.getId() in seen or net.getSigType() != "SIGNAL" or fanout.wide(net):
            continue
        seen.add(net.getId())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if inst.getMaster().isBlock():
                continue
            if is_register(inst):
                if iterm.getMTerm().getName() == "D":
                    found.add(inst)
                continue
            stack.extend(output_nets(inst))
    return found


def registers_before(nets, fanout):
    """Registers that drive the nets through logic."""
    found, seen, stack = set(), set(), [net for net in nets if net is not None]
    while stack:
        net = stack.pop()
        if net.getId() in seen or net.getSigType() != "SIGNAL" or fanout.wide(net):
            continue
        seen.add(net.getId())
        source = driver(net)
        if source is None or source.getInst().getMaster().isBlock():
            continue
        inst = source.getInst()
        if is_register(inst):
            found.add(inst)
            continue
        stack.extend(input_nets(inst))
    return found


def home_of_registers(block, pipes):
    """Logical channel (1 to 3) for each register that the trunk places outside the north region.

    Pipe k is served from logical channel k/2. Walking from its pins, the n-th register stage of the punt and
    event returns and of the broadcast and enable feeds lies in logical channel k/2 - n + 1, and later stages are
    in the north region. Buffered resets and enables are not walked. A register claimed by two channels stays north.
    """
    fanout = Fanout()
    votes = collections.defaultdict(set)
    for k, pipe in enumerate(pipes):
        returns = [iterm.getNet() for iterm in pipe.getITerms() if iterm.isOutputSignal()
                   and re.match(r"^(punt_|stat_|upd_credit)", iterm.getMTerm().getName())]
        feeds = [iterm.getNet() for iterm in pipe.getITerms() if iterm.isInputSignal()
                 and re.match(r"^(upd_|cfg_)", iterm.getMTerm().getName())]
        for frontier, walk in ((returns, registers_after), (feeds, registers_before)):
            channel = k // 2
            while channel >= 1 and frontier:
                found = walk(frontier, fanout)
                for inst in found:
                    votes[inst.getName()].add(channel)
                if walk is registers_after:
                    frontier = [net for inst in found for net in output_nets(inst)]
                else:
                    frontier = [inst.findITerm("D").getNet() for inst in found]
                channel -= 1

    home = {name: next(iter(channels)) for name, channels in votes.items() if len(channels) == 1}

    # the pass-through stages, in channels 2 and 6: two repeater hops on each port leg, four between the stages
    inputs = [bterm.getNet() for bterm in block.getBTerms() if bterm.getName().startswith("pt_in[")]
    outputs = [bterm.getNet() for bterm in block.getBTerms() if bterm.getName().startswith("pt_out[")]
    first = registers_after(inputs, fanout)
    second = registers_before(outputs, fanout)
    if len(first) != len(inputs) or len(second) != len(outputs) or first & second:
        raise SystemExit(f"floorplan: pass-through stages of {len(first)} and {len(second)} registers for "
                         f"{len(inputs)} bits")
    for inst in first:
        home[inst.getName()] = PASS_THROUGH_FIRST
    for inst in second:
        home[inst.getName()] = PASS_THROUGH_SECOND
    return home


def home_of_logic(block, pipes, home):
    """A gate goes where every register, pin and port that it feeds lies."""
    fanout = Fanout()
    pipe_home = {pipe.getName(): k // 2 or "north" for k, pipe in enumerate(pipes)}
    starts = [iterm.getNet() for k, pipe in enumerate(pipes) if k >= 2 for iterm in pipe.getITerms()
              if iterm.isInputSignal() and iterm.getNet() is not None]
    starts += [net for name in home for net in input_nets(block.findInst(name))]
    starts += [bterm.getNet() for bterm in block.getBTerms() if bterm.getName().startswith("pt_out[")]

    candidates, seen, stack = set(), set(), starts
    while stack:
        net = stack.pop()
        if net.getId() in seen or net.getSigType() != "SIGNAL":
            continue
        seen.add(net.getId())
        source = driver(net)
        if source is None:
            continue
        inst = source.getInst()
        if inst.getMaster().isBlock() or is_register(inst):
            continue
        candidates.add(inst.getName())
        stack.extend(input_nets(inst))

    places = {}

    def place_of(inst):
        name = inst.getName()
        if name in places:
            return places[name]
        places[name] = "open"
        found = set()
        for net in output_nets(inst):
            for bterm in net.getBTerms():
                # the output inverters of the second pass-through stage drive the output leg from beside it
                found.add(PASS_THROUGH_SECOND if bterm.getName().startswith("pt_out[") else "north")
            for iterm in net.getITerms():
                load = iterm.getInst()
                if not iterm.isInputSignal() or load == inst:
                    continue
                if load.getMaster().isBlock():
                    found.add(pipe_home[load.getName()])
                elif is_register(load):
                    found.add(home.get(load.getName(), "north"))
                elif load.getName() in candidates:
                    found.add(place_of(load))
                else:
                    found.add("north")
        found.discard("open")
        if len(found) == 1:
            places[name] = found.pop()
        elif "north" in found or not found:
            places[name] = "north"
        else:
            # a gate that feeds two channels drives the long wire, so it stays beside its own register
            sources = {home.get(source.getName(), "north") for source in registers_before(input_nets(inst), fanout)}
            places[name] = sources.pop() if len(sources) == 1 else None
        return places[name]

    sys.setrecursionlimit(100000)
    free = 0
    for name in candidates:
        place = place_of(block.findInst(name))
        if place != "north":
            home[name] = place
            free += place is None
    return free


def home_of_reset_stages(block, pipes, home):
    """Channel j's reset stage drives pipes 2j and 2j+1 and the slices of channel j, so it is placed there."""
    registers = {}
    for inst in block.getInsts():
        match = re.match(r"^\\?g_channel\\?\[(\d+)\\?\]\.u_reset/", inst.getName())
        if not match:
            continue
        channel = int(match.group(1))
        home[inst.getName()] = channel if channel >= 1 else "north"
        if is_register(inst):
            registers.setdefault(channel, []).append(inst.getName())
    if sorted(registers) != list(range(len(pipes) // 2)) or any(len(names) != 1 for names in registers.values()):
        raise SystemExit(f"floorplan: expected one reset stage register in each channel, found {registers}")
    for channel, names in sorted(registers.items()):
        print(f"floorplan: reset stage {names[0]} in {'north' if channel == 0 else f'channel_{2 * channel}'}")

    # the core reset synchroniser drives the four reset stages in one cycle; from the north region its register was
    # 880 um from channel 6 (-137 ps at placement), so it sits in channel 2, at most 560 um from any of them, with
    # the test-mode multiplexer that drives the stages: every gate between the synchroniser and the stages' inputs
    # whose loads all lie in that cone. With the multiplexer's last gate alone there, its first gate went to the north
    # region beside the test_mode and rst_n ports, and the synchroniser's output ran up from channel 2 and back, two
    # hops of the seven to channel 6 (-46.7 ps at SS on the routed top, runs/lisp_engine_sixth_views.rst)
    sync = [inst for inst in block.getInsts() if re.match(r"^\\?u_core_reset_sync[./]", inst.getName())]
    stage_inputs = {registers[channel][0]: block.findInst(registers[channel][0]).findITerm("D").getNet()
                    for channel in registers}
    # the gates that drive the stages' inputs go there whatever else they drive, as before; the gates behind them only
    # if all their loads are in the cone
    taken = {inst.getName() for inst in sync}
    cone = []
    frontier = [(net, True) for net in stage_inputs.values()]
    while frontier:
        net, first = frontier.pop()
        source = driver(net)
        if source is None:
            continue
        inst = source.getInst()
        if is_register(inst) or inst.getMaster().isBlock() or inst.getName() in taken:
            continue
        loads = [iterm.getInst().getName() for out in output_nets(inst) for iterm in out.getITerms()
                 if iterm.isInputSignal()]
        if not first and any(load not in taken for load in loads):
            continue
        taken.add(inst.getName())
        cone.append(inst)
        frontier.extend((net, False) for net in input_nets(inst))
    sync.extend(sorted(cone, key=lambda inst: inst.getName()))
    if len([inst for inst in sync if is_register(inst)]) != 2:
        raise SystemExit(f"floorplan: expected the core reset synchroniser's two registers, found "
                         f"{[inst.getName() for inst in sync]}")
    for inst in sync:
        home[inst.getName()] = RESET_SYNC_HOME
    print(f"floorplan: core reset synchroniser ({len(sync)} cells) in channel_{2 * RESET_SYNC_HOME}")


def fence(block, name, box):
    region = odb.dbRegion_create(block, name)
    region.setRegionType("EXCLUSIVE")
    odb.dbBox_create(region, *box)
    return odb.dbGroup_create(region, name)


def build_regions(block, pipes):
    """Fence the north and south regions and the channels that hold register slices."""
    core = block.getCoreArea()
    boxes = [pipe.getBBox() for pipe in pipes]
    regions = {"north": (core.xMin(), boxes[0].yMax(), core.xMax(), core.yMax()),
               "south": (core.xMin(), core.yMin(), core.xMax(), boxes[-1].yMin())}
    # logical channel j sits above pipe 2j
    for channel in range(1, len(pipes) // 2):
        regions[channel] = (core.xMin(), boxes[2 * channel].yMax(), core.xMax(), boxes[2 * channel - 1].yMin())
    groups = {place: fence(block, "north" if place == "north" else "south" if place == "south"
                           else f"channel_{2 * place}", box) for place, box in regions.items()}

    home = home_of_registers(block, pipes)
    free = home_of_logic(block, pipes, home)
    home_of_reset_stages(block, pipes, home)
    area = collections.Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() != "CORE":
            continue
        place = home.get(inst.getName(), "north")
        if place is None:
            area["free"] += master.getWidth() * master.getHeight()
            continue
        groups[place].addInst(inst)
        area[place] += master.getWidth() * master.getHeight()

    scale = block.getDbUnitsPerMicron() ** 2
    for place, (x1, y1, x2, y2) in regions.items():
        name = groups[place].getName()
        print(f"floorplan: region {name} {microns(block, x2 - x1):.1f} x {microns(block, y2 - y1):.1f} um, "
              f"{len(groups[place].getInsts())} cells, {area[place] / scale:.1f} um2, "
              f"{100 * area[place] / ((x2 - x1) * (y2 - y1)):.1f}% of its area")
    print(f"floorplan: {free} gates without a single region are left free, {area['free'] / scale:.1f} um2")


def build(design, block, site_width):
    spans = place_partitions(block, site_width)
    place_pins(block, spans)
    if os.environ.get("TOP_FENCES") == "1":
        pipes = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "lisp_pipe"), key=pipe_index)
        build_regions(block, pipes)
