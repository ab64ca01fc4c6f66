"""Read the antenna deck's report and judge it.

usage: python3 scripts/check_antenna.py REPORT.lyrdb

Every cumulative metal and via rule of the deck (Ant.b_Metal1 to Ant.b_TopMetal2, Ant.d_Via1 to
Ant.d_TopVia2) must be in the report as a category, and any item under a rule whose name starts
with 'Ant.' is a miss. Prints PASS antenna_gds or FAIL antenna_gds with each miss's rule and the
box of the gate in um, and exits 1 on a FAIL.
"""
import re
import sys
import xml.etree.ElementTree as ElementTree

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
EXPECTED = [f"Ant.b_{m}" for m in METALS] + [f"Ant.d_{v}" for v in VIAS]


def fail(message):
    print(f"FAIL antenna_gds: {message}")
    sys.exit(1)


def box_of(value):
    """Box in um of the coordinates in an item's value text."""
    numbers = [float(n) for n in re.findall(r"-?\d+(?:\.\d+)?", value)]
    if len(numbers) < 4:
        return None
    xs, ys = numbers[0::2], numbers[1::2]
    return f"({min(xs):.2f} {min(ys):.2f}) to ({max(xs):.2f} {max(ys):.2f})"


def main():
    if len(sys.argv) != 2:
        fail("usage: check_antenna.py REPORT.lyrdb")
    try:
        root = ElementTree.parse(sys.argv[1]).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"the report can't be read: {error}")
    categories = set()
    for category in root.iter("category"):
        name = category.findtext("name")
        if name:
            categories.add(name.strip("'"))
    missing = [name for name in EXPECTED if name not in categories]
    if missing:
        fail(f"the report has no category for {', '.join(missing)}; the deck did not finish")
    misses = []
    items = root.find("items")
    for item in (items if items is not None else []):
        rule = (item.findtext("category") or "").strip("'")
        if not rule.startswith("Ant."):
            continue
        value = item.find("values/value")
        where = box_of(value.text) if value is not None and value.text else None
        misses.append((rule, where or "no shape"))
    if misses:
        # A gate over the ratio on one layer is over it on every layer above, since the ratio is
        # cumulative: list each gate once, under the lowest rule that flags it
        counts = {}
        gates = {}
        for rule, where in misses:
            counts[rule] = counts.get(rule, 0) + 1
            gates.setdefault(where, rule)
        summary = ", ".join(f"{rule} {count}" for rule, count in sorted(counts.items()))
        print(f"FAIL antenna_gds: {len(gates)} gates over the ratio, {len(misses)} items ({summary})")
        for where, rule in list(gates.items())[:40]:
            print(f"    gate {where}, from {rule}")
        sys.exit(1)
    print(f"PASS antenna_gds: no gate over the ratio in {len(EXPECTED)} cumulative rules and the others")


main()
