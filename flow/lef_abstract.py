"""Compact obstructions for the block's LEF abstract."""

import argparse
import re
import sys

FULL_LAYERS = ("li1", "met1", "met2", "met3")
TRACK_LAYER = "met4"
KEPT_LAYERS = ("met5",)


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--tracks", required=True, help="file with: start period half spacing, in um")
    parser.add_argument("--edge", type=float, default=1.5, help="distance of the obstructions from the block edge, um")
    parser.add_argument("--output", required=True)
    return parser.parse_args()


def fail(message):
    print(f"ERROR: {message}", file=sys.stderr)
    sys.exit(1)


def rect_line(x0, y0, x1, y1):
    return f"     RECT  {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;\n"


def main():
    arguments = parse_arguments()
    with open(arguments.tracks) as handle:
        fields = handle.read().split()
    if len(fields) != 4:
        fail(f"{arguments.tracks} must hold start, period, half width and spacing")
    start, period, half, spacing = (float(field) for field in fields)

    with open(arguments.lef) as handle:
        lines = handle.readlines()
    size = next((re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", line) for line in lines
                 if re.match(r"\s*SIZE\s", line)), None)
    if size is None:
        fail("the LEF has no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    try:
        obs_start = next(index for index, line in enumerate(lines) if line.strip() == "OBS")
        obs_end = next(index for index in range(obs_start + 1, len(lines)) if lines[index].strip() == "END")
    except StopIteration:
        fail("the LEF has no OBS section")

    # Obstruction shapes by layer
    shapes = {}
    layer = None
    for line in lines[obs_start + 1:obs_end]:
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
            shapes.setdefault(layer, [])
        elif words[:1] == ["RECT"]:
            if layer is None:
                fail(f"a RECT before any LAYER: {line.strip()}")
            shapes[layer].append(tuple(float(value) for value in words[1:5]))
        elif words:
            fail(f"unread line in the OBS section: {line.strip()}")
    for name in FULL_LAYERS + (TRACK_LAYER,):
        if name not in shapes:
            fail(f"no obstruction on {name}")

    # The written abstract lists every shape of the layout, 2.8 million rectangles. The lower
    # layers are blocked over the whole block instead, and met4 everywhere but along the
    # reserved tracks, where only our own shapes that reach into a track's clearance stay.
    # Pins, power ports and met5 stay as written.
    edge = arguments.edge
    body = ["  OBS\n"]
    for name in FULL_LAYERS:
        body.append(f"    LAYER {name} ;\n")
        body.append(rect_line(edge, edge, width - edge, height - edge))

    # Met4: strips between the reserved tracks' clearances, and our shapes inside them
    clearance = half + spacing
    tracks = []
    track = start
    while track < width:
        if track - half >= 0:
            tracks.append(track)
        track += period
    strips = []
    left = edge
    for track in tracks:
        if track - clearance > left:
            strips.append((left, track - clearance))
        left = track + clearance
    if width - edge > left:
        strips.append((left, width - edge))
    kept = [shape for shape in shapes[TRACK_LAYER]
            if any(shape[0] < track + clearance and shape[2] > track - clearance for track in tracks)]
    body.append(f"    LAYER {TRACK_LAYER} ;\n")
    for x0, x1 in strips:
        body.append(rect_line(x0, edge, x1, height - edge))
    for shape in kept:
        body.append(rect_line(*shape))

    for name in KEPT_LAYERS:
        if shapes.get(name):
            body.append(f"    LAYER {name} ;\n")
            body.extend(rect_line(*shape) for shape in shapes[name])
    body.append("  END\n")

    with open(arguments.output, "w") as handle:
        handle.writelines(lines[:obs_start] + body + lines[obs_end + 1:])
    written = sum(len(shapes[name]) for name in shapes)
    print(f"obstructions: {written} shapes in, {len(strips)} {TRACK_LAYER} strips and one rectangle on each of"
          f" {', '.join(FULL_LAYERS)} out; {len(tracks)} reserved {TRACK_LAYER} tracks open, {len(kept)} of our"
          f" {TRACK_LAYER} shapes reach into them")

    # Open length of each reserved track
    clear = 0
    blocked_total = 0.0
    for track in tracks:
        spans = sorted((shape[1], shape[3]) for shape in kept
                       if shape[0] < track + clearance and shape[2] > track - clearance)
        blocked = 0.0
        top = 0.0
        for y0, y1 in spans:
            if y1 > top:
                blocked += y1 - max(y0, top)
                top = y1
        clear += blocked == 0
        blocked_total += blocked
    print(f"reserved tracks: x = {tracks[0]:.2f} + {period:.2f} k um, {len(tracks)} tracks, {clear} clear from"
          f" edge to edge, {100 * (1 - blocked_total / (len(tracks) * height)):.1f}% of their length open")


if __name__ == "__main__":
    main()
