import struct
import zlib

import numpy as np

WIDTH = 800
PANEL = 370
BIN_PIXELS = 2
EMPTY = (235, 235, 235)

# viridis, sampled at six points
STOPS = np.array([
    [68, 1, 84], [65, 68, 135], [42, 120, 142], [34, 168, 132], [122, 209, 81], [253, 231, 37],
], dtype=float)


def colours(fraction):
    position = np.clip(fraction, 0.0, 1.0) * (len(STOPS) - 1)
    low = np.minimum(np.floor(position).astype(int), len(STOPS) - 2)
    weight = (position - low)[..., None]
    return (STOPS[low] * (1 - weight) + STOPS[low + 1] * weight).astype(np.uint8)


def write_png(path, image, comment):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"tEXt", b"Comment\x00" + comment.encode("latin-1")))
        stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        stream.write(chunk(b"IEND", b""))


# KLayout's stroke font, rasterized by coverage
def text(image, left, top, string, height=14, colour=(0, 0, 0)):
    import klayout.db as db

    dbu = 0.01
    region = db.TextGenerator.default_generator().text(string, dbu, float(height))
    box = region.bbox()
    if box.empty():
        return
    pixel = int(round(1 / dbu))
    columns = box.width() // pixel + 2
    lines = box.height() // pixel + 2
    coverage = np.array(region.rasterize(db.Point(box.left, box.bottom), db.Vector(pixel, pixel), columns, lines))
    coverage = coverage[::-1] / float(pixel * pixel)
    bottom = top + int(round(height * 0.7))
    for line in range(lines):
        y = bottom - lines + 1 + line
        if not 0 <= y < image.shape[0]:
            continue
        for column in range(columns):
            x = left + column
            alpha = coverage[line, column]
            if alpha > 0 and 0 <= x < image.shape[1]:
                image[y, x] = (image[y, x] * (1 - alpha) + np.array(colour) * alpha).astype(np.uint8)


def read_nodes(path, supply):
    data = np.genfromtxt(path, delimiter=",", skip_header=1, usecols=(3, 4, 5), dtype=float)
    if data.ndim != 2 or len(data) == 0:
        raise ValueError(f"no nodes in {path}")
    return data[:, 0], data[:, 1], 1000.0 * np.abs(data[:, 2] - supply)


def draw(path, title, rails, comment):
    height = 500
    image = np.full((height, WIDTH, 3), 255, dtype=np.uint8)
    text(image, 20, 10, title, 16)

    left = min(rail[1].min() for rail in rails)
    bottom = min(rail[2].min() for rail in rails)
    span = max(max(rail[1].max() for rail in rails) - left, max(rail[2].max() for rail in rails) - bottom)
    bins = PANEL // BIN_PIXELS
    scale = max(rail[3].max() for rail in rails)
    if scale <= 0:
        scale = 1.0

    for index, (label, x, y, drop) in enumerate(rails):
        origin_x = 20 + index * (PANEL + 20)
        origin_y = 56
        text(image, origin_x, 34, label, 14)
        column = np.minimum(((x - left) / span * bins).astype(int), bins - 1)
        row = np.minimum(((y - bottom) / span * bins).astype(int), bins - 1)
        worst = np.full((bins, bins), -1.0)
        np.maximum.at(worst, (row, column), drop)
        cells = colours(worst / scale)
        cells[worst < 0] = EMPTY
        cells = cells[::-1].repeat(BIN_PIXELS, axis=0).repeat(BIN_PIXELS, axis=1)
        image[origin_y:origin_y + cells.shape[0], origin_x:origin_x + cells.shape[1]] = cells

        at = int(np.argmax(drop))
        marker_x = origin_x + int((x[at] - left) / span * bins) * BIN_PIXELS
        marker_y = origin_y + (bins - 1 - int((y[at] - bottom) / span * bins)) * BIN_PIXELS
        for step in range(-6, 7):
            for dx, dy in ((step, step), (step, -step)):
                if 0 <= marker_y + dy < height and 0 <= marker_x + dx < WIDTH:
                    image[marker_y + dy, marker_x + dx] = (255, 0, 0)

    # colour bar
    bar_left, bar_top, bar_width = 130, 446, 600
    strip = colours(np.linspace(0.0, 1.0, bar_width))
    image[bar_top:bar_top + 14, bar_left:bar_left + bar_width] = strip[None, :, :]
    text(image, 20, bar_top, "millivolts", 12)
    for tick in range(5):
        x = bar_left + int(tick * (bar_width - 1) / 4)
        image[bar_top + 14:bar_top + 19, x] = 0
        text(image, x - 14, bar_top + 24, f"{scale * tick / 4:.2f}", 12)
    text(image, 20, 482, "grey: no cell terminal; cross: worst node", 11, (90, 90, 90))
    write_png(path, image, comment)
