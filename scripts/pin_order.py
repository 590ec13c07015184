"""Pin order of a placed or routed block: edge, position along it, layer and name of every port."""
import sys

from openroad import Design, Tech


def main():
    odb_path = sys.argv[-1]
    tech = Tech()
    design = Design(tech)
    design.readDb(odb_path)
    block = design.getBlock()
    if block is None:
        print(f"pin_order: no block in {odb_path}", file=sys.stderr)
        return 1
    die = block.getDieArea()
    rows = []
    for bterm in block.getBTerms():
        pins = bterm.getBPins()
        if not pins:
            print(f"pin_order: port {bterm.getName()} has no pin", file=sys.stderr)
            return 1
        box = pins[0].getBoxes()[0]
        x = (box.xMin() + box.xMax()) // 2
        y = (box.yMin() + box.yMax()) // 2
        distances = {"west": x - die.xMin(), "east": die.xMax() - x, "south": y - die.yMin(), "north": die.yMax() - y}
        edge = min(distances, key=distances.get)
        along = y if edge in ("west", "east") else x
        rows.append((edge, along, box.getTechLayer().getName(), bterm.getName()))
    dbu = block.getDbUnitsPerMicron()
    print("edge position_um layer port")
    for edge, along, layer, name in sorted(rows):
        print(f"{edge} {along / dbu:.3f} {layer} {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
