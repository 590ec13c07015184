import os
import re

from floorplan_common import blockage, distribute_pins, dbu, place_macro, ports


def setting(name):
    return float(os.environ[name])


def by_master(block, master):
    return [inst for inst in block.getInsts() if inst.getMaster().getName() == master]


def first_index(inst):
    match = re.search(r"\\?\[(\d+)\\?\]", inst.getName())
    if not match:
        raise SystemExit(f"floorplan: no level index in {inst.getName()}")
    return int(match.group(1))


def place_macros(block, site_width):
    core = block.getCoreArea()
    channel = dbu(block, setting("TRIE_CHANNEL"))
    gap = dbu(block, setting("CLUSTER_GAP"))
    map_channel = dbu(block, setting("MAP_CHANNEL"))
    west_zone = dbu(block, setting("WEST_ZONE"))
    # north trie SRAMs may stand below the core's top, so that the north pins have a strip to escape along
    north_strip = dbu(block, float(os.environ.get("NORTH_STRIP", "0")))

    # trie clusters, levels in path order south-west, north-west, north-east, south-east
    trie = sorted(by_master(block, "fakeram7_64x256"), key=first_index)
    if len(trie) != 8:
        raise SystemExit(f"floorplan: expected 8 trie SRAMs, found {len(trie)}")
    width = trie[0].getMaster().getWidth()
    height = trie[0].getMaster().getHeight()
    # west column mirrored so its pins face the channel; facing macros differ in vertical flip
    slots = [
        ("west", "south", "R180"),
        ("west", "north", "MY"),
        ("east", "north", "MX"),
        ("east", "south", "R0"),
    ]
    cluster_x = core.xMin() + west_zone
    placed = []
    for cluster in range(2):
        for (column, row, orient), inst in zip(slots, trie[4 * cluster:4 * cluster + 4]):
            x = cluster_x if column == "west" else cluster_x + width + channel
            if row == "south":
                place_macro(block, inst, x, core.yMin(), orient, site_width, direction=1)
            else:
                place_macro(block, inst, x, core.yMax() - height - north_strip, orient, site_width, direction=-1)
            placed.append((inst, column))
        cluster_x += 2 * width + channel + gap

    # map-cache cluster: map-cache on the west facing the locator and RLOC SRAMs
    map_cache = by_master(block, "fakeram_256x128")
    locators = by_master(block, "fakeram_256x64")
    if len(map_cache) != 1 or len(locators) != 2:
        raise SystemExit(f"floorplan: expected 1 map-cache and 2 locator SRAMs, found {len(map_cache)} and {len(locators)}")
    rloc = [inst for inst in locators if "rloc" in inst.getName()]
    locator_set = [inst for inst in locators if inst not in rloc]
    if len(rloc) != 1 or len(locator_set) != 1:
        raise SystemExit("floorplan: cannot tell the RLOC SRAM from the locator-set SRAM by name")
    map_height = map_cache[0].getMaster().getHeight()
    map_width = map_cache[0].getMaster().getWidth()
    place_macro(block, map_cache[0], cluster_x, core.yMax() - map_height, "MY", site_width, direction=-1)
    placed.append((map_cache[0], "west"))
    east_x = cluster_x + map_width + map_channel
    locator_height = locator_set[0].getMaster().getHeight()
    place_macro(block, locator_set[0], east_x, core.yMax() - locator_height, "MX", site_width, direction=-1)
    place_macro(block, rloc[0], east_x, core.yMin(), "R0", site_width, direction=1)
    placed.append((locator_set[0], "east"))
    placed.append((rloc[0], "east"))
    return placed


def keepouts(block, placed):
    # hard keep-out in front of each pin edge, so pin access stays free of cells
    pin_halo = dbu(block, setting("PIN_HALO"))
    for inst, column in placed:
        box = inst.getBBox()
        if column == "west":
            blockage(block, box.xMax(), box.yMin(), box.xMax() + pin_halo, box.yMax())
        else:
            blockage(block, box.xMin() - pin_halo, box.yMin(), box.xMin(), box.yMax())

    # soft blockages over the narrow gaps between back-to-back macros, so only buffers land there
    boxes = sorted((inst.getBBox() for inst, _ in placed), key=lambda box: box.xMin())
    for left in boxes:
        for right in boxes:
            overlap = min(left.yMax(), right.yMax()) - max(left.yMin(), right.yMin())
            spacing = right.xMin() - left.xMax()
            if overlap > 0 and 0 < spacing <= dbu(block, setting("CLUSTER_GAP") + 1):
                blockage(block, left.xMax(), max(left.yMin(), right.yMin()), right.xMin(),
                         min(left.yMax(), right.yMax()), soft=True)


def place_pins(block):
    die = block.getDieArea()
    depth = dbu(block, 0.3)
    margin = dbu(block, 10)
    west = ports(block, r"^desc_") + ports(block, r"^scan_in")
    east = ports(block, r"^hdr_") + ports(block, r"^scan_out")
    edges = set(west) | set(east)
    north = [name for name in ports(block, r".") if name not in edges]
    distribute_pins(block, west, "west", "M4", die.yMin() + margin, die.yMax() - margin, depth)
    distribute_pins(block, east, "east", "M4", die.yMin() + margin, die.yMax() - margin, depth)
    # north pins centred, spread over the mouths of the trie channels and the map channel, so the
    # update and punt logic is not drawn into one channel mouth
    span = dbu(block, setting("NORTH_PIN_SPAN"))
    centre = (die.xMin() + die.xMax()) // 2
    distribute_pins(block, north, "north", "M5", centre - span // 2, centre + span // 2, depth)


def build(design, block, site_width):
    placed = place_macros(block, site_width)
    keepouts(block, placed)
    place_pins(block)
