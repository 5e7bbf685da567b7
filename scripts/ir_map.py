#!/usr/bin/env python3
"""Worst static IR drop per square of the die, from sign-off's voltage file of one net."""
import argparse
import csv
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages", help="build/signoff/LEVEL/ir/NET.voltage.csv")
    parser.add_argument("--supply", type=float, default=0.7, help="supply voltage of the analysis, V")
    parser.add_argument("--square", type=float, default=20.0, help="side of a square, um")
    args = parser.parse_args()

    points = []
    try:
        with open(args.voltages) as handle:
            reader = csv.reader(handle)
            header = next(reader)
            if header[3:6] != ["X location", "Y location", "Voltage"]:
                sys.exit(f"ir_map: unexpected columns {header}")
            for row in reader:
                points.append((float(row[3]), float(row[4]), float(row[5])))
    except (OSError, StopIteration, ValueError, IndexError) as error:
        sys.exit(f"ir_map: cannot read {args.voltages}: {error}")
    if not points:
        sys.exit(f"ir_map: no points in {args.voltages}")

    ground = sum(p[2] for p in points) / len(points) < args.supply / 2
    worst = {}
    for x, y, volts in points:
        drop = (volts if ground else args.supply - volts) / args.supply * 100
        key = (int(x // args.square), int(y // args.square))
        worst[key] = max(worst.get(key, 0.0), drop)

    columns = max(k[0] for k in worst) + 1
    rows = max(k[1] for k in worst) + 1
    top = max(worst.items(), key=lambda item: item[1])
    print(f"worst {top[1]:.2f}% in the square at x {top[0][0] * args.square:.0f}, y {top[0][1] * args.square:.0f} um")
    print("   y\\x " + " ".join(f"{c * args.square:4.0f}" for c in range(columns)))
    for row in range(rows - 1, -1, -1):
        cells = [f"{worst[(c, row)]:4.1f}" if (c, row) in worst else "   ." for c in range(columns)]
        print(f"{row * args.square:6.0f} " + " ".join(cells))


if __name__ == "__main__":
    main()
