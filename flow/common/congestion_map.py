"""Congestion map of a level from the global route stored in its database (openroad -python)."""

import argparse
import pathlib
import sys

import odb

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from placement_image import write_png  # noqa: E402

# Colour by the fuller direction's share of tracks blocked or in use
SCALE = [
    (0.50, (235, 240, 250)),
    (0.70, (150, 190, 235)),
    (0.85, (250, 210, 80)),
    (0.95, (240, 130, 40)),
    (1.00, (210, 30, 30)),
]
FULL = (120, 0, 120)
MACRO = (110, 110, 110)
OUTLINE = (0, 0, 0)


def colour(share):
    for limit, rgb in SCALE:
        if share < limit:
            return rgb
    return FULL


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("odb", type=pathlib.Path)
    parser.add_argument("image", type=pathlib.Path)
    parser.add_argument("summary", type=pathlib.Path)
    parser.add_argument("--width", type=int, default=1000, help="image width in pixels")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, str(args.odb))
    block = db.getChip().getBlock()
    grid = block.getGCellGrid()
    if grid is None:
        sys.exit(f"congestion_map: {args.odb.name} holds no global route")
    x_lines = list(grid.getGridX())
    y_lines = list(grid.getGridY())
    die = block.getDieArea()
    x_edges = x_lines + [die.xMax()]
    y_edges = y_lines + [die.yMax()]

    # Global route counts a blocked track as used, so a macro's area reads
    # full on every layer that it obstructs. Those gcells are drawn grey and
    # left out of the figures.
    macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]

    def in_macro(x, y):
        return any(box.xMin() <= x < box.xMax() and box.yMin() <= y < box.yMax() for box in macros)

    layers = [layer for layer in db.getTech().getLayers()
              if layer.getType() == "ROUTING" and layer.getRoutingLevel() > 0]
    totals = {layer.getName(): [0.0, 0.0, 0, 0] for layer in layers}
    shares = {}
    for i in range(len(x_lines)):
        for j in range(len(y_lines)):
            centre_x = (x_edges[i] + x_edges[i + 1]) // 2
            centre_y = (y_edges[j] + y_edges[j + 1]) // 2
            if in_macro(centre_x, centre_y):
                continue
            usage = {"HORIZONTAL": 0.0, "VERTICAL": 0.0}
            capacity = {"HORIZONTAL": 0.0, "VERTICAL": 0.0}
            for layer in layers:
                layer_capacity = grid.getCapacity(layer, i, j)
                if layer_capacity <= 0:
                    continue
                layer_usage = grid.getUsage(layer, i, j)
                usage[layer.getDirection()] += layer_usage
                capacity[layer.getDirection()] += layer_capacity
                total = totals[layer.getName()]
                total[0] += layer_usage
                total[1] += layer_capacity
                total[2] += layer_usage >= 0.9 * layer_capacity
                total[3] += layer_usage > layer_capacity
            shares[i, j] = max(usage[direction] / capacity[direction]
                               for direction in usage if capacity[direction] > 0)
    if not shares:
        sys.exit("congestion_map: no gcell outside the macros has routing capacity")

    # Picture
    scale = args.width / die.xMax()
    width = args.width
    height = max(1, round(die.yMax() * scale))
    pixels = bytearray(bytes(MACRO) * (width * height))

    def fill(x0, y0, x1, y1, rgb):
        left, right = max(0, int(x0 * scale)), min(width, max(int(x0 * scale) + 1, int(x1 * scale)))
        bottom, top = max(0, int(y0 * scale)), min(height, max(int(y0 * scale) + 1, int(y1 * scale)))
        for y in range(bottom, top):
            start = ((height - 1 - y) * width + left) * 3
            pixels[start:start + (right - left) * 3] = bytes(rgb) * (right - left)

    for (i, j), share in shares.items():
        fill(x_edges[i], y_edges[j], x_edges[i + 1], y_edges[j + 1], colour(share))
    thickness = 1.5 / scale
    for box in macros + [die]:
        fill(box.xMin(), box.yMin(), box.xMax(), box.yMin() + thickness, OUTLINE)
        fill(box.xMin(), box.yMax() - thickness, box.xMax(), box.yMax(), OUTLINE)
        fill(box.xMin(), box.yMin(), box.xMin() + thickness, box.yMax(), OUTLINE)
        fill(box.xMax() - thickness, box.yMin(), box.xMax(), box.yMax(), OUTLINE)
    args.image.parent.mkdir(parents=True, exist_ok=True)
    write_png(args.image, pixels, width, height)

    # Figures
    values = list(shares.values())
    lines = [f"{args.odb.name}: {len(values)} gcells outside macros, "
             "fuller direction's share of tracks blocked or in use",
             f"at least 85%: {sum(value >= 0.85 for value in values) / len(values):.1%} of gcells",
             f"at least 95%: {sum(value >= 0.95 for value in values) / len(values):.1%} of gcells",
             f"over 100%: {sum(value > 1.0 for value in values)} gcells",
             "layer  blocked_or_used  tracks  share  gcells_at_90%  gcells_over"]
    for name, (used, tracks, near, over) in totals.items():
        if tracks:
            lines.append(f"{name:5s} {used:15.0f} {tracks:7.0f} {used / tracks:6.1%} {near:14d} {over:12d}")
    args.summary.parent.mkdir(parents=True, exist_ok=True)
    args.summary.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
