import argparse
import os
import sys


def better(source, target, step, kind):
    """Copy a view run's sta.tsv, with the slack of the rows raised by step ns: with kind "boundary" those that
    start or end at a tile pin, with kind "top" those that do neither."""
    with open(source) as stream:
        rows = [line.rstrip("\n").split("\t") for line in stream]
    tiles = set()
    for fields in rows:
        if fields[0] == "cell" and len(fields) > 3 and fields[1] == "snook_tile":
            tiles.update(fields[3:])
    if not tiles:
        sys.exit(f"no snook_tile instance in {source}")
    if ["end"] not in rows:
        sys.exit(f"{source} stops before its end row")

    moved = 0
    for fields in rows:
        if fields[0] != "slack":
            continue
        if len(fields) != 7:
            sys.exit(f"unparsed row '{chr(9).join(fields)}' in {source}")
        across = any(pin.split("/")[0] in tiles for pin in fields[5:7])
        if across == (kind == "boundary"):
            fields[4] = f"{float(fields[4]) + step:.6f}"
            moved += 1
    if not moved:
        sys.exit(f"no slack row of the kind '{kind}' in {source}")

    os.makedirs(os.path.dirname(target), exist_ok=True)
    with open(target, "w") as stream:
        stream.write("".join("\t".join(fields) + "\n" for fields in rows))
    return moved


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--view", required=True, help="sign-off folder of the top timed with the tile's views")
    parser.add_argument("--out", required=True)
    parser.add_argument("--better-ps", type=float, default=100.0)
    parser.add_argument("--rows", choices=("boundary", "top"), default="boundary",
                        help="raise the rows across the tile boundary, or the top's own rows")
    args = parser.parse_args()

    for mode in ("func", "shift"):
        for corner in ("SS", "FF"):
            path = os.path.join("timing", mode, corner, "sta.tsv")
            moved = better(os.path.join(args.view, path), os.path.join(args.out, path), args.better_ps / 1000, args.rows)
            print(f"{path}: {moved} rows ({args.rows}) {args.better_ps:g} ps better")


if __name__ == "__main__":
    main()
