"""Strict antenna check of a GDS, for the nets that cross an SRAM's edge.

The kit's antenna deck counts a protection diode on any net that a diode joins through a higher
metal, and the SRAM abstracts carry no antenna values, so a gate that an SRAM output drives, or an
SRAM input, can break the ratio in the GDS while both the router's check and the deck pass. This
script writes a stricter copy of the kit's deck at run time (outside the repository), in which a
diode never excuses a net, runs it with KLayout and counts the items of each rule in its report.
It fails on any item, on a missing or unparsable report, and on a KLayout error.

    python3 scripts/antenna_strict.py GDS TOPCELL WORKDIR
"""
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET
from pathlib import Path


def strict_deck(workdir: Path) -> Path:
    decks = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
    text = (decks / "antenna.drc").read_text()
    edits = [
        # no net counts as protected by a diode
        ("area(d) > 0.16 ? 1 : 0", "0"),
        # each ratio is measured without the diode's share
        ("{ var =>", '{ "d" => diode, var =>'),
        ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})"),
    ]
    for old, new in edits:
        if old not in text:
            sys.exit(f"antenna_strict: FAIL deck: the kit's antenna deck no longer holds '{old}'")
        text = text.replace(old, new)
    text, count = re.subn(r"(?m)^ *script_dir = .*$", f"  script_dir = '{decks}'", text)
    if count != 1:
        sys.exit("antenna_strict: FAIL deck: no single script_dir line in the kit's antenna deck")
    workdir.mkdir(parents=True, exist_ok=True)
    deck = workdir / "antenna_strict.drc"
    deck.write_text(text)
    return deck


def main() -> int:
    if len(sys.argv) != 4:
        print(__doc__)
        return 2
    gds, top, workdir = Path(sys.argv[1]).resolve(), sys.argv[2], Path(sys.argv[3]).resolve()
    if not gds.is_file():
        print(f"antenna_strict: FAIL inputs: {gds} is missing")
        return 1
    deck = strict_deck(workdir)
    report = workdir / "antenna_strict.lyrdb"
    report.unlink(missing_ok=True)
    log = workdir / "antenna_strict.log"
    with log.open("w") as handle:
        result = subprocess.run(
            ["klayout", "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", f"topcell={top}",
             "-rd", f"report={report}"],
            stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(f"antenna_strict: FAIL run: klayout exited {result.returncode}, see {log}")
        return 1
    try:
        root = ET.parse(report).getroot()
    except (OSError, ET.ParseError) as error:
        print(f"antenna_strict: FAIL report: {report} cannot be read ({error})")
        return 1
    rules = [c.findtext("name") for c in root.iter("category")]
    if not rules:
        print(f"antenna_strict: FAIL report: {report} names no rules")
        return 1
    counts = {rule: 0 for rule in rules}
    for item in root.iter("item"):
        rule = (item.findtext("category") or "").strip("'\"")
        counts[rule] = counts.get(rule, 0) + 1
    failed = {rule: n for rule, n in counts.items() if n}
    print(f"antenna_strict: {len(rules)} rules read from {report}")
    for rule, n in sorted(failed.items()):
        print(f"FAIL {rule}: {n} items")
    if failed:
        print(f"antenna_strict: {sum(failed.values())} items over the strict rules")
        return 1
    print("PASS antenna_strict: no item over the strict rules")
    return 0


if __name__ == "__main__":
    sys.exit(main())
