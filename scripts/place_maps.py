"""Placement density and estimated routing demand (RUDY) of a placed database, as PNG heat maps.

Run inside OpenROAD's Python: openroad -python -no_init -exit scripts/place_maps.py DB.odb OUTPUT_PREFIX
"""

import struct
import sys
import zlib

import numpy
import odb

BIN_UM = 2.0
SCALE = 4

# routing tracks per um over M2 to M7 (M2 has seven tracks a row of 0.27 um)
TRACKS_PER_UM = 7 / 0.27 + 1 / 0.036 + 2 / 0.048 + 2 / 0.064


def write_png(path, grid, peak):
    # blue for empty bins through green and yellow to red at the peak
    ratio = numpy.clip(grid / peak, 0.0, 1.0)[::-1]
    red = numpy.clip(2.0 * ratio, 0, 1)
    green = numpy.clip(2.0 - 2.0 * ratio, 0, 1) * numpy.clip(2.0 * ratio + 0.3, 0, 1)
    blue = numpy.clip(1.0 - 2.0 * ratio, 0, 1)
    pixels = (numpy.stack([red, green, blue], axis=-1) * 255).astype(numpy.uint8)
    pixels = pixels.repeat(SCALE, axis=0).repeat(SCALE, axis=1)
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        stream.write(chunk(b"IEND", b""))


def main(database, prefix):
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    size = int(BIN_UM * dbu)
    columns = (core.dx() + size - 1) // size
    rows = (core.dy() + size - 1) // size
    density = numpy.zeros((rows, columns))
    demand = numpy.zeros((rows, columns))

    # cell area in each bin; macros count as full
    for inst in block.getInsts():
        box = inst.getBBox()
        x0 = max(0, (box.xMin() - core.xMin()) // size)
        x1 = min(columns - 1, (box.xMax() - 1 - core.xMin()) // size)
        y0 = max(0, (box.yMin() - core.yMin()) // size)
        y1 = min(rows - 1, (box.yMax() - 1 - core.yMin()) // size)
        for row in range(y0, y1 + 1):
            for column in range(x0, x1 + 1):
                left = max(box.xMin(), core.xMin() + column * size)
                right = min(box.xMax(), core.xMin() + (column + 1) * size)
                bottom = max(box.yMin(), core.yMin() + row * size)
                top = min(box.yMax(), core.yMin() + (row + 1) * size)
                density[row, column] += max(0, right - left) * max(0, top - bottom) / (size * size)

    # RUDY: each signal net spreads its half-perimeter wire over its bounding box
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        points = [iterm.getBBox() for iterm in net.getITerms()] + [pin.getBBox() for bterm in net.getBTerms() for pin in bterm.getBPins()]
        if len(points) < 2:
            continue
        x0 = min(box.xMin() for box in points)
        x1 = max(box.xMax() for box in points)
        y0 = min(box.yMin() for box in points)
        y1 = max(box.yMax() for box in points)
        width = max(x1 - x0, size)
        height = max(y1 - y0, size)
        rate = (width + height) / (width * height)
        c0 = max(0, (x0 - core.xMin()) // size)
        c1 = min(columns - 1, (x1 - core.xMin()) // size)
        r0 = max(0, (y0 - core.yMin()) // size)
        r1 = min(rows - 1, (y1 - core.yMin()) // size)
        demand[r0:r1 + 1, c0:c1 + 1] += rate * size

    # demand in tracks through each bin, against the tracks that the bin has
    demand = demand / (TRACKS_PER_UM * BIN_UM)
    write_png(f"{prefix}_density.png", density, 1.0)
    write_png(f"{prefix}_congestion.png", demand, 1.0)
    print(f"density: mean {density.mean():.3f}, 99th percentile {numpy.percentile(density, 99):.3f}, bins over 0.9: {(density > 0.9).sum()} of {density.size}")
    print(f"rudy demand over M2 to M7 tracks: mean {demand.mean():.3f}, 99th percentile {numpy.percentile(demand, 99):.3f}, peak {demand.max():.3f}, bins over 0.8: {(demand > 0.8).sum()}")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
