#!/usr/bin/env python3
"""Writes the top's supply feed points for the drop analysis.

Each rail is fed from bumps on a 40 um grid, VDD and VSS interleaved by half
a pitch in both directions. A bump is a 16 um pad, and it feeds every M9
strap of its rail under it at three points 6 um apart, so one bump is not
one point of current on a thin strap. The die's bump array does not stop at
the block's outline, so a pad that straddles an edge feeds the straps inside
the outline through the points that lie inside it. Cut off at the outline
instead, each rail had one edge strip 30 to 40 um from its nearest bump.
"""

import argparse


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--die", type=float, nargs=2, default=[645.408, 305.64])
    parser.add_argument("--pitch", type=float, default=40.0)
    parser.add_argument("--pad", type=float, default=16.0)
    parser.add_argument("--strap-pitch", type=float, default=6.0)
    parser.add_argument("--strap-width", type=float, default=2.0)
    parser.add_argument("--vdd-strap", type=float, default=4.432, help="west edge of the first VDD M9 strap")
    parser.add_argument("--vss-strap", type=float, default=1.432, help="west edge of the first VSS M9 strap")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    width, height = args.die
    rails = {
        "VDD": (args.pitch / 2, args.pitch / 2, args.vdd_strap),
        "VSS": (args.pitch, args.pitch, args.vss_strap),
    }
    lines = [
        "# Written by flow/acl_top/bump_sources.py; do not edit",
        f"# M9 straps {args.strap_width:g} um wide, each rail every {args.strap_pitch:g} um",
        f"# Bumps on a {args.pitch:g} um grid for each rail, {args.pad:g} um pads, fed onto the M9 straps",
        "[power]",
    ]
    for rail, (x0, y0, strap) in rails.items():
        points = []
        bumps = 0
        y = y0 - args.pitch * int((y0 + args.pad / 2) // args.pitch)
        while y - args.pad / 2 < height:
            x = x0 - args.pitch * int((x0 + args.pad / 2) // args.pitch)
            while x - args.pad / 2 < width:
                centres = []
                k = 0
                while strap + k * args.strap_pitch + args.strap_width <= width:
                    centre = strap + k * args.strap_pitch + args.strap_width / 2
                    if abs(centre - x) <= args.pad / 2:
                        centres.append(centre)
                    k += 1
                inside = [y + dy for dy in (-6.0, 0.0, 6.0) if 0.0 < y + dy < height]
                if centres and inside:
                    bumps += 1
                    for centre in centres:
                        for point_y in inside:
                            points.append(f'["M9", {centre:.3f}, {point_y:.3f}]')
                x += args.pitch
            y += args.pitch
        lines.append(f"# {rail}: {bumps} bumps, {len(points)} feed points")
        lines.append(f"sources.{rail} = [")
        lines.extend(f"  {point}," for point in points)
        lines.append("]")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
