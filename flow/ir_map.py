# ==============================================================================
# ir_map.py               Static IR drop map from the sign-off run's voltages
# ==============================================================================
#
# Reads the voltage at every supply pin that sign-off's IR check writes
# (ir/VDD.voltage.csv and ir/VSS.voltage.csv in its output folder) and draws
# the drop of each rail as a map: the worst pin in each 2 um bin, from dark
# blue at no drop to red at the limit of 2.5% of 0.7 V (17.5 mV) and white
# above it. VDD is drawn above VSS, north up. A bin with no pin is grey.
#
#   python3 flow/ir_map.py SIGNOFF_OUT OUT.png
#
# It stops with an error if a file is missing or a line cannot be read.

import csv
import struct
import sys
import zlib

import numpy

SUPPLY_VOLTS = 0.7
LIMIT_MV = 0.025 * SUPPLY_VOLTS * 1000
BIN_UM = 2.0
GAP_PIXELS = 4


def read_drops(path, rail):
    points = []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        for number, row in enumerate(reader, start=2):
            try:
                x = float(row["X location"])
                y = float(row["Y location"])
                volts = float(row["Voltage"])
            except (KeyError, TypeError, ValueError):
                sys.exit(f"ir_map: {path}:{number}: cannot read {row}")
            drop = SUPPLY_VOLTS - volts if rail == "VDD" else volts
            points.append((x, y, drop * 1000))
    if not points:
        sys.exit(f"ir_map: {path} holds no voltage")
    return numpy.array(points)


def colour(drop_mv):
    # Dark blue through green and yellow to red at the limit, white above
    level = numpy.clip(drop_mv / LIMIT_MV, 0.0, 1.0)
    red = numpy.clip(2 * level, 0, 1)
    green = numpy.clip(2 - 2 * level, 0, 1) * numpy.clip(2 * level + 0.3, 0, 1)
    blue = numpy.clip(1 - 2 * level, 0, 1) * 0.7
    rgb = numpy.stack([red, green, blue], axis=-1)
    rgb[drop_mv > LIMIT_MV] = 1.0
    return (rgb * 255).astype(numpy.uint8)


def rail_image(points, width_um, height_um):
    columns = int(numpy.ceil(width_um / BIN_UM))
    rows = int(numpy.ceil(height_um / BIN_UM))
    worst = numpy.full((rows, columns), numpy.nan)
    column = numpy.clip((points[:, 0] / BIN_UM).astype(int), 0, columns - 1)
    row = numpy.clip((points[:, 1] / BIN_UM).astype(int), 0, rows - 1)
    for r, c, drop in zip(row, column, points[:, 2]):
        if numpy.isnan(worst[r, c]) or drop > worst[r, c]:
            worst[r, c] = drop
    image = colour(numpy.nan_to_num(worst))
    image[numpy.isnan(worst)] = 96
    return image[::-1]


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: python3 flow/ir_map.py SIGNOFF_OUT OUT.png")
    folder, out = sys.argv[1], sys.argv[2]
    rails = {rail: read_drops(f"{folder}/ir/{rail}.voltage.csv", rail) for rail in ("VDD", "VSS")}
    width = max(points[:, 0].max() for points in rails.values()) + BIN_UM
    height = max(points[:, 1].max() for points in rails.values()) + BIN_UM
    images = [rail_image(rails[rail], width, height) for rail in ("VDD", "VSS")]
    gap = numpy.full((GAP_PIXELS, images[0].shape[1], 3), 255, dtype=numpy.uint8)
    picture = numpy.concatenate([images[0], gap, images[1]], axis=0)
    # Each bin is drawn as 3 x 3 pixels
    picture = picture.repeat(3, axis=0).repeat(3, axis=1)
    write_png(out, picture)
    for rail, points in rails.items():
        index = points[:, 2].argmax()
        x, y, drop = points[index]
        print(f"ir_map: {rail} worst {drop:.2f} mV ({100 * drop / 1000 / SUPPLY_VOLTS:.2f}%) "
              f"at ({x:.2f}, {y:.2f}) um, mean {points[:, 2].mean():.2f} mV")
    print(f"ir_map: wrote {out}")


if __name__ == "__main__":
    main()
