import os
import struct
import sys
import zlib

from openroad import Design, Tech

COLOURS = {
    "die": (255, 255, 255),
    "row": (236, 236, 236),
    "macro": (70, 90, 160),
    "pin_side": (230, 200, 60),
    "cell": (120, 170, 120),
    "flop": (200, 120, 60),
    "buffer": (90, 160, 200),
    "tap": (180, 180, 180),
    "hard": (200, 60, 60),
    "soft": (240, 160, 160),
    "port": (0, 0, 0),
}


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    tech = Tech()
    design = Design(tech)
    design.readDb(os.environ["IN"])
    block = design.getBlock()
    die = block.getDieArea()
    scale = float(os.environ.get("PIXELS_PER_UM", "4")) / block.getDbUnitsPerMicron()
    width = int(die.dx() * scale) + 1
    height = int(die.dy() * scale) + 1
    pixels = bytearray(COLOURS["die"] * (width * height))

    def fill(x1, y1, x2, y2, colour, outline=False):
        left, right = int((x1 - die.xMin()) * scale), int((x2 - die.xMin()) * scale)
        bottom, top = int((y1 - die.yMin()) * scale), int((y2 - die.yMin()) * scale)
        left, right = max(0, left), min(width - 1, max(left, right))
        bottom, top = max(0, bottom), min(height - 1, max(bottom, top))
        for y in range(bottom, top + 1):
            row = height - 1 - y
            for x in range(left, right + 1):
                if outline and bottom < y < top and left < x < right:
                    continue
                pixels[(row * width + x) * 3:(row * width + x) * 3 + 3] = bytes(colour)

    for row in block.getRows():
        box = row.getBBox()
        fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), COLOURS["row"])
    for item in block.getBlockages():
        box = item.getBBox()
        fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), COLOURS["soft" if item.isSoft() else "hard"])
    for inst in block.getInsts():
        if not inst.isPlaced():
            continue
        box = inst.getBBox()
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock():
            fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), COLOURS["macro"])
            pins = [iterm.getBBox() for iterm in inst.getITerms() if iterm.getSigType() == "SIGNAL"]
            if pins:
                x = pins[0].xMin()
                fill(x, min(p.yMin() for p in pins), x + 0.6 / scale, max(p.yMax() for p in pins), COLOURS["pin_side"])
            continue
        kind = "cell"
        if name.startswith(("TAPCELL", "FILLER", "DECAP")):
            kind = "tap"
        elif name.startswith(("DFF", "SDF", "ICG")):
            kind = "flop"
        elif name.startswith(("BUF", "HB")):
            kind = "buffer"
        fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), COLOURS[kind])
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            box = pin.getBBox()
            fill(box.xMin() - 0.2 / scale, box.yMin() - 0.2 / scale, box.xMax() + 0.2 / scale, box.yMax() + 0.2 / scale,
                 COLOURS["port"])
    write_png(os.environ["OUT"], width, height, pixels)
    print(f"layout_image: {os.environ['OUT']} {width} x {height}")


if __name__ == "__main__":
    sys.exit(main())
