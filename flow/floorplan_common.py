import math
import re

import odb


def bit_key(name):
    match = re.match(r"^(.*?)(?:\[(\d+)\])?$", name)
    return match.group(1), int(match.group(2) or 0)


def dbu(block, microns):
    return int(round(microns * block.getDbUnitsPerMicron()))


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def track_grid(block, layer_name):
    layer = block.getDataBase().getTech().findLayer(layer_name)
    grid = block.findTrackGrid(layer)
    if grid is None:
        raise SystemExit(f"floorplan: no tracks on {layer_name}")
    return layer, grid


def snap(value, pitch, offset=0, direction=0):
    steps = (value - offset) / pitch
    steps = math.floor(steps) if direction < 0 else math.ceil(steps) if direction > 0 else round(steps)
    return offset + steps * pitch


def first_signal_pin(inst, layer_name):
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in iterm.getMTerm().getMPins():
            for geometry in mpin.getGeometry():
                layer = geometry.getTechLayer()
                if layer is not None and layer.getName() == layer_name:
                    return iterm.getBBox()
    return None


def place_macro(block, inst, x, y, orient, site_width, direction=1):
    """Place a macro with its lower-left corner at (x, y) in DBU, its signal pins on the M4 and M5 tracks."""
    inst.setOrient(orient)
    inst.setLocation(x, y)
    box = inst.getBBox()
    x_now, y_now = inst.getLocation()
    inst.setLocation(x_now + snap(x, site_width) - box.xMin(), y_now + y - box.yMin())

    for layer_name, axis in (("M4", "y"), ("M5", "x")):
        pin = first_signal_pin(inst, layer_name)
        if pin is None:
            continue
        _, grid = track_grid(block, layer_name)
        tracks = grid.getGridY() if axis == "y" else grid.getGridX()
        pitch = tracks[1] - tracks[0]
        if axis == "y":
            centre = (pin.yMin() + pin.yMax()) // 2
        else:
            centre = (pin.xMin() + pin.xMax()) // 2
        shift = snap(centre, pitch, tracks[0], direction) - centre
        x_now, y_now = inst.getLocation()
        inst.setLocation(x_now + shift if axis == "x" else x_now, y_now + shift if axis == "y" else y_now)
    if first_signal_pin(inst, "M4") is None and first_signal_pin(inst, "M5") is None:
        raise SystemExit(f"floorplan: {inst.getName()} has no signal pin on M4 or M5")
    inst.setPlacementStatus("FIRM")


def distribute_pins(block, names, edge, layer_name, low, high, depth):
    """Spread block pins evenly between low and high (DBU) along one die edge, each on a track."""
    if not names:
        return
    die = block.getDieArea()
    layer, grid = track_grid(block, layer_name)
    if edge in ("west", "east"):
        positions = grid.getGridY()
    else:
        positions = grid.getGridX()
    positions = [p for p in positions if low <= p <= high]
    if len(positions) < len(names):
        raise SystemExit(f"floorplan: {len(names)} pins do not fit on {layer_name} along the {edge} edge")
    step = len(positions) / len(names)
    half_width = layer.getWidth() // 2
    for index, name in enumerate(names):
        bterm = block.findBTerm(name)
        if bterm is None:
            raise SystemExit(f"floorplan: no port {name}")
        for old in list(bterm.getBPins()):
            odb.dbBPin_destroy(old)
        centre = positions[int(index * step + step / 2)]
        pin = odb.dbBPin_create(bterm)
        if edge == "west":
            box = (die.xMin(), centre - half_width, die.xMin() + depth, centre + half_width)
        elif edge == "east":
            box = (die.xMax() - depth, centre - half_width, die.xMax(), centre + half_width)
        elif edge == "north":
            box = (centre - half_width, die.yMax() - depth, centre + half_width, die.yMax())
        else:
            box = (centre - half_width, die.yMin(), centre + half_width, die.yMin() + depth)
        odb.dbBox_create(pin, layer, *box)
        pin.setPlacementStatus("FIRM")


def ports(block, pattern):
    names = [bterm.getName() for bterm in block.getBTerms() if re.match(pattern, bterm.getName())]
    return sorted(names, key=bit_key)


def blockage(block, x1, y1, x2, y2, soft=False):
    item = odb.dbBlockage_create(block, int(x1), int(y1), int(x2), int(y2))
    if soft:
        item.setSoft()
    return item
