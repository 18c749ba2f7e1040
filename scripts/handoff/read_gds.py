import sys

import klayout.db


def main(gds, facts_path):
    facts = {}
    with open(facts_path) as handle:
        for line in handle:
            words = line.split()
            if words:
                facts[words[0]] = words[1:]
    layout = klayout.db.Layout()
    layout.read(gds)
    failures = []

    tops = [cell.name for cell in layout.top_cells()]
    if tops != ["vcap"]:
        print(f"top cells {tops}, expected vcap only")
        return 1
    top = layout.top_cells()[0]
    box = top.dbbox()
    found = [box.left, box.bottom, box.right, box.top]
    die = [float(value) for value in facts["die"]]
    if any(abs(a - b) > 1e-3 for a, b in zip(found, die)):
        failures.append(f"outline {found} differs from the die {die}")

    # every master placed in the database must be in the stream. The kit's SRAM layouts are empty stubs.
    macros = set(facts["macros"])
    missing = []
    empty = []
    stubs = []
    for name in facts["masters"]:
        cell = layout.cell(name)
        if cell is None:
            missing.append(name)
        elif cell.is_empty():
            (stubs if name in macros else empty).append(name)
    if missing:
        failures.append(f"{len(missing)} masters missing: {' '.join(missing[:10])}")
    if empty:
        failures.append(f"{len(empty)} standard cells empty: {' '.join(empty[:10])}")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"gds: top vcap, outline {found} um, {len(facts['masters']) - len(missing)} of {len(facts['masters'])} masters present")
    if stubs:
        print(f"gds: empty macro layouts {' '.join(stubs)}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], sys.argv[2]))
