#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : floorplan and scan targets on a placed database
# ============================================================================
"""Hold a floorplanned or placed OpenDB file to the floorplan and scan targets.

Usage: check_floorplan.py LEVEL DATABASE.odb [--stage=floorplan] [--chains]
                          [--crossings=FILE.csv]
--crossings writes every net that crosses an SRAM row of the partition.
Exits 1 on any miss and 2 when the database cannot be read.
"""

import os
import re
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit",
                           os.path.abspath(__file__), *sys.argv[1:]])

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SRAM = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

START_UTILIZATION = 52.0
START_TOLERANCE   = 3.0
PLACED_MAXIMUM    = 70.0
HALO_UM           = 10.0
CHANNEL_UM        = 60.0
TOP_CHANNEL_MAX   = 50.0
WIRE_STRIP_UM     = 60.0
SIGNAL_TOP        = {"superlayer": "Metal5", "concentrator": "TopMetal1"}
SRAM_KEEPOUT_LAYERS = ["Metal4", "Metal5"]
CHANNEL_LAYERS    = ["Metal2", "Metal4"]
TRACK_CLEARANCE_UM = 0.31
CROSSINGS = []
LAYER_ORDER       = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


class Report:
    def __init__(self):
        self.misses = 0

    def check(self, passed, text):
        print(("PASS " if passed else "FAIL ") + text)
        if not passed:
            self.misses += 1

    def note(self, text):
        print("NOTE " + text)


def config_value(level, name):
    path = os.path.join(ROOT, "flow", level, "config.mk")
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            match = re.match(r"\s*export\s+%s\s*\??=\s*(.*)" % name, line)
            if match:
                return match.group(1).strip()
    return None


def um(value, dbu):
    return value / float(dbu)


def overlap(box, x1, y1, x2, y2):
    return box.xMin() < x2 and box.xMax() > x1 and box.yMin() < y2 and box.yMax() > y1


def overlap_open(box, other):
    x1, y1, x2, y2 = box
    return min(x2, other.xMax()) > max(x1, other.xMin()) and min(y2, other.yMax()) > max(y1, other.yMin())


def layer_of(name):
    match = re.search(r"(?:lane|layer|_l)\D{0,3}(\d)", name)
    return int(match.group(1)) if match else None


def bterm_side(bterm, die):
    box = bterm.getBBox()
    distances = {
        "north": die.yMax() - box.yMax(),
        "south": box.yMin() - die.yMin(),
        "east": die.xMax() - box.xMax(),
        "west": box.xMin() - die.xMin(),
    }
    return min(distances, key=distances.get)


# ----------------------------------------------------------------------------
# Checks shared by both levels
# ----------------------------------------------------------------------------

def check_cells(report, block, level, stage, macros):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = um(core.dx(), dbu) * um(core.dy(), dbu)

    sizes = [(um(m.getBBox().xMax() - m.getBBox().xMin(), dbu), um(m.getBBox().yMax() - m.getBBox().yMin(), dbu))
             for m in macros]
    blocked = sum(width * height for width, height in sizes)
    blocked_halo = sum((width + 2 * HALO_UM) * (height + 2 * HALO_UM) for width, height in sizes)
    cell_area = 0.0
    unplaced = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in ("CORE_SPACER", "CORE_WELLTAP"):
            continue
        if master.getName().startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        cell_area += um(master.getWidth(), dbu) * um(master.getHeight(), dbu)
        if not inst.isPlaced():
            unplaced += 1

    free = core_area - (blocked_halo if level == "superlayer" else blocked)
    utilization = 100.0 * cell_area / free
    if stage == "floorplan" and level == "superlayer":
        report.check(abs(utilization - START_UTILIZATION) <= START_TOLERANCE,
                     "utilization %.1f%% of the free core (%.0f um2 of %.0f um2), start target %.0f%% +- %.0f"
                     % (utilization, cell_area, free, START_UTILIZATION, START_TOLERANCE))
    else:
        report.check(utilization <= PLACED_MAXIMUM,
                     "utilization %.1f%% of the free core (%.0f um2 of %.0f um2), at most %.0f%%"
                     % (utilization, cell_area, free, PLACED_MAXIMUM))
    if stage == "placed":
        report.check(unplaced == 0, "%d standard cells unplaced" % unplaced)


# Every supply pin on a supply net, and every macro inside the core and
# clear of the others
def check_supplies_and_macros(report, block, macros):
    loose = []
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            if iterm.getSigType() not in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            if net is None or net.getSigType() != iterm.getSigType():
                loose.append("%s/%s" % (inst.getName(), iterm.getMTerm().getName()))
    report.check(not loose, "%d supply pins off a supply net %s" % (len(loose), " ".join(loose[:5])))

    core = block.getCoreArea()
    outside = [m.getName() for m in macros
               if m.getBBox().xMin() < core.xMin() or m.getBBox().yMin() < core.yMin()
               or m.getBBox().xMax() > core.xMax() or m.getBBox().yMax() > core.yMax()]
    report.check(not outside, "%d macros outside the core %s" % (len(outside), " ".join(outside)))
    overlaps = []
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            a = first.getBBox()
            b = second.getBBox()
            if a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax():
                overlaps.append("%s/%s" % (first.getName(), second.getName()))
    report.check(not overlaps, "%d macro overlaps %s" % (len(overlaps), " ".join(overlaps)))


def check_layers(report, block, level):
    top = SIGNAL_TOP[level]
    setting = config_value(level, "MAX_ROUTING_LAYER")
    report.check(setting == top, "MAX_ROUTING_LAYER is %s, signals up to %s" % (setting, top))
    limit = LAYER_ORDER.index(top)
    high = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                name = box.getTechLayer().getName()
                if name in LAYER_ORDER and LAYER_ORDER.index(name) > limit:
                    high.append(bterm.getName())
    wires = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getName() in LAYER_ORDER and LAYER_ORDER.index(layer.getName()) > limit:
                wires += 1
                break
    report.check(not high, "%d signal pins above %s %s" % (len(high), top, " ".join(high[:5])))
    report.check(wires == 0, "%d signal nets routed above %s" % (wires, top))


# Hold repair puts delay cells on chain links, and they pass the data on
# as a buffer does
def is_buffer(inst):
    return inst.getMaster().getName().startswith(("sg13g2_buf_", "sg13g2_dlygate"))


# Repair buffers a chain link or the scan enable, so both are traced
# through buffers. A link continues on the buffer tree under the flop's
# output that reaches a scan input first.
def buffer_output(net):
    frontier = [net]
    for _ in range(16):
        following = []
        for current in frontier:
            for iterm in current.getITerms():
                if not iterm.isInputSignal() or not is_buffer(iterm.getInst()):
                    continue
                output = iterm.getInst().findITerm("X").getNet()
                if output is None:
                    continue
                if any(load.getMTerm().getName() == "SCD" for load in output.getITerms()):
                    return output
                if any(bterm.getName().startswith("scan_out") for bterm in output.getBTerms()):
                    return output
                if any(load.getInst().getMaster().isBlock() and load.getMTerm().getName().startswith("scan_in")
                       for load in output.getITerms()):
                    return output
                following.append(output)
        if not following:
            return None
        frontier = following
    return None


def on_port_net(net, port):
    for _ in range(64):
        if net is None:
            return False
        if any(bterm.getName() == port for bterm in net.getBTerms()):
            return True
        drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or not is_buffer(drivers[0]):
            return False
        net = drivers[0].findITerm("A").getNet()
    return False


def check_scan(report, block, require_chains):
    flops = [inst for inst in block.getInsts()
             if inst.getMaster().isSequential() and not inst.getMaster().isBlock()]
    plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("sg13g2_sdfrbp")
             and inst.getMaster().getName() not in ("sg13g2_slgcp_1", "sg13g2_lgcp_1")]
    report.check(not plain, "%d of %d sequential cells are not scan flops %s"
                 % (len(plain), len(flops), " ".join(plain[:5])))

    scan_flops = [inst for inst in flops if inst.getMaster().getName().startswith("sg13g2_sdfrbp")]
    off_enable = [inst.getName() for inst in scan_flops
                  if not on_port_net(inst.findITerm("SCE").getNet(), "scan_en")]
    report.check(not off_enable, "%d scan flops with SCE off scan_en %s" % (len(off_enable), " ".join(off_enable[:5])))

    def feeds_flop(net):
        if net is None:
            return False
        if any(iterm.getMTerm().getName() == "SCD" for iterm in net.getITerms()):
            return True
        buffered = buffer_output(net)
        return buffered is not None and any(iterm.getMTerm().getName() == "SCD" for iterm in buffered.getITerms())

    # A chain starts at a scan_in port, or at the top at a partition's
    # scan_out pin that feeds the top's own segment
    starts = [(bterm.getName(), bterm.getNet()) for bterm in block.getBTerms()
              if bterm.getName().startswith("scan_in") and feeds_flop(bterm.getNet())]
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        for iterm in inst.getITerms():
            if iterm.getMTerm().getName().startswith("scan_out") and feeds_flop(iterm.getNet()):
                starts.append(("%s/%s" % (inst.getName(), iterm.getMTerm().getName()), iterm.getNet()))
    if not starts:
        if require_chains:
            report.check(False, "scan chains not stitched")
        else:
            report.note("scan chains not stitched yet, chains not checked")
        return

    # Follow each chain from its start
    chains = 0
    visited = set()
    for start, net in starts:
        clocks = set()
        length = 0
        while net is not None:
            loads = [iterm for iterm in net.getITerms() if iterm.getMTerm().getName() == "SCD"
                     and iterm.getInst().getMaster().getName().startswith("sg13g2_sdfrbp")]
            if not loads:
                buffered = buffer_output(net)
                if buffered is None:
                    break
                net = buffered
                continue
            inst = loads[0].getInst()
            if inst.getId() in visited:
                report.check(False, "chain from %s loops at %s" % (start, inst.getName()))
                break
            visited.add(inst.getId())
            clock_net = inst.findITerm("CLK").getNet()
            clocks.add(clock_net.getName() if clock_net else "none")
            length += 1
            net = inst.findITerm("Q").getNet()
        ends_at_port = net is not None and (
            any(b.getName().startswith("scan_out") for b in net.getBTerms())
            or any(iterm.getInst().getMaster().isBlock() and iterm.getMTerm().getName().startswith("scan_in")
                   for iterm in net.getITerms()))
        report.check(ends_at_port and length > 0,
                     "chain %s has %d flops and ends at a scan output" % (start, length))
        report.note("chain %s clock nets: %s" % (start, " ".join(sorted(clocks))[:200]))
        chains += 1
    report.check(len(visited) == len(scan_flops),
                 "%d of %d scan flops on %d chains" % (len(visited), len(scan_flops), chains))


# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------

def channel_lanes(block, west, x1, x2, halo):
    """Row boxes of the cell lane in the channel between the SRAM columns."""
    lanes = []
    for row in block.getRows():
        box = row.getBBox()
        if box.xMin() >= x1 and box.xMax() <= x2 and \
                any(box.yMin() >= b.yMin() - halo and box.yMax() <= b.yMax() + halo for b in west):
            lanes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return lanes


def check_superlayer(report, block, macros, stage):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    center_y = (die.yMin() + die.yMax()) / 2.0

    report.check(len(macros) == 4, "%d SRAMs, 4 expected" % len(macros))
    by_layer = {layer_of(m.getName()): m for m in macros}
    for layer, macro in sorted(by_layer.items(), key=lambda item: str(item[0])):
        box = macro.getBBox()
        north = box.yMin() > center_y
        expected_north = layer in (0, 1)
        orientation = macro.getOrient()
        expected = "R0" if expected_north else "MX"
        report.check(north == expected_north and orientation == expected and macro.isFixed(),
                     "layer %s SRAM %s row, %s, fixed (expected %s row, %s)"
                     % (layer, "north" if north else "south", orientation,
                        "north" if expected_north else "south", expected))

    # Channel between the columns and halos
    if len(by_layer) == 4 and None not in by_layer:
        west = [by_layer[0].getBBox(), by_layer[2].getBBox()]
        east = [by_layer[1].getBBox(), by_layer[3].getBBox()]
        channel = um(min(b.xMin() for b in east) - max(b.xMax() for b in west), dbu)
        report.check(channel >= CHANNEL_UM - 0.5, "channel between the SRAM columns %.2f um, at least %.0f" % (channel, CHANNEL_UM))
        x1 = max(b.xMax() for b in west)
        x2 = min(b.xMin() for b in east)
        halo = int(HALO_UM * dbu)
        lanes = channel_lanes(block, west, x1, x2, halo)
        if lanes:
            strip = um(min(min(l[0] for l in lanes) - x1, x2 - max(l[2] for l in lanes)), dbu)
            report.check(strip >= WIRE_STRIP_UM - 0.5, "cell lane in the channel: %d rows, wire strips of %.2f um "
                         "beside the columns, at least %.0f" % (len(lanes), strip, WIRE_STRIP_UM))
        intruders = []
        for inst in block.getInsts():
            if inst.getMaster().isBlock() or not inst.isPlaced():
                continue
            box = inst.getBBox()
            in_channel = any(overlap(box, x1, b.yMin() - halo, x2, b.yMax() + halo) for b in west)
            in_lane = any(box.xMin() >= l[0] and box.xMax() <= l[2] for l in lanes)
            in_halo = any(overlap(box, b.xMin() - halo, b.yMin() - halo, b.xMax() + halo, b.yMax() + halo)
                          for b in west + east)
            if (in_channel and not in_lane) or in_halo:
                intruders.append(inst.getName())
        report.check(not intruders, "%d cells in the channel's wire strips or a halo %s"
                     % (len(intruders), " ".join(intruders[:5])))

    # Pin sides and lane order
    misplaced = []
    lane_x = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        if not bterm.getBPins() or bterm.getBPins()[0].getPlacementStatus() == "NONE":
            misplaced.append(name + "(unplaced)")
            continue
        side = bterm_side(bterm, die)
        expected = "north" if name.startswith("tdc_") else "south"
        if side != expected:
            misplaced.append("%s(%s)" % (name, side))
        match = re.match(r"tdc_l(\d)_", name)
        if match:
            lane_x.setdefault(int(match.group(1)), []).append(bterm.getBBox().xMin())
    report.check(not misplaced, "%d pins off their edge %s" % (len(misplaced), " ".join(misplaced[:6])))
    centers = {lane: sum(xs) / len(xs) for lane, xs in lane_x.items()}
    order = sorted(centers, key=centers.get)
    report.check(order == [0, 2, 3, 1], "layer ports west to east in the order %s (expected 0 2 3 1)"
                 % " ".join(str(lane) for lane in order))
    check_sram_rows(report, block, macros, stage)


def net_pins(net, dbu):
    points = []
    for iterm in net.getITerms():
        found, x, y = iterm.getAvgXY()
        if not found:
            box = iterm.getInst().getBBox()
            x, y = (box.xMin() + box.xMax()) / 2.0, (box.yMin() + box.yMax()) / 2.0
        points.append((x, y))
    for bterm in net.getBTerms():
        box = bterm.getBBox()
        points.append(((box.xMin() + box.xMax()) / 2.0, (box.yMin() + box.yMax()) / 2.0))
    return points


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
            if not shape.isVia():
                boxes.append((piece.layer.getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return boxes


def check_sram_rows(report, block, macros, stage):
    """Nets between the bands cross the SRAM rows in the centre channel only."""
    dbu = block.getDbUnitsPerMicron()
    srams = [m.getBBox() for m in macros if m.getMaster().getName() == SRAM]
    if len(srams) != 4:
        report.check(False, "SRAM rows: %d SRAMs, 4 expected" % len(srams))
        return

    # Keep-outs on Metal4 and Metal5 over every SRAM
    for layer in SRAM_KEEPOUT_LAYERS:
        covered = 0
        for sram in srams:
            for obstruction in block.getObstructions():
                box = obstruction.getBBox()
                if box.getTechLayer() is not None and box.getTechLayer().getName() == layer and \
                        box.xMin() <= sram.xMin() and box.yMin() <= sram.yMin() and \
                        box.xMax() >= sram.xMax() and box.yMax() >= sram.yMax():
                    covered += 1
                    break
        report.check(covered == len(srams), "%s routing keep-out over %d of %d SRAMs" % (layer, covered, len(srams)))

    # Signal wires over an SRAM above its Metal2 pin access
    over = set()
    for net in block.getNets():
        if net.isSpecial():
            continue
        for layer, x1, y1, x2, y2 in wire_boxes(net):
            if layer in ("Metal1", "Metal2"):
                continue
            if any(overlap_open((x1, y1, x2, y2), s) for s in srams):
                over.add(net.getName())
                break
    report.check(not over, "%d signal nets with wires over an SRAM above Metal2 %s"
                 % (len(over), " ".join(sorted(over)[:4])))

    # Crossing nets against the vertical tracks beside the SRAMs
    if stage == "floorplan":
        report.note("crossing nets not counted at the floorplan, where the cells have no places")
        return
    # A wire on a track within 0.31 um of an SRAM or the die edge would break
    # the spacing to the SRAM's Metal2 obstruction and keep-out, so the
    # channel and both core margins count only the tracks clear of them.
    die = block.getDieArea()
    clearance = int(TRACK_CLEARANCE_UM * dbu)
    rows = {}
    for sram in srams:
        rows.setdefault(sram.yMin(), []).append(sram)
    for bottom, pair in sorted(rows.items()):
        pair.sort(key=lambda b: b.xMin())
        top = pair[0].yMax()
        gaps = [(die.xMin(), pair[0].xMin()), (pair[0].xMax(), pair[1].xMin()), (pair[1].xMax(), die.xMax())]
        crossing = 0
        for net in block.getNets():
            if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
                continue
            points = net_pins(net, dbu)
            if any(y < bottom for _, y in points) and any(y > top for _, y in points):
                crossing += 1
                xs = [x for x, _ in points]
                ys = [y for _, y in points]
                CROSSINGS.append((net.getName(), "%.2f" % um(bottom, dbu), net.getSigType(), len(points),
                                  "%.1f" % um(max(xs) - min(xs) + max(ys) - min(ys), dbu)))
        # Tracks over the channel's cell lane are not counted, since its
        # rails' via stacks and the repeaters' pins take part of them
        lanes = [(l[0], l[2]) for l in channel_lanes(block, [pair[0]], pair[0].xMax(), pair[1].xMin(),
                                                       int(HALO_UM * dbu))]
        tracks = 0
        for layer in CHANNEL_LAYERS:
            grid = block.findTrackGrid(block.getDataBase().getTech().findLayer(layer))
            if grid is None:
                report.check(False, "no %s track grid" % layer)
                continue
            tracks += sum(1 for x in grid.getGridX()
                          if any(x1 + clearance <= x <= x2 - clearance for x1, x2 in gaps)
                          and not any(l1 - clearance < x < l2 + clearance for l1, l2 in lanes))
        report.check(0 < tracks and crossing <= tracks,
                     "SRAM row at y %.0f um: %d nets cross it, %d vertical tracks in the channel's wire strips "
                     "and margins (%.0f%%)" % (um(bottom, dbu), crossing, tracks, 100.0 * crossing / max(tracks, 1)))


# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

def check_concentrator(report, block, macros):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    aspect = die.dx() / float(die.dy())
    report.check(3.5 <= aspect <= 4.5, "die %.0f x %.0f um, aspect %.2f (about 4:1)"
                 % (um(die.dx(), dbu), um(die.dy(), dbu), aspect))

    partitions = sorted([m for m in macros if m.getMaster().getName() == "superlayer"],
                        key=lambda m: m.getBBox().xMin())
    srams = [m for m in macros if m.getMaster().getName() == SRAM]
    report.check([m.getName() for m in partitions] == ["u_sl0", "u_sl1", "u_sl2", "u_sl3"],
                 "partitions west to east: %s" % " ".join(m.getName() for m in partitions))
    for left, right in zip(partitions, partitions[1:]):
        gap = um(right.getBBox().xMin() - left.getBBox().xMax(), dbu)
        report.check(0 < gap <= TOP_CHANNEL_MAX, "channel %s to %s %.1f um, at most %.0f"
                     % (left.getName(), right.getName(), gap, TOP_CHANNEL_MAX))
    for partition in partitions:
        report.check(partition.getOrient() == "R0" and partition.isFixed(),
                     "%s %s, fixed" % (partition.getName(), partition.getOrient()))
    report.check(len(srams) == 2, "%d event SRAMs, 2 expected" % len(srams))
    lowest = min((p.getBBox().yMin() for p in partitions), default=die.yMax())
    for sram in srams:
        box = sram.getBBox()
        report.check(sram.getOrient() == "MX" and box.yMax() <= lowest and sram.isFixed(),
                     "event SRAM %s %s under the partitions, fixed" % (sram.getName(), sram.getOrient()))

    # Register stations under their own partition
    strays = []
    for inst in block.getInsts():
        match = re.search(r"_station_(?:\d_)?(\d)\.", inst.getName())
        if not match or not inst.isPlaced() or len(partitions) != 4:
            continue
        home = partitions[int(match.group(1))].getBBox()
        box = inst.getBBox()
        if box.xMin() < home.xMin() or box.xMax() > home.xMax() or box.yMax() > home.yMin():
            strays.append(inst.getName())
    report.check(not strays, "%d register station cells outside the strip under their partition %s"
                 % (len(strays), " ".join(strays[:4])))

    misplaced = []
    corner = ("core_clk", "bx_clk", "core_rst_n", "bx_rst_n", "dl_", "ul_", "scan_", "test_mode")
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        if not bterm.getBPins() or bterm.getBPins()[0].getPlacementStatus() == "NONE":
            misplaced.append(name + "(unplaced)")
            continue
        side = bterm_side(bterm, die)
        box = bterm.getBBox()
        if name.startswith("tdc_"):
            if side != "north":
                misplaced.append("%s(%s)" % (name, side))
        elif name.startswith(corner):
            near = (box.xMin() - die.xMin() < die.dx() * 0.15 and side in ("south", "west")) or \
                   (box.yMin() - die.yMin() < die.dy() * 0.3 and side == "west")
            if not near:
                misplaced.append("%s(%s)" % (name, side))
    report.check(not misplaced, "%d pins off their edge or corner %s" % (len(misplaced), " ".join(misplaced[:6])))


def main():
    arguments = [a for a in sys.argv[1:] if not a.startswith("--")]
    require_chains = "--chains" in sys.argv
    stage = "floorplan" if "--stage=floorplan" in sys.argv else "placed"
    if len(arguments) != 2 or arguments[0] not in SIGNAL_TOP:
        print(__doc__)
        sys.exit(2)
    level, path = arguments
    if not os.path.isfile(path):
        print("ERROR %s not found" % path)
        sys.exit(2)

    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        print("ERROR %s holds no block" % path)
        sys.exit(2)
    block = chip.getBlock()
    if block.getName() != level:
        print("ERROR %s holds %s, not %s" % (path, block.getName(), level))
        sys.exit(2)

    report = Report()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    check_cells(report, block, level, stage, macros)
    if level == "superlayer":
        check_superlayer(report, block, macros, stage)
    else:
        check_concentrator(report, block, macros)
    check_supplies_and_macros(report, block, macros)
    check_layers(report, block, level)
    check_scan(report, block, require_chains)

    for argument in sys.argv[1:]:
        if argument.startswith("--crossings="):
            with open(argument.split("=", 1)[1], "w", encoding="utf-8") as listing:
                listing.write("# Generated by scripts/check_floorplan.py --crossings from %s\n" % os.path.basename(path))
                listing.write("# Metal3 and Metal4 over an SRAM are the macro's own and Metal4 and Metal5 are kept out,\n")
                listing.write("# so every net below crosses beside the SRAMs on Metal2 or Metal4\n")
                listing.write("net,row_bottom_um,type,pins,half_perimeter_um\n")
                for row in CROSSINGS:
                    listing.write(",".join(str(value) for value in row) + "\n")
    print("check_floorplan %s: %s, %d misses" % (level, "FAIL" if report.misses else "PASS", report.misses))
    sys.exit(1 if report.misses else 0)


main()
