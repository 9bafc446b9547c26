import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_picture as picture_script  # noqa: E402
from layout_picture import db, mix  # noqa: E402

# Overflow bands, in tracks over capacity of one gcell
BANDS = ((1, 1), (2, 2), (3, 4), (5, 8), (9, None))
BAND_COLOURS = (0xB01E1E, 0xD82828, 0xFF3C3C, 0xFF7A6A, 0xFFC0B0)
RIM_COLOUR = 0xFFD0D0
SMALLEST_SPOT = 8

HEADER = re.compile(r"violation type:\s*(.+)$")
SOURCES = re.compile(r"srcs:")
COMMENT = re.compile(r"comment:\s*(.*)$")
BBOX = re.compile(r"bbox = \(\s*(-?[\d.]+),\s*(-?[\d.]+)\s*\) - \(\s*(-?[\d.]+),\s*(-?[\d.]+)\s*\)(?: on Layer \S+)?$")


def fail(message):
    print("congestion picture: " + message, file=sys.stderr)
    sys.exit(1)


# REPORT
# The router's own overflow figure (congestion) is taken where the comment
# gives one, because capacity and usage do not always differ by it
# (capacity:6 usage:3 congestion:1 occurs).
def read_report(path):
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")

    spots = []
    kind = None
    figures = {}
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text:
            continue
        header = HEADER.match(text)
        comment = COMMENT.match(text)
        bbox = BBOX.match(text)
        if header:
            kind = header.group(1)
            figures = {}
        elif SOURCES.match(text):
            pass
        elif comment:
            figures = {key: int(value) for key, value in re.findall(r"(\w+):(-?\d+)", comment.group(1))}
        elif bbox:
            if kind is None:
                fail(f"{path}:{number}: a bbox without its violation type")
            if "congestion" in figures:
                overflow = figures["congestion"]
            elif "usage" in figures and "capacity" in figures:
                overflow = figures["usage"] - figures["capacity"]
            else:
                fail(f"{path}:{number}: no overflow given for this bbox")
            box = db.DBox(*(float(value) for value in bbox.groups()))
            spots.append((kind, max(overflow, 1), box))
            kind = None
        else:
            fail(f"{path}:{number}: cannot read '{text[:80]}'")
    return spots


def plural(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


def band_of(overflow):
    for position, (low, high) in enumerate(BANDS):
        if overflow >= low and (high is None or overflow <= high):
            return position
    return 0


def band_name(low, high):
    if high is None:
        return f"overflow {low} and more"
    return f"overflow {low}" if low == high else f"overflow {low} to {high}"


# HOT SPOTS
# A gcell can be smaller than a pixel, so each is drawn at least
# SMALLEST_SPOT pixels wide around its centre. Worse bands are drawn last,
# and every band gets a light rim so that a single gcell stands out.
def add_spots(picture, spots):
    bands = [db.Region() for _ in BANDS]
    smallest = picture.microns(SMALLEST_SPOT)
    outside = 0
    for _, overflow, box in spots:
        if not box.overlaps(picture.die):
            outside += 1
            continue
        half_width = max(box.width(), smallest) / 2
        half_height = max(box.height(), smallest) / 2
        centre = box.center()
        spot = db.DBox(centre.x - half_width, centre.y - half_height, centre.x + half_width, centre.y + half_height)
        bands[band_of(overflow)].insert(spot.to_itype(picture.layout.dbu))
    if outside:
        fail(f"{outside} of {len(spots)} gcells lie outside the die of {picture.top.name}")

    for position, (region, colour) in enumerate(zip(bands, BAND_COLOURS)):
        index = picture.new_layer(f"overflow {position}")
        picture.top.shapes(index).insert(region.merged())
        picture.style(index, colour, frame=mix(colour, RIM_COLOUR, 0.6))


def main():
    image = picture_script.environment("IMAGE")
    report = picture_script.environment("CONGESTION")
    spots = read_report(report)

    picture = picture_script.from_environment()
    picture.dimmed = True
    picture.add_density()
    picture.add_macros()
    picture.add_routing()
    picture.add_die()
    add_spots(picture, spots)
    picture.add_names()

    # The layout is only background here, so the legend lists the bands alone.
    picture.legend = [([colour], band_name(*band)) for colour, band in zip(BAND_COLOURS, BANDS)]
    kinds = {}
    for kind, _, _ in spots:
        kinds[kind] = kinds.get(kind, 0) + 1
    if spots:
        worst = max(overflow for _, overflow, _ in spots)
        total = sum(overflow for _, overflow, _ in spots)
        summary = f"{plural(len(spots), 'gcell')} over capacity, total overflow {total}, worst {worst}"
    else:
        summary = "no gcell over capacity"
    picture.add_legend(f"{picture.top.name}, {os.path.basename(report)}", summary)
    picture.save(image)
    for kind, count in sorted(kinds.items()):
        print(f"congestion picture: {plural(count, 'gcell')} with {kind.lower()}")


if __name__ == "__main__":
    main()
