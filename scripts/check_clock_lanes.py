#!/usr/bin/env python3
# ============================================================================
# check_clock_lanes.py : top clock trunk rule, layers and lanes
# ============================================================================
"""Hold the routed top's clock trunk to its rule, layers and lanes.

Usage: check_clock_lanes.py DATABASE.odb
Exits 1 on any miss and 2 when the database cannot be read.
"""

import math
import os
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit",
                           os.path.abspath(__file__), *sys.argv[1:]])

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# The runs of the trunk and H-tree lie on Metal4 and Metal5. Below them a
# net may only reach its pins, so a run there is no longer than the lane
# band is high (96 um); the branches into the partition pins reach their
# tap buffer and pin from the lowest layers.

CLOCKS          = ["core_clk", "bx_clk"]
RULE_NAME       = "trunk_spacing"
RULE_FACTORS    = {"Metal4": 2, "Metal5": 3}
RUN_LAYERS      = ["Metal4", "Metal5"]
ACCESS_LAYERS   = ["Metal2", "Metal3"]
ACCESS_RUN_UM   = 96.0
LONG_NET_UM     = 300.0
RUN_SHARE_MIN   = 0.90
PARTITION_HALO  = 10.0
LANE_ROWS       = 2
GRID_UM         = 20.0


class Report:
    def __init__(self):
        self.misses = 0

    def check(self, passed, text):
        print(("PASS " if passed else "FAIL ") + text)
        if not passed:
            self.misses += 1

    def note(self, text):
        print("NOTE " + text)


# Trunk and H-tree nets of one clock, with the lane of each net's driver:
# the branches into the partition pins on lane 0, the first H-tree level
# on lane 1, the trunk on lane 2 and the taps on lane 3 (core_clk above
# bx_clk on each). The root is driven from the port and has no lane.
def rule_nets(clock):
    nets = {clock + "_root": None}
    for index in range(1, 5):
        nets["%s_trunk_%d" % (clock, index)] = 2
    for side in ("east", "west"):
        for index in (1, 2):
            nets["%s_h1_%s_%d" % (clock, side, index)] = 1
    for branch in range(4):
        for index in (1, 2):
            nets["%s_h2_%d_%d" % (clock, branch, index)] = 0
    return nets


# ----------------------------------------------------------------------------
# Wire shapes
# ----------------------------------------------------------------------------

# A via's boxes are given about its origin, and the shape holds only
# their union, which places them
def via_boxes(shape):
    via = shape.getTechVia() or shape.getVia()
    pieces = [box for box in via.getBoxes() if box.getTechLayer() is not None]
    dx = shape.xMin() - min(box.xMin() for box in pieces)
    dy = shape.yMin() - min(box.yMin() for box in pieces)
    return [(box.getTechLayer().getName(), box.xMin() + dx, box.yMin() + dy, box.xMax() + dx, box.yMax() + dy, True)
            for box in pieces]


def wire_boxes(net):
    boxes = []
    wire = net.getWire()
    if wire is None:
        return boxes
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            shape = piece.shape
            if shape.isVia():
                boxes.extend(via_boxes(shape))
            else:
                boxes.append((piece.layer.getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax(), False))
    return boxes


def special_boxes(net):
    boxes = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                continue
            layer = box.getTechLayer()
            if layer is not None:
                boxes.append((layer.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), False))
    return boxes


def gap(first, second):
    dx = max(0, second[1] - first[3], first[1] - second[3])
    dy = max(0, second[2] - first[4], first[2] - second[4])
    return math.hypot(dx, dy)


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check_rule(report, block, tech, expected):
    dbu = block.getDbUnitsPerMicron()
    rule = block.findNonDefaultRule(RULE_NAME)
    if rule is None:
        report.check(False, "rule %s is defined" % RULE_NAME)
        return {}
    spacing = {}
    for name, factor in RULE_FACTORS.items():
        layer = tech.findLayer(name)
        layer_rule = rule.getLayerRule(layer)
        value = layer_rule.getSpacing() if layer_rule is not None else 0
        report.check(value == factor * layer.getSpacing(),
                     "%s spacing on %s %.3f um, %d x %.3f um wanted"
                     % (RULE_NAME, name, value / dbu, factor, layer.getSpacing() / dbu))
        spacing[name] = value

    carrying = sorted(net.getName() for net in block.getNets()
                      if net.getNonDefaultRule() is not None and net.getNonDefaultRule().getName() == RULE_NAME)
    missing = sorted(set(expected) - set(carrying))
    extra = sorted(set(carrying) - set(expected))
    report.check(not missing and not extra,
                 "%d nets carry %s, %d expected; missing %s; others %s"
                 % (len(carrying), RULE_NAME, len(expected), " ".join(missing) or "none", " ".join(extra) or "none"))
    return spacing


def check_layers(report, block, nets):
    dbu = block.getDbUnitsPerMicron()
    for name in sorted(nets):
        net = block.findNet(name)
        lengths = {}
        longest_access = 0.0
        outside = set()
        for layer, x1, y1, x2, y2, via in wire_boxes(net):
            if via:
                continue
            length = max(x2 - x1, y2 - y1) / dbu
            lengths[layer] = lengths.get(layer, 0.0) + length
            if layer in ACCESS_LAYERS:
                longest_access = max(longest_access, length)
            elif layer not in RUN_LAYERS:
                outside.add(layer)
        total = sum(lengths.values())
        runs = sum(lengths.get(layer, 0.0) for layer in RUN_LAYERS)
        text = " ".join("%s %.0f" % (layer, length) for layer, length in sorted(lengths.items()))
        report.check(not outside, "%s on layers %s (um: %s)" % (name, ", ".join(sorted(lengths)) or "none", text or "no wire"))
        report.check(total > 0, "%s is routed" % name)
        report.check(longest_access <= ACCESS_RUN_UM,
                     "%s longest run below Metal4 %.1f um, at most %.0f" % (name, longest_access, ACCESS_RUN_UM))
        if total >= LONG_NET_UM:
            report.check(runs >= RUN_SHARE_MIN * total,
                         "%s on Metal4 and Metal5 for %.1f%% of %.0f um, at least %.0f%%"
                         % (name, 100.0 * runs / total, total, 100.0 * RUN_SHARE_MIN))


def check_spacing(report, block, nets, spacing):
    dbu = block.getDbUnitsPerMicron()
    grid = GRID_UM * dbu
    reach = max(spacing.values())

    # Other nets' wires and straps on the rule layers, in a grid
    cells = {}
    for net in block.getNets():
        if net.getName() in nets:
            continue
        boxes = special_boxes(net) if net.isSpecial() else wire_boxes(net)
        for box in boxes:
            if box[0] not in spacing:
                continue
            for gx in range(int(box[1] // grid), int(box[3] // grid) + 1):
                for gy in range(int(box[2] // grid), int(box[4] // grid) + 1):
                    cells.setdefault((box[0], gx, gy), []).append((net.getName(), box))

    worst = {}
    for name in sorted(nets):
        for box in wire_boxes(block.findNet(name)):
            if box[0] not in spacing:
                continue
            seen = set()
            for gx in range(int((box[1] - reach) // grid), int((box[3] + reach) // grid) + 1):
                for gy in range(int((box[2] - reach) // grid), int((box[4] + reach) // grid) + 1):
                    for other, other_box in cells.get((box[0], gx, gy), []):
                        key = (other, other_box[1:5])
                        if key in seen:
                            continue
                        seen.add(key)
                        distance = gap(box, other_box)
                        if distance < spacing[box[0]]:
                            previous = worst.get(name)
                            if previous is None or distance < previous[0]:
                                worst[name] = (distance, other, box[0], box[1], box[2])
    for name in sorted(nets):
        if name in worst:
            distance, other, layer, x, y = worst[name]
            report.check(False, "%s %.3f um from %s on %s at (%.2f, %.2f), rule %.3f um"
                         % (name, distance / dbu, other, layer, x / dbu, y / dbu, spacing[layer] / dbu))
    report.check(not worst, "%d of %d rule nets keep the rule's spacing to every other net on %s"
                 % (len(nets) - len(worst), len(nets), " and ".join(sorted(spacing))))


def lane_rows(block):
    dbu = block.getDbUnitsPerMicron()
    partitions = [inst for inst in block.getInsts()
                  if inst.getMaster().isBlock() and inst.getMaster().getName() == "superlayer"]
    if len(partitions) != 4:
        return None, None
    row_height = block.getRows()[0].getSite().getHeight()
    band_top = min(inst.getBBox().yMin() for inst in partitions) - round(PARTITION_HALO * dbu) - row_height
    origins = sorted({row.getOrigin()[1] for row in block.getRows() if row.getOrigin()[1] <= band_top})
    return origins[-1], LANE_ROWS * row_height


def check_lanes(report, block, lanes):
    dbu = block.getDbUnitsPerMicron()
    top_row, pitch = lane_rows(block)
    if top_row is None:
        report.check(False, "four partitions found to place the lanes under")
        return
    off = []
    placed = 0
    for (clock_index, name), role in sorted(lanes.items()):
        net = block.findNet(name)
        drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            off.append("%s has %d drivers" % (name, len(drivers)))
            continue
        lane_y = top_row - (2 * role + clock_index) * pitch
        y = drivers[0].getLocation()[1]
        placed += 1
        if y != lane_y:
            off.append("%s %.2f um from its lane (row %.2f, lane %.2f um)"
                       % (drivers[0].getName(), (y - lane_y) / dbu, y / dbu, lane_y / dbu))
    for text in off:
        report.check(False, text)
    report.check(not off and placed == len(lanes),
                 "%d of %d trunk, H-tree and tap buffers on their lanes" % (placed - len(off), len(lanes)))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    if len(sys.argv) != 2:
        print(__doc__)
        return 2
    db = odb.dbDatabase.create()
    try:
        odb.read_db(db, sys.argv[1])
    except Exception as error:
        print("FAIL cannot read %s: %s" % (sys.argv[1], error))
        return 2
    if db.getChip() is None or db.getChip().getBlock() is None:
        print("FAIL no block in %s" % sys.argv[1])
        return 2
    block = db.getChip().getBlock()
    tech = db.getTech()

    expected = {}
    lanes = {}
    for clock_index, clock in enumerate(CLOCKS):
        for name, role in rule_nets(clock).items():
            expected[name] = role
            if role is not None:
                lanes[(clock_index, name)] = role
        for index in range(4):
            lanes[(clock_index, "%s_tap_%d" % (clock, index))] = 3
    for name in expected:
        if block.findNet(name) is None:
            print("FAIL net %s is missing" % name)
            return 2

    report = Report()
    spacing = check_rule(report, block, tech, expected)
    check_layers(report, block, expected)
    if spacing:
        check_spacing(report, block, expected, spacing)
    if any(block.findNet(name) is None for _, name in lanes):
        report.check(False, "tap nets present")
    else:
        check_lanes(report, block, lanes)

    print("check_clock_lanes: %s, %d misses" % ("PASS" if report.misses == 0 else "FAIL", report.misses))
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main())
