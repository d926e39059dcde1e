"""Current through each via under a block's supply pins, from the block's own drop solution."""
import csv
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: pin_current.py OUTPUT NET=CURRENT_CSV ...")
    output = sys.argv[1]
    rows = []
    for entry in sys.argv[2:]:
        net, _, path = entry.partition("=")
        try:
            table = list(csv.reader(open(path)))
        except OSError as error:
            sys.exit(f"FAIL {net}: cannot read {path}: {error}")
        if not table or len(table[0]) != 7 or not table[0][0].startswith("Node0 Layer"):
            sys.exit(f"FAIL {net}: {path} has no segment table")

        # PIN LAYER
        # The pins lie on the highest layer of the solution, and the current leaves them only
        # through the vias down to the next layer.
        segments = []
        for number, line in enumerate(table[1:], start=2):
            try:
                layer0, x0, y0, layer1, x1, y1, amps = line
                segments.append((layer0, float(x0), float(y0), layer1, float(x1), float(y1), float(amps)))
            except ValueError:
                sys.exit(f"FAIL {net}: cannot read line {number} of {path}")
        layers = sorted({segment[0] for segment in segments} | {segment[3] for segment in segments},
                        key=lambda name: int(name[1:]) if name[1:].isdigit() else -1)
        pin_layer = layers[-1]
        vias = []
        for layer0, x0, y0, layer1, x1, y1, amps in segments:
            if (layer0 == pin_layer) == (layer1 == pin_layer):
                continue
            x, y = (x0, y0) if layer0 == pin_layer else (x1, y1)
            vias.append((x, y, amps))
        if not vias:
            sys.exit(f"FAIL {net}: no via leaves {pin_layer} in {path}")
        total = sum(via[2] for via in vias)
        if total <= 0:
            sys.exit(f"FAIL {net}: no current leaves {pin_layer} in {path}")
        print(f"{net}: {len(vias)} vias under the {pin_layer} pins carry {1e3 * total:.3f} mA")
        rows += [f"{net} {pin_layer} {x:.4f} {y:.4f} {amps:.6e}" for x, y, amps in vias]
    with open(output, "w") as file:
        file.write("\n".join(rows) + "\n")


main()
