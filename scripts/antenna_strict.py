#!/usr/bin/env python3
# ============================================================================
# antenna_strict.py : kit antenna deck without late diode credit
# ============================================================================
"""Run the kit's antenna deck on a GDS with diodes credited only where they
join the gate at or below the layer that is judged.

Usage: antenna_strict.py GDS TOPCELL OUT_DIR [--threads N] [--timeout S]
Exits 1 on a gate over the bar and 2 when the deck cannot run or its
report cannot be read.
"""

import argparse
import os
import re
import subprocess
import sys

# ----------------------------------------------------------------------------
# Rule and bar
# ----------------------------------------------------------------------------

# The kit's deck protects a gate by any diode on its net, so a gate that
# a driver joins only through a higher metal passes while its lower
# metal is etched unprotected. The copy credits a diode (of more than
# the rule's 0.16 um2) only once it is joined, and ratios of up to 1.1
# times the cumulative metal limit (220 for 200) stand, as the sign-off
# command's notes on this deck give.
STAND_FACTOR = 1.1
METAL_LIMIT = 200.0
CUMULATIVE = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4", "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
}
EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    (r"\{ var =>", '{ "d" => diode, var =>'),
    (r"area\(#\{var\}\)", lambda match: "area(d) > 0.16 ? 0 : " + match.group(0)),
]


def strict_deck(kit_deck, deck):
    with open(kit_deck, encoding="utf-8") as handle:
        text = handle.read()
    for pattern, replacement in EDITS:
        text, count = re.subn(pattern, replacement, text)
        if count == 0:
            raise RuntimeError("the kit's antenna deck has no '%s'" % pattern)
    folder = os.path.dirname(kit_deck)
    text, count = re.subn(r"^ *script_dir = .*$", "script_dir = '%s'" % folder, text, count=1, flags=re.M)
    if count != 1:
        raise RuntimeError("the kit's antenna deck sets no script_dir")
    with open(deck, "w", encoding="utf-8") as handle:
        handle.write(text)


def read_report(path):
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    if "<report-database>" not in text:
        raise RuntimeError("%s is no report database" % path)
    items = []
    for body in re.findall(r"<item>(.*?)</item>", text, re.S):
        category = re.search(r"<category>'?([^'<]*)'?</category>", body)
        cell = re.search(r"<cell>([^<]*)</cell>", body)
        polygon = re.search(r"polygon: \(([-0-9.]+),([-0-9.]+)", body)
        if not (category and cell and polygon):
            raise RuntimeError("unparsed item in %s: %s" % (path, " ".join(body.split())[:200]))
        values = {key: float(value) for key, value in re.findall(r"\[#(\w+)\] float: ([-0-9.e+]+)", body)}
        items.append((category.group(1), cell.group(1), (float(polygon.group(1)), float(polygon.group(2))), values))
    return items


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("topcell")
    parser.add_argument("out")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=5400)
    args = parser.parse_args()

    if not os.path.isfile(args.gds):
        print("FAIL no GDS %s" % args.gds)
        return 2
    os.makedirs(args.out, exist_ok=True)
    kit_deck = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc")
    deck = os.path.join(args.out, "antenna_strict.drc")
    report = os.path.join(args.out, "antenna_strict.lyrdb")
    if os.path.exists(report):
        os.remove(report)
    try:
        strict_deck(kit_deck, deck)
    except (OSError, RuntimeError) as error:
        print("FAIL %s" % error)
        return 2

    command = ["klayout", "-b", "-r", deck, "-rd", "input=" + os.path.abspath(args.gds),
               "-rd", "topcell=" + args.topcell, "-rd", "report=" + os.path.abspath(report),
               "-rd", "threads=%d" % args.threads]
    with open(os.path.join(args.out, "klayout.log"), "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            print("FAIL the deck ran past %d s" % args.timeout)
            return 2
    if result.returncode != 0 or not os.path.isfile(report):
        print("FAIL the deck ended with %d (log %s)" % (result.returncode, log.name))
        return 2
    try:
        items = read_report(report)
    except (OSError, RuntimeError) as error:
        print("FAIL %s" % error)
        return 2

    # One line a flagged gate, at its worst layer
    gates = {}
    others = []
    for category, cell, point, values in items:
        layer = category[len("Ant.b_"):] if category.startswith("Ant.b_") else None
        if layer not in CUMULATIVE or CUMULATIVE[layer] not in values:
            others.append("%s in %s at (%.3f, %.3f)" % (category, cell, point[0], point[1]))
            continue
        ratio = values[CUMULATIVE[layer]]
        key = (cell, point)
        if key not in gates or ratio > gates[key][0]:
            gates[key] = (ratio, layer)

    bar = STAND_FACTOR * METAL_LIMIT
    over = 0
    for (cell, point), (ratio, layer) in sorted(gates.items(), key=lambda entry: -entry[1][0]):
        stands = ratio <= bar
        over += 0 if stands else 1
        print("%s gate in %s at (%.3f, %.3f): cumulative ratio %.1f up to %s, %s %.0f"
              % ("PASS" if stands else "FAIL", cell, point[0], point[1], ratio, layer,
                 "stands at most" if stands else "over", bar))
    for text in others:
        print("FAIL %s" % text)
    print("antenna_strict: %s, %d gates flagged, %d over %.0f, %d other items"
          % ("PASS" if over == 0 and not others else "FAIL", len(gates), over, bar, len(others)))
    return 1 if over or others else 0


if __name__ == "__main__":
    sys.exit(main())
