# Abstract outline and obstructions

import re
import sys

import pya

# Arguments from klayout -rd
raw_lef = globals()["raw"]
def_file = globals()["def_file"]
lef_out = globals()["out"]
obstructed_layers = globals()["obstruct"].split()
power_layer = globals()["power_layer"]


def fail(message):
    print(f"lef_outline: ERROR {message}")
    sys.exit(1)


# Read the die outline from the DEF header
header = []
with open(def_file) as handle:
    for line in handle:
        header.append(line)
        if line.startswith("DIEAREA"):
            break
header = "".join(header)
units_match = re.search(r"UNITS DISTANCE MICRONS (\d+)", header)
die_match = re.search(r"^DIEAREA(.*);", header, re.M)
if not units_match or not die_match:
    fail(f"no UNITS or DIEAREA in the header of {def_file}")
def_units = int(units_match.group(1))
corners = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die_match.group(1))]
if len(corners) == 2:
    (x1, y1), (x2, y2) = corners
    corners = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
if len(corners) < 4:
    fail(f"DIEAREA with {len(corners)} points")

# Read the abstract that OpenROAD wrote
with open(raw_lef) as handle:
    lines = handle.read().split("\n")
lef_units_match = re.search(r"DATABASE MICRONS (\d+)", "\n".join(lines))
if not lef_units_match:
    fail(f"no DATABASE MICRONS in {raw_lef}")
units = int(lef_units_match.group(1))
if units != def_units:
    fail(f"LEF units {units} differ from DEF units {def_units}")
outline = pya.Region(pya.Polygon([pya.Point(x, y) for x, y in corners]))
box = outline.bbox()
is_rectangle = outline.area() == box.area()
print(f"lef_outline: outline of {len(corners)} points, bounding box {box.width() / units} x {box.height() / units} um")


def to_units(text):
    return round(float(text) * units)


def microns(value):
    text = f"{value / units:.3f}".rstrip("0").rstrip(".")
    return text if text != "-0" else "0"


# Split the macro into its head, its pins, its obstructions and its end
head = []
pins = []
tail = []
index = 0
while index < len(lines) and not lines[index].startswith("  PIN "):
    head.append(lines[index])
    index += 1
while index < len(lines) and lines[index].startswith("  PIN "):
    name = lines[index].split()[1]
    block = []
    while index < len(lines) and lines[index] != f"  END {name}":
        block.append(lines[index])
        index += 1
    if index == len(lines):
        fail(f"pin {name} has no END")
    block.append(lines[index])
    pins.append((name, block))
    index += 1
if index < len(lines) and lines[index].strip() == "OBS":
    while index < len(lines) and lines[index] != "  END":
        index += 1
    index += 1
tail = lines[index:]
if not pins or not tail or not tail[0].startswith("END "):
    fail(f"unexpected layout of {raw_lef} near line {index + 1}")
size_match = re.search(r"SIZE (\S+) BY (\S+) ;", "\n".join(head))
if not size_match or (to_units(size_match.group(1)), to_units(size_match.group(2))) != (box.width(), box.height()):
    fail("SIZE differs from the die's bounding box")

# Collect the pin shapes, keeping only the power layer for supplies
pin_shapes = {}
result_pins = []
dropped = 0
for name, block in pins:
    use_match = re.search(r"USE (\S+) ;", "\n".join(block))
    is_supply = use_match is not None and use_match.group(1) in ("POWER", "GROUND")
    layer = None
    kept = []
    for line in block:
        word = line.split()
        if word[0] == "LAYER":
            layer = word[1]
        elif word[0] == "RECT":
            rectangle = pya.Box(*[to_units(value) for value in word[1:5]])
            if is_supply and layer != power_layer:
                dropped += 1
                continue
            pin_shapes.setdefault(layer, pya.Region()).insert(rectangle)
            kept.append((layer, line))
        elif word[0] not in ("PIN", "DIRECTION", "USE", "SHAPE", "PORT", "END"):
            fail(f"unexpected line in pin {name}: {line.strip()}")
    if not kept:
        fail(f"pin {name} has no shape left")
    if is_supply:
        rebuilt = [line for line in block if line.split()[0] in ("PIN", "DIRECTION", "USE", "SHAPE")]
        rebuilt += ["    PORT", f"      LAYER {power_layer} ;"]
        rebuilt += [line for layer, line in kept]
        rebuilt += ["    END", f"  END {name}"]
        block = rebuilt
        print(f"lef_outline: supply pin {name} with {len(kept)} shapes on {power_layer}")
    result_pins.append(block)
if dropped:
    print(f"lef_outline: dropped {dropped} supply shapes below {power_layer}, which the obstructions cover")

# Obstruct each layer over the outline, less the pins on it
obstructions = ["  OBS"]
for layer in obstructed_layers:
    covered = outline - pin_shapes.get(layer, pya.Region())
    rectangles = sorted((polygon.bbox() for polygon in
                         covered.decompose_trapezoids_to_region(pya.Polygon.TD_htrapezoids).each()),
                        key=lambda item: (item.bottom, item.left))
    if sum(rectangle.area() for rectangle in rectangles) != covered.area():
        fail(f"the obstruction on {layer} does not split into rectangles")
    obstructions.append(f"    LAYER {layer} ;")
    for rectangle in rectangles:
        obstructions.append(f"     RECT  {microns(rectangle.left)} {microns(rectangle.bottom)} "
                            f"{microns(rectangle.right)} {microns(rectangle.top)} ;")
    print(f"lef_outline: {layer} obstructed by {len(rectangles)} rectangles")

# Describe a rectilinear outline on the overlap layer, after every other obstruction
# A reader whose technology lacks the OVERLAP layer drops this shape with a warning.
# Placed first, OpenROAD dropped every obstruction that followed it.
if not is_rectangle:
    points = " ".join(f"{microns(x)} {microns(y)}" for x, y in corners)
    obstructions += ["    LAYER OVERLAP ;", f"     POLYGON  {points} ;"]
    print("lef_outline: outline written on OVERLAP")
obstructions.append("  END")

with open(lef_out, "w") as handle:
    for block in [head] + result_pins + [obstructions, tail]:
        handle.write("\n".join(block) + "\n")
print(f"lef_outline: wrote {lef_out} with {len(result_pins)} pins")
