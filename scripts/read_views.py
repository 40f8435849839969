#!/usr/bin/env python3
# ============================================================================
# read_views.py : read every hand-off view back
# ============================================================================
"""Read the hand-off views of both levels back into the tools.

LEF and Liberty go into OpenROAD, both netlists into Yosys against the
qualified cells, and each SPEF and SDC onto the netlist in OpenSTA. Exits 1
when a view is missing, empty, unread or read with a warning.
"""

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LEVELS = ["superlayer", "concentrator"]
CORNERS = ["slow", "typ", "fast"]
MODES = ["func", "shift"]
SRAM = "RM_IHPSG13_2P_512x32_c2_bm_bist"
TIMEOUT = 1800


def view_files(level):
    names = [level + ".gds", level + ".lef", level + ".v", level + "_pg.v"]
    names += ["%s_%s.lib" % (level, corner) for corner in CORNERS]
    names += ["%s_%s.spef" % (level, corner) for corner in CORNERS]
    names += ["%s_%s.sdc" % (level, mode) for mode in MODES]
    return names


class Results:
    def __init__(self):
        self.rows = []

    def add(self, level, check, passed, detail):
        self.rows.append((level, check, "pass" if passed else "FAIL", detail))

    def failed(self):
        return any(row[2] == "FAIL" for row in self.rows)

    def print(self):
        for level, check, verdict, detail in self.rows:
            print("%-4s %-13s %-34s %s" % (verdict, level, check, detail))


# ----------------------------------------------------------------------------
# Tool sessions
# ----------------------------------------------------------------------------

def run(command, log_path, env=None):
    """Run one session and return its log text and whether it completed."""
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT,
                                env=dict(os.environ, **(env or {})))
        text = result.stdout + result.stderr
        completed = result.returncode == 0
    except (OSError, subprocess.TimeoutExpired) as error:
        text = "%s: %s\n" % (" ".join(command), error)
        completed = False
    with open(log_path, "w", encoding="utf-8") as handle:
        handle.write(text)
    return text, completed


def figures(text):
    found = {}
    for line in text.splitlines():
        match = re.match(r"^view (\S+) ?(.*)$", line)
        if match:
            found[match.group(1)] = match.group(2).strip()
    return found


def warnings(text):
    return [line for line in text.splitlines()
            if re.match(r"^\s*(\[?WARNING|\[?ERROR|Warning|Error|ERROR)", line)]


def session_verdict(results, level, check, text, completed, log_path):
    lines = warnings(text)
    found = figures(text)
    if not completed or "done" not in found:
        first = lines[0].strip() if lines else "see " + log_path
        results.add(level, check, False, "session did not complete: " + first)
        return None
    if lines:
        results.add(level, check, False, "%d warning or error lines, first: %s" % (len(lines), lines[0].strip()))
        return None
    return found


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check_files(results, views, level):
    present = True
    for name in view_files(level):
        path = os.path.join(views, level, name)
        if not os.path.isfile(path):
            results.add(level, "file " + name, False, "missing")
            present = False
        elif os.path.getsize(path) == 0:
            results.add(level, "file " + name, False, "empty")
            present = False
        else:
            results.add(level, "file " + name, True, "%d bytes" % os.path.getsize(path))
    return present


def lef_size(path):
    with open(path, encoding="utf-8", errors="replace") as handle:
        match = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", handle.read(), re.M)
    return (float(match.group(1)), float(match.group(2))) if match else None


def check_gds(results, views, level):
    import klayout.db as kdb
    layout = kdb.Layout()
    try:
        layout.read(os.path.join(views, level, level + ".gds"))
    except RuntimeError as error:
        results.add(level, "gds read", False, str(error).splitlines()[0])
        return
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        results.add(level, "gds read", False, "top cells %s" % tops)
        return
    box = layout.top_cell().dbbox()
    size = lef_size(os.path.join(views, level, level + ".lef"))
    matches = size is not None and abs(box.width() - size[0]) < 0.01 and abs(box.height() - size[1]) < 0.01
    results.add(level, "gds read", matches, "top cell %s, %.2f x %.2f um against LEF %s"
                % (level, box.width(), box.height(), size))


def check_lef_liberty(results, views, level, platform, work):
    log_path = os.path.join(work, "read_lef_liberty.log")
    text, completed = run(["openroad", "-no_splash", "-exit", "-threads", "1",
                           os.path.join(ROOT, "scripts", "read_views.tcl")], log_path,
                          {"VIEW_LEVEL": level, "VIEWS_DIR": os.path.join(views, level),
                           "PLATFORM_DIR": platform})
    found = session_verdict(results, level, "lef and liberty in openroad", text, completed, log_path)
    if found is None:
        return None
    pins = int(found["lef.pins"])
    lef_ok = (found["lef.class"] == "BLOCK" and pins > 0 and int(found["lef.power_pins"]) > 0
              and int(found["lef.ground_pins"]) > 0 and int(found["lef.pins_without_shape"]) == 0
              and int(found["lef.obstructions"]) > 0)
    results.add(level, "lef abstract", lef_ok,
                "%s, %s um, %d pins (%s power, %s ground) on %s, %s obstructions, %s without shape"
                % (found["lef.class"], found["lef.size_um"].replace(" ", " x "), pins,
                   found["lef.power_pins"], found["lef.ground_pins"], found["lef.pin_layers"],
                   found["lef.obstructions"], found["lef.pins_without_shape"]))
    for corner in CORNERS:
        key = "liberty." + corner
        liberty_ok = (int(found[key + ".pins"]) == pins and int(found[key + ".lef_pins_missing"]) == 0
                      and int(found[key + ".pins_not_in_lef"].split()[0]) == 0
                      and int(found[key + ".arc_sets"]) > 0)
        results.add(level, "liberty " + corner, liberty_ok,
                    "%s pins, %s not in LEF, %s LEF pins missing, %s arc sets"
                    % (found[key + ".pins"], found[key + ".pins_not_in_lef"].split()[0],
                       found[key + ".lef_pins_missing"], found[key + ".arc_sets"]))
    return pins


def clock_tree_arcs(text):
    """Clock tree path figures of every clock pin, by pin, kind and edge."""
    arcs = {}
    for match in re.finditer(r'pin\("([^"]+)"\)\s*\{', text):
        depth = 0
        for index in range(match.end() - 1, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    break
        body = text[match.end():index]
        if not re.search(r"^\s*clock : true;", body, re.M):
            continue
        figures = {}
        for arc in re.finditer(r"timing_type : (min|max)_clock_tree_path;\s*"
                               r'cell_rise\(scalar\)\s*\{\s*values\("([^"]*)"\);\s*\}\s*'
                               r'cell_fall\(scalar\)\s*\{\s*values\("([^"]*)"\);', body):
            for edge, value in (("rise", arc.group(2)), ("fall", arc.group(3))):
                try:
                    figures[(arc.group(1), edge)] = float(value)
                except ValueError:
                    pass
        arcs[match.group(1)] = figures
    return arcs


# A view written with several corners loaded gets the slow delays at every
# corner, and one written from a macro's pin arrival without its own tree can
# put a clock's minimum above its maximum
def check_corner_order(results, views, level):
    arcs = {}
    for corner in CORNERS:
        with open(os.path.join(views, level, "%s_%s.lib" % (level, corner)), encoding="utf-8") as handle:
            arcs[corner] = clock_tree_arcs(handle.read())
    clocks = sorted(set().union(*(arcs[corner].keys() for corner in CORNERS)))
    if not clocks:
        results.add(level, "liberty clock tree", False, "no clock pin in the views")
    keys = [(kind, edge) for edge in ("rise", "fall") for kind in ("min", "max")]
    for clock in clocks:
        faults = []
        for corner in CORNERS:
            missing = [kind + " " + edge for kind, edge in keys if (kind, edge) not in arcs[corner].get(clock, {})]
            if missing:
                faults.append("%s has no %s" % (corner, ", ".join(missing)))
        if not faults:
            figure = {corner: arcs[corner][clock] for corner in CORNERS}
            for corner in CORNERS:
                for edge in ("rise", "fall"):
                    if figure[corner][("min", edge)] > figure[corner][("max", edge)]:
                        faults.append("%s %s min %.3f above max %.3f" % (corner, edge, figure[corner][("min", edge)],
                                                                         figure[corner][("max", edge)]))
            for kind, edge in keys:
                slow, typical, fast = (figure[corner][(kind, edge)] for corner in CORNERS)
                if not slow > typical > fast:
                    faults.append("%s %s not slow > typ > fast (%.3f, %.3f, %.3f)" % (kind, edge, slow, typical, fast))
        if faults:
            detail = "; ".join(faults)
        else:
            detail = ", ".join("%s %s" % (edge, " ".join("%s %.3f/%.3f" % (corner, figure[corner][("min", edge)],
                                                                           figure[corner][("max", edge)])
                                                         for corner in CORNERS))
                               for edge in ("rise", "fall")) + " ns min/max"
        results.add(level, "liberty clock tree " + clock, not faults, detail)


def yosys_script(level, views, platform, netlist):
    # Supplies come from the LEF, since the kit's Liberty has no pg_pin
    lines = [
        "read_liberty -lib %s/lib/sg13g2_stdcell_typ_1p20V_25C.lib" % platform,
        "read_liberty -lib %s/ihp-sg13g2/libs.ref/sg13g2_sram/lib/%s_typ_1p20V_25C.lib"
        % (os.environ["PDK_ROOT"], SRAM),
    ]
    if level == "concentrator":
        lines.append("read_liberty -lib %s/superlayer/superlayer_typ.lib" % views)
    lines.append("setattr -mod -unset blackbox =A:blackbox")
    supplies = {
        "sg13g2_*": lef_supplies(os.path.join(platform, "lef", "sg13g2_stdcell.lef")),
        SRAM: lef_supplies(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram",
                                        "lef", SRAM + ".lef")),
    }
    for modules, names in supplies.items():
        for name in names:
            lines.append("add -inout \\%s 1 %s" % (name, modules))
    lines.append("setattr -mod -set blackbox 1 sg13g2_* %s" % SRAM)
    if level == "concentrator":
        lines.append("setattr -mod -set blackbox 1 superlayer")
    lines.append("read_verilog %s" % netlist)
    lines.append("hierarchy -check -top %s" % level)
    lines.append("stat")
    return "\n".join(lines) + "\n"


def lef_supplies(path):
    with open(path, encoding="utf-8", errors="replace") as handle:
        text = handle.read()
    names = set(re.findall(r"^\s*PIN\s+(\S+)\s*\n(?:\s*DIRECTION[^\n]*\n)?\s*USE\s+(?:POWER|GROUND)\s*;",
                           text, re.M))
    if not names:
        raise RuntimeError("no supply pin in " + path)
    return sorted(names)


def check_netlist(results, views, level, platform, work, name, pins):
    netlist = os.path.join(views, level, name)
    script_path = os.path.join(work, name + ".ys")
    with open(script_path, "w", encoding="utf-8") as handle:
        handle.write(yosys_script(level, views, platform, netlist))
    log_path = os.path.join(work, "yosys_" + name + ".log")
    text, completed = run(["yosys", "-s", script_path], log_path)
    check = "netlist %s in yosys" % name
    lines = [line for line in text.splitlines() if re.match(r"^(Warning|ERROR)", line)]
    stat = text[text.rfind("Printing statistics"):]
    cells = re.search(r"^\s*(\d+) cells$", stat, re.M)
    ports = re.search(r"^\s*(\d+) port bits$", stat, re.M)
    if not completed or not cells or not ports:
        first = lines[0] if lines else "see " + log_path
        results.add(level, check, False, "not read: " + first)
        return
    if lines:
        results.add(level, check, False, "%d warning or error lines, first: %s" % (len(lines), lines[0]))
        return
    # The netlist without supplies lacks the LEF's two supply pins
    expected = pins if name.endswith("_pg.v") else pins - 2
    results.add(level, check, int(ports.group(1)) == expected,
                "%s cells, %s port bits against %s" % (cells.group(1), ports.group(1), expected))


def check_annotation(results, views, level, platform, work, corner, mode):
    log_path = os.path.join(work, "annotate_%s_%s.log" % (corner, mode))
    text, completed = run(["sta", "-no_splash", "-exit", os.path.join(ROOT, "scripts", "annotate_views.tcl")],
                          log_path, {"VIEW_LEVEL": level, "VIEW_CORNER": corner, "VIEW_MODE": mode,
                                     "VIEWS_DIR": os.path.join(views, level), "PLATFORM_DIR": platform})
    check = "spef %s, sdc %s in opensta" % (corner, mode)
    found = session_verdict(results, level, check, text, completed, log_path)
    if found is None:
        return
    passed = (int(found["spef.unannotated_with_load"]) == 0 and int(found["spef.partially_unannotated"]) == 0
              and int(found["spef.unannotated_not_found"]) == 0 and int(found["sdc.clocks"]) == 2)
    results.add(level, check, passed,
                "%s unannotated with load, %s partially, %s drivers without load, %s not found, %s clocks"
                % (found["spef.unannotated_with_load"], found["spef.partially_unannotated"],
                   found["spef.unannotated_without_load"], found["spef.unannotated_not_found"],
                   found["sdc.clocks"]))


def check_level(views, level, platform, jobs):
    results = Results()
    work = os.path.join(views, level, "work")
    os.makedirs(work, exist_ok=True)
    if not check_files(results, views, level):
        return results

    check_gds(results, views, level)
    pins = check_lef_liberty(results, views, level, platform, work)
    check_corner_order(results, views, level)
    if pins is None:
        return results

    # Netlist and annotation sessions side by side, reported in order
    sessions = [(check_netlist, name, pins) for name in (level + ".v", level + "_pg.v")]
    sessions += [(check_annotation, corner, mode) for corner in CORNERS for mode in MODES]
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        tasks = []
        for function, *arguments in sessions:
            own = Results()
            tasks.append((own, pool.submit(function, own, views, level, platform, work, *arguments)))
        for own, task in tasks:
            task.result()
            results.rows += own.rows
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", help="folder holding one folder of views for each level")
    parser.add_argument("--platform", default=os.path.join(ROOT, "build", "platform", "ihp-sg13g2"))
    parser.add_argument("--levels", nargs="+", default=LEVELS, choices=LEVELS)
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    failed = False
    cell_list = os.path.join(arguments.views, "qualified_cells.csv")
    if not os.path.isfile(cell_list) or os.path.getsize(cell_list) == 0:
        print("FAIL %-13s %-34s %s" % ("both", "file qualified_cells.csv", "missing or empty"))
        failed = True
    for level in arguments.levels:
        results = check_level(arguments.views, level, arguments.platform, arguments.jobs)
        results.print()
        failed = failed or results.failed()

    print("read_views: %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
