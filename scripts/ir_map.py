import csv
import struct
import sys
import zlib

import numpy

PIXEL_UM = 10.0
SCALE = 2


# Black for no drop, through blue, green and yellow, to red at full scale and over.
def colour(fraction):
    stops = [(0.0, (0, 0, 0)), (0.25, (0, 0, 255)), (0.5, (0, 200, 0)), (0.75, (255, 230, 0)), (1.0, (255, 0, 0))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: ir_map.py VOLTAGE_CSV SUPPLY_VOLTS FULL_SCALE_MV OUTPUT_PNG")
    table, volts, full_scale, output = sys.argv[1], float(sys.argv[2]), float(sys.argv[3]), sys.argv[4]
    points = []
    with open(table) as stream:
        for row in csv.DictReader(stream):
            voltage = float(row["Voltage"])
            drop = volts - voltage if volts > 0 else voltage
            points.append((float(row["X location"]), float(row["Y location"]), drop * 1000))
    if not points:
        sys.exit(f"{table}: no pins")
    width = int(max(x for x, _, _ in points) // PIXEL_UM) + 1
    height = int(max(y for _, y, _ in points) // PIXEL_UM) + 1
    worst = numpy.full((height, width), -1.0)
    for x, y, drop in points:
        column, row = int(x // PIXEL_UM), int(y // PIXEL_UM)
        worst[row, column] = max(worst[row, column], drop)
    # Pixels without a cell pin stay grey.
    pixels = numpy.full((height, width, 3), 128, dtype=numpy.uint8)
    for row in range(height):
        for column in range(width):
            if worst[row, column] >= 0:
                pixels[height - 1 - row, column] = colour(worst[row, column] / full_scale)
    pixels = pixels.repeat(SCALE, axis=0).repeat(SCALE, axis=1)
    write_png(output, pixels)
    print(f"{output}: {width} x {height} pixels of {PIXEL_UM:.0f} um, worst drop {max(d for _, _, d in points):.2f} mV, "
          f"full scale {full_scale:.1f} mV")


if __name__ == "__main__":
    main()
