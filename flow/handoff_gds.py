import argparse
import re
import sys

import klayout.db as db


def gds_layers(path):
    """The GDS layer and datatype of each LEF layer and purpose, from the kit's layer map."""
    text = open(path).read()
    match = re.search(r"<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>", text, re.S)
    if not match:
        sys.exit(f"{path}: no LEF/DEF layer map")
    return {name: (int(layer), int(datatype)) for name, layer, datatype in
            re.findall(r"'([\w.]+) : (\d+)/(\d+)'", match.group(1))}


def read_abstracts(paths):
    """Outline and pin shapes of every macro in the LEF files. Obstructions are not read."""
    macros = {}
    for path in paths:
        text = open(path).read()
        for macro in re.finditer(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S):
            body = macro.group(2)
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
            pins = []
            for pin in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
                layer = None
                for line in pin.group(2).splitlines():
                    words = line.split()
                    if words[:1] == ["LAYER"]:
                        layer = words[1]
                    elif words[:1] == ["RECT"]:
                        pins.append((pin.group(1), layer, tuple(float(value) for value in words[1:5])))
            if not size or not pins:
                sys.exit(f"{path}: macro {macro.group(1)} has no SIZE or no pin shapes")
            macros[macro.group(1)] = {"size": (float(size.group(1)), float(size.group(2))), "pins": pins}
    return macros


def main():
    parser = argparse.ArgumentParser(description="Put the SRAM abstracts into their empty cells of the GDS.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layers = gds_layers(args.lyt)
    abstracts = read_abstracts(args.lef)
    layout = db.Layout()
    layout.read(args.gds)

    # Pins go on the pin and label datatypes alone. Drawn on metal, the pins and the obstructions
    # would short against the SRAM layout that the chip merges into the same cells.
    for name, abstract in abstracts.items():
        cell = layout.cell(name)
        if cell is None or not cell.is_empty():
            sys.exit(f"{args.gds}: {name} is {'missing' if cell is None else 'not an empty cell'}")
        width, height = abstract["size"]
        cell.shapes(layout.layer(*layers["BOUNDARY"])).insert(db.DBox(0, 0, width, height))
        labelled = set()
        for pin, layer, (left, bottom, right, top) in abstract["pins"]:
            cell.shapes(layout.layer(*layers[f"{layer}.PIN"])).insert(db.DBox(left, bottom, right, top))
            if pin not in labelled:
                centre = db.DVector((left + right) / 2, (bottom + top) / 2)
                cell.shapes(layout.layer(*layers[f"{layer}.LABEL"])).insert(db.DText(pin, db.DTrans(centre)))
                labelled.add(pin)
        print(f"HANDOFF: {name} {width} x {height} um, {len(labelled)} pins, {len(abstract['pins'])} pin shapes")

    # The output name may end in something other than .gds, so the format is named.
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    layout.write(args.out, options)


if __name__ == "__main__":
    main()
