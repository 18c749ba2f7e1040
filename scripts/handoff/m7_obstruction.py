import re
import sys

import klayout.db


def micron_text(value, units):
    digits = len(str(units)) - 1
    return f"{value / units:.{digits}f}".rstrip("0").rstrip(".")


def supply_pins(text, units):
    pins = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)\n  END \1$", text, re.S | re.M):
        if not re.search(r"USE (POWER|GROUND) ;", body):
            continue
        region = klayout.db.Region()
        for layer, rects in re.findall(r"LAYER (\S+) ;\n((?:\s+RECT .*\n?)+)", body):
            if layer != "M6":
                raise ValueError(f"supply pin {name} has a shape on {layer}")
            for rect in re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", rects):
                region.insert(klayout.db.Box(*(round(float(value) * units) for value in rect)))
        pins[name] = region
    return pins


def read_shapes(path):
    units = None
    via = {}
    shapes = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[0] == "dbu":
                units = int(words[1])
            elif words[0] == "VIA67":
                via[words[1]] = klayout.db.Box(*(int(value) for value in words[2:]))
            elif words[0] == "M7":
                shapes.append(klayout.db.Box(*(int(value) for value in words[1:])))
            else:
                raise ValueError(f"{path}: unknown line {line.strip()}")
    return units, via, shapes


def main(lef_path, shapes_path, margin_text):
    with open(lef_path) as handle:
        text = handle.read()
    units = int(re.search(r"DATABASE MICRONS (\d+) ;", text).group(1))
    width, height = (round(float(value) * units) for value in re.search(r"SIZE (\S+) BY (\S+) ;", text).groups())
    die = klayout.db.Box(0, 0, width, height)
    pins = supply_pins(text, units)
    shape_units, via, shapes = read_shapes(shapes_path)
    margin = round(float(margin_text) * units)
    failures = []
    if sorted(pins) != ["VDD", "VSS"]:
        failures.append(f"supply pins {sorted(pins)} in the abstract, expected VDD and VSS")
    if shape_units != units:
        failures.append(f"{shapes_path} has {shape_units} units per um, the abstract {units}")
    if sorted(via) != ["M6", "M7", "V6"]:
        failures.append(f"VIA67 has shapes on {sorted(via)}, expected M6, V6 and M7")
    if not shapes:
        failures.append(f"no M7 shapes in {shapes_path}")

    # write_abstract_lef obstructs M7 with one rectangle over the die
    obstruction = re.search(r"\n  OBS\n((?:    LAYER \S+ ;\n(?:     RECT .*\n)+)+)  END\n", text)
    whole = f"    LAYER M7 ;\n     RECT  0 0 {micron_text(width, units)} {micron_text(height, units)} ;\n"
    if obstruction is None:
        failures.append(f"no OBS section in {lef_path}")
    elif obstruction.group(1).count(whole) != 1:
        failures.append("M7 is not obstructed by exactly one rectangle over the die")
    elif "LAYER V6 ;" in obstruction.group(1):
        failures.append("V6 is obstructed, which would block every supply via")
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        return 1

    # grown shapes, merged and cut into rectangles along the M7 direction
    blocked = klayout.db.Region([shape.enlarged(margin, margin) for shape in shapes])
    blocked = (blocked & klayout.db.Region(die)).merged()
    rectangles = blocked.decompose_convex_to_region(klayout.db.Polygon.PO_vertical)
    boxes = sorted((polygon.bbox() for polygon in rectangles.each()), key=lambda box: (box.left, box.bottom))
    if not all(polygon.is_box() for polygon in rectangles.each()) or \
            not (klayout.db.Region(boxes) ^ blocked).is_empty() or sum(box.area() for box in boxes) != blocked.area():
        print("FAIL the M7 obstruction does not split into disjoint rectangles")
        return 1
    lines = ["    LAYER M7 ;\n"]
    for box in boxes:
        corners = (box.left, box.bottom, box.right, box.top)
        lines.append(f"     RECT  {' '.join(micron_text(value, units) for value in corners)} ;\n")
    start, end = obstruction.span(1)
    with open(lef_path, "w") as handle:
        handle.write(text[:start] + obstruction.group(1).replace(whole, "".join(lines)) + text[end:])
    print(f"m7: {len(boxes)} obstruction rectangles from {len(shapes)} shapes grown by {margin_text} um, "
          f"{100 * blocked.area() / die.area():.1f}% of the block")

    # via centres where the VIA67's M6 pad lies on a strap and its M7 pad clears the obstruction
    m6, m7 = via["M6"], via["M7"]
    keepout = klayout.db.Region(
        [klayout.db.Box(box.left - m7.right, box.bottom - m7.top, box.right - m7.left, box.top - m7.bottom) for box in boxes])
    summary = []
    for name, region in sorted(pins.items()):
        open_share = 100 * (region - blocked).area() / region.area()
        spots = 0
        straps = 0
        for strap in region.each():
            strap = strap.bbox()
            centres = klayout.db.Box(strap.left - m6.left, strap.bottom - m6.bottom, strap.right - m6.right, strap.top - m6.top)
            count = (klayout.db.Region(centres) - keepout).merged().count()
            spots += count
            straps += count > 0
        print(f"m7: {name} {open_share:.1f}% of the pin area under open M7, {spots} VIA67 spots, "
              f"{straps} of {region.count()} straps reachable")
        summary.append(f"{name} {open_share:.1f}% ({spots} via spots)")
        if not spots:
            failures.append(f"no VIA67 fits on {name}")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"supply pins under open M7: {', '.join(summary)}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:]))
