"""Each layer's use in bands of 40 um, from the map of layer_usage.tcl."""
import sys

BAND = 40.0


def main(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if len(lines) < 2:
        raise SystemExit(f"{path}: no routing cells")
    bands = {}
    for line in lines[1:]:
        fields = line.split()
        if len(fields) != 9:
            raise SystemExit(f"{path}: unreadable row: {line[:60]}")
        band = int(float(fields[0]) // BAND)
        for name, cells in zip(fields[1::2], fields[2::2]):
            used = capacity = over = 0.0
            for cell in cells.split(","):
                usage, free = (float(value) for value in cell.split("/"))
                used += usage
                capacity += free
                over += usage > free
            total = bands.setdefault(band, {}).setdefault(name, [0.0, 0.0, 0])
            total[0] += used
            total[1] += capacity
            total[2] += over
    print("band (um)    met1          met2          met3          met4       (use, routing cells over)")
    for band in sorted(bands):
        cells = []
        for name in ("met1", "met2", "met3", "met4"):
            used, capacity, over = bands[band][name]
            cells.append(f"{100 * used / capacity if capacity else 0:5.0f}% {over:4.0f}")
        print(f"{band * BAND:4.0f}-{(band + 1) * BAND:4.0f}  " + "   ".join(cells))


if __name__ == "__main__":
    if len(sys.argv) != 2:
        raise SystemExit("usage: layer_usage.py MAP")
    main(sys.argv[1])
