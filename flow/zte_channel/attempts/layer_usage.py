"""Each layer's use in bands of 40 um, from the map of layer_usage.tcl.

With a second argument, the map is also written in the form that
flow/zte_channel/congestion_map.py draws: horizontal layers (met1, met3) and
vertical layers (met2, met4) summed in each routing cell.
"""
import sys

BAND = 40.0


def main(path, drawn=None):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if len(lines) < 2:
        raise SystemExit(f"{path}: no routing cells")
    bands = {}
    rows = []
    for line in lines[1:]:
        fields = line.split()
        if len(fields) != 9:
            raise SystemExit(f"{path}: unreadable row: {line[:60]}")
        band = int(float(fields[0]) // BAND)
        layers = dict(zip(fields[1::2], (cells.split(",") for cells in fields[2::2])))
        row = []
        for index in range(len(layers["met1"])):
            figures = []
            for pair in (("met1", "met3"), ("met2", "met4")):
                usage = sum(float(layers[name][index].split("/")[0]) for name in pair)
                free = sum(float(layers[name][index].split("/")[1]) for name in pair)
                figures += [f"{usage:g}", f"{free:g}"]
            row.append("/".join(figures))
        rows.append(" ".join(row))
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
    if drawn:
        with open(drawn, "w") as handle:
            handle.write(lines[0] + "\n" + "\n".join(rows) + "\n")


if __name__ == "__main__":
    if len(sys.argv) not in (2, 3):
        raise SystemExit("usage: layer_usage.py MAP [DRAWN_MAP]")
    main(*sys.argv[1:])
