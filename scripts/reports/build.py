import argparse
import json
import re
import shutil
import sys
from collections import defaultdict
from pathlib import Path

import drop_map

MODES = ("func", "shift", "capture")
ROLES = ("slow", "typ", "fast")
CLASSES = ("setup", "hold", "recovery", "removal", "output setup", "output hold", "latch setup")
REQUIRED_CLASSES = ("setup", "hold")
GENERATOR = "scripts/reports/build.py (make reports)"
NUMBER = r"[-+]?\d+(?:\.\d*)?(?:e[-+]?\d+)?"

problems = []


def problem(text):
    if text not in problems:
        problems.append(text)


def literal(name):
    return f"``{name}``" if name else "-"


def ns(value, digits=3):
    return "-" if value is None else f"{value:.{digits}f}"


def table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + (str(cell) if str(cell) else "-"))
    return "\n".join(lines)


def heading(text, mark):
    return f"{text}\n{mark * len(text)}"


def bus(name):
    return re.sub(r"\[\d+\]$", "*", name)


# sign-off's report.json
def read_report(folder):
    path = folder / "report.json"
    if not path.is_file():
        problem(f"no sign-off report {path}")
        return {"verdict": "missing", "figures": {}, "checks": {}}
    report = json.loads(path.read_text())
    for check in ("slack", "clocks", "ir"):
        if check not in report.get("checks", {}):
            problem(f"{path}: no {check} check (a partial run?)")
    return report


def items(report, check):
    return {item["name"]: item for item in report.get("checks", {}).get(check, {}).get("items", [])}


def status(item):
    if item is None:
        return "-"
    return item["status"] + (" (pending)" if item.get("pending") else "")


# timing: sign-off's sta.tsv, setup.rpt and hold.rpt of each mode and corner
def read_paths(path):
    paths = []
    if not path.is_file():
        problem(f"no {path}")
        return paths
    block = None
    for line in path.read_text().splitlines():
        if line.startswith("Startpoint:"):
            block = {"start": line.split()[1]}
            paths.append(block)
        elif block is None:
            continue
        elif line.startswith("Endpoint:"):
            block["end"] = line.split()[1]
        elif line.startswith("Path Group:"):
            block["group"] = line.split(":", 1)[1].strip()
        elif "data arrival time" in line and "arrival" not in block:
            block["arrival"] = float(line.split()[0])
        elif "data required time" in line and "required" not in block:
            block["required"] = float(line.split()[0])
        elif re.search(r"slack \((MET|VIOLATED)\)", line):
            block["slack"] = float(line.split()[0])
    return paths


def read_corner(folder):
    corner = {"classes": {}, "expected": set(REQUIRED_CLASSES), "ports": {}, "delays": defaultdict(set),
              "port_slack": {}, "complete": False}
    table_path = folder / "sta.tsv"
    if not table_path.is_file():
        problem(f"no {table_path}")
        return corner
    log = folder / "sta.log"
    if not log.is_file() or "SCRIPT FINISHED" not in log.read_text():
        problem(f"{log}: the timer did not finish")
    slacks = []
    for line in table_path.open():
        fields = line.rstrip("\n").split("\t")
        kind = fields[0]
        if kind == "slack" and len(fields) >= 7:
            side, role, at_port, slack, pin, start = fields[1:7]
            slacks.append((side, role, at_port == "1", float(slack), pin, start))
        elif kind == "port" and len(fields) >= 6:
            corner["ports"][fields[1]] = fields[2]
        elif kind == "sdc" and len(fields) > 2 and fields[1] in ("set_input_delay", "set_output_delay"):
            words = fields[2:]
            port = next((word[6:] for word in words if word.startswith("ports:")), None)
            clock = words[words.index("-clock") + 1].replace("clocks:", "") if "-clock" in words else "none"
            edge = "fall" if "-clock_fall" in words else "rise"
            bound = "min" if "-min" in words else "max"
            if port:
                corner["delays"][port].add((fields[1][4:-6], clock, edge, bound, float(words[0])))
        elif kind == "end":
            corner["complete"] = True
    if not corner["complete"]:
        problem(f"{table_path}: no end record, the file is cut short")

    for side, role, at_port, slack, pin, start in slacks:
        entry = corner["classes"].setdefault(role, {"count": 0, "failing": 0, "wns": None, "tns": 0.0})
        entry["count"] += 1
        if slack < 0:
            entry["failing"] += 1
            entry["tns"] += slack
        if entry["wns"] is None or slack < entry["wns"]:
            entry.update(wns=slack, end=pin, start=start)

        # port paths: an output ends at its port, an input starts an endpoint's worst path
        port = pin if at_port else start if start in corner["ports"] else None
        if port is None:
            continue
        key = (bus(port), corner["ports"][port])
        worst = corner["port_slack"].setdefault(key, {"max": None, "min": None})
        if worst[side] is None or slack < worst[side]:
            worst[side] = slack

    paths = read_paths(folder / "setup.rpt") + read_paths(folder / "hold.rpt")
    for entry in corner["classes"].values():
        instance = entry["end"].rsplit("/", 1)[0] if "/" in entry["end"] else entry["end"]
        for path in paths:
            if path.get("end") == instance and abs(path.get("slack", 1e9) - entry["wns"]) < 5e-4:
                entry["path"] = path
                break
    return corner


def read_timing(folder):
    timing = {}
    for mode in MODES:
        mode_folder = folder / "timing" / mode
        if not mode_folder.is_dir():
            problem(f"no timing of mode {mode} in {mode_folder}")
            continue
        for role in ROLES:
            found = sorted(path for path in mode_folder.glob(f"{role}_*") if path.is_dir())
            if not found:
                problem(f"no {role} corner for mode {mode} in {mode_folder}")
            for corner_folder in found:
                timing[(mode, corner_folder.name)] = read_corner(corner_folder)
    for mode in MODES:
        corners = [key for key in timing if key[0] == mode]
        present = set().union(*(timing[key]["classes"] for key in corners)) if corners else set()
        for key in corners:
            timing[key]["expected"] = set(REQUIRED_CLASSES) | present
            for role in sorted(timing[key]["expected"], key=class_order):
                if role not in timing[key]["classes"]:
                    problem(f"timing {key[0]} {key[1]}: no {role} endpoints in sta.tsv")
    return timing


def class_order(role):
    return (CLASSES.index(role) if role in CLASSES else len(CLASSES), role)


def corner_order(name):
    return (ROLES.index(name.split("_")[0]) if name.split("_")[0] in ROLES else len(ROLES), name)


def timing_report(timing, report, sources):
    slack_items = items(report, "slack")
    text = [heading("Timing by mode and corner", "="), "", sources, "",
            "Slack is sign-off's own, endpoint by endpoint, from sta.tsv. TNS is the sum of the negative endpoint "
            "slacks of one class, and the worst path is the worst endpoint's. Arrival and required times are "
            "those of setup.rpt or hold.rpt where the path is among the paths printed there. The last column "
            "is sign-off's item for the class, mode and corner.", ""]
    for mode in MODES:
        text += [heading(mode, "-"), ""]
        for role in ROLES:
            if not any(key[0] == mode and key[1].startswith(role + "_") for key in timing):
                text += [f"No {role} corner: timing/{mode}/{role}_* is missing.", ""]
        for key in sorted((key for key in timing if key[0] == mode), key=lambda key: corner_order(key[1])):
            corner = timing[key]
            rows = []
            for role in sorted(corner["classes"], key=class_order):
                entry = corner["classes"][role]
                path = entry.get("path", {})
                times = f"{path['arrival']:.3f} / {path['required']:.3f}" if "arrival" in path and \
                    "required" in path else "-"
                item = slack_items.get(f"{role.replace(' ', '_')}/{mode}/{key[1]}")
                rows.append([role, entry["count"], entry["failing"], ns(entry["wns"]), ns(entry["tns"]),
                             f"{literal(entry['start'])} to {literal(entry['end'])}", times, status(item)])
            for role in sorted(corner["expected"] - set(corner["classes"]), key=class_order):
                rows.append([role, "missing", "-", "-", "-", "-", "-", "-"])
            text += [table(f"{mode}, {key[1]}", ["Class", "Endpoints", "Failing", "WNS (ns)", "TNS (ns)",
                                                  "Worst path", "Arrival / required (ns)", "Sign-off"], rows,
                           [10, 8, 7, 8, 9, 40, 10, 8]), ""]
    return "\n".join(text)


def timing_summary(timing, report):
    slack_items = items(report, "slack")
    rows = []
    for mode in MODES:
        for role in ROLES:
            if not any(key[0] == mode and key[1].startswith(role + "_") for key in timing):
                rows.append([mode, f"{role} corner"] + ["missing"] * 5)
        for key in sorted((key for key in timing if key[0] == mode), key=lambda key: corner_order(key[1])):
            classes = timing[key]["classes"]
            row = [mode, key[1]]
            for role in ("setup", "hold", "recovery", "removal"):
                entry = classes.get(role)
                row.append("missing" if entry is None and role in timing[key]["expected"] else "-" if entry is None
                           else f"{ns(entry['wns'])} / {ns(entry['tns'])}")
            failing = [name.split("/")[0] for name, item in slack_items.items()
                       if name.split("/")[1:3] == [mode, key[1]] and item["status"] == "fail"]
            row.append(", ".join(failing) if failing else "none")
            rows.append(row)
    return table("Slack, WNS / TNS in ns", ["Mode", "Corner", "Setup", "Hold", "Recovery", "Removal",
                                             "Sign-off items failing"], rows)


# clocks: the project's clock-tree measurement and sign-off's clock figures
def read_clock_tree(folder):
    path = folder / "clock_tree.log"
    tree = {"rows": [], "verdict": [], "database": "-"}
    if not path.is_file():
        problem(f"no clock-tree measurement {path}")
        return tree
    for line in path.read_text().splitlines():
        match = re.match(rf"^(func|shift|capture)\s+(.+?)\s+(\d+)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER}|-)\s+(.*)$",
                         line)
        if match:
            mode, clocks, sinks, low, high, skew, latest = match.groups()
            tree["rows"].append({"mode": mode, "clocks": clocks, "sinks": int(sinks), "min": float(low),
                                 "max": float(high), "skew": None if skew == "-" else float(skew),
                                 "latest": latest})
        elif re.match(r"^(func|shift|capture)\s", line):
            problem(f"{path}: cannot read the line '{line}'")
        elif line.startswith("clock_tree: "):
            tree["verdict"].append(line[len("clock_tree: "):])
        elif line.startswith("database "):
            tree["database"] = line[len("database "):]
    if not tree["verdict"]:
        problem(f"{path}: no PASS or FAIL line, the measurement did not finish")
    for mode in MODES:
        if not any(row["mode"] == mode for row in tree["rows"]):
            problem(f"{path}: no clock-tree figures for mode {mode}")
    return tree


def arrivals(report):
    found = defaultdict(dict)
    for name, value in report.get("figures", {}).items():
        match = re.match(r"^clock_arrival_(\w+?)_(func|shift|capture)_((?:slow|typ|fast)_\w+)_ns$", name)
        if match:
            found[(match.group(1), match.group(2))][match.group(3)] = value
    return found


def over_limit(tree, mode, clocks):
    found = []
    for verdict in tree["verdict"]:
        match = re.match(r"^FAIL, (\w+) (\S+): (insertion|skew) ", verdict)
        if match and match.group(1) == mode and match.group(2) == clocks:
            found.append(match.group(3))
    return ", ".join(found) if found else "none"


def clock_report(tree, report, corners, sources):
    figures = report.get("figures", {})
    arrival = arrivals(report)
    text = [heading("Clock insertion and skew", "="), "", sources, ""]
    text += [heading("Clock-tree measurement", "-"), "",
             f"From clock_tree.log of ``make clock-tree`` (scripts/clock_tree.tcl) at the slow corner, on "
             f"{literal(tree['database'])}. Insertion is the arrival at each sink less the clock edge, with "
             "derates taken off. The last column is the measurement's own verdict against its limits.", ""]
    rows = [[row["mode"], literal(row["clocks"]), row["sinks"], ns(row["min"]), ns(row["max"]), ns(row["skew"]),
             literal(row["latest"]) if "/" in row["latest"] else row["latest"],
             over_limit(tree, row["mode"], row["clocks"])] for row in tree["rows"]]
    text += [table("Insertion and skew at the slow corner", ["Mode", "Clocks", "Sinks", "Earliest (ns)",
                                                            "Latest (ns)", "Skew (ns)", "Latest sink",
                                                            "Over limit"], rows), ""]
    text += ["The measurement printed::", ""] + [f"   clock_tree: {line}" for line in tree["verdict"]] + [""]

    text += [heading("Sign-off clock figures", "-"), "",
             "``clock_arrival`` is sign-off's figure for each clock, mode and corner (the mean arrival at the "
             "clock's port registers, equal to the mean in its port-skew items).", ""]
    rows = [[literal(clock), mode] + [ns(arrival[(clock, mode)].get(corner)) for corner in corners]
            for clock, mode in sorted(arrival, key=lambda key: (MODES.index(key[1]), key[0]))]
    text += [table("clock_arrival (ns)", ["Clock", "Mode"] + corners, rows), ""]
    rows = [[literal(name), ns(figures[name]) if name in figures else "missing"]
            for name in ("clock_latency_ns", "clock_skew_ns", "port_skew_ns", "clock_slew_ps")]
    text += [table("Sign-off clock figures over all modes and corners", ["Figure", "Value"], rows), ""]
    slews = [[name, item["text"], status(item)] for name, item in items(report, "clocks").items()
             if name.startswith("slew/")]
    text += [table("Clock slew items", ["Item", "Sign-off text", "Status"], slews), ""]
    return "\n".join(text)


def clock_summary(tree, report, corners):
    arrival = arrivals(report)
    rows = []
    for row in tree["rows"]:
        figures = arrival.get((row["clocks"], row["mode"]), {})
        signoff = " / ".join(ns(figures.get(corner)) for corner in corners) if figures else "-"
        rows.append([row["mode"], literal(row["clocks"]), row["sinks"], f"{ns(row['min'])} to {ns(row['max'])}",
                     ns(row["skew"]), over_limit(tree, row["mode"], row["clocks"]), signoff])
    return table("Clock insertion and skew", ["Mode", "Clocks", "Sinks", "Insertion, slow (ns)", "Skew (ns)",
                                              "Measurement over limit",
                                              "Sign-off clock_arrival, " + " / ".join(role for role in ROLES)],
                 rows)


# ports: sign-off's budgets (the SDC it read), port slack and port skew
def port_skews(report):
    skews = {}
    pattern = (rf"^({NUMBER}) ns \(at most ({NUMBER})\), (\S+) at ({NUMBER}), mean ({NUMBER}); "
               rf"(\d+) of (\d+) port registers over")
    for name, item in items(report, "clocks").items():
        if not name.startswith("port_skew/"):
            continue
        parts = name.split("/")
        match = re.match(pattern, item["text"])
        if len(parts) != 4 or not match:
            problem(f"report.json: cannot read clocks item {name}: {item['text']}")
            continue
        skew, limit, register, latest, mean, over, registers = match.groups()
        skews[tuple(parts[1:])] = {"skew": float(skew), "limit": float(limit), "register": register,
                                   "latest": float(latest), "mean": float(mean), "over": int(over),
                                   "registers": int(registers), "status": status(item)}
    return skews


def budgets(timing, mode):
    found = defaultdict(set)
    for (each, corner), data in timing.items():
        if each != mode:
            continue
        for port, delays in data["delays"].items():
            found[bus(port)] |= delays
    text = {}
    for group, delays in found.items():
        parts = []
        kinds = {delay[0] for delay in delays}
        for kind in ("input", "output"):
            for clock in sorted({delay[1] for delay in delays if delay[0] == kind}):
                chosen = [delay for delay in delays if delay[0] == kind and delay[1] == clock]
                edges = "/".join(sorted({delay[2] for delay in chosen}, reverse=True))
                low = min((delay[4] for delay in chosen if delay[3] == "min"), default=None)
                high = max((delay[4] for delay in chosen if delay[3] == "max"), default=None)
                window = f"{ns(low, 1)} to {ns(high, 1)} ({clock} {edges})"
                parts.append(window if len(kinds) == 1 else f"{kind} {window}")
        text[group] = ", ".join(parts)
    return text


def port_report(timing, report, corners, sources):
    skews = port_skews(report)
    text = [heading("Port budgets, slack and skew", "="), "", sources, "",
            "Budgets are the input and output delays of the SDC as sign-off read it (effective.sdc, repeated in "
            "sta.tsv). An output's slack is that of its own endpoint. An input's slack is the worst of the "
            "endpoints whose worst path starts at it, so an input that starts no endpoint's worst path has no "
            "figure. Port skew is sign-off's item, the latest port register against the clock's mean arrival.", ""]
    for mode in MODES:
        text += [heading(mode, "-"), ""]
        mode_corners = [corner for corner in corners if (mode, corner) in timing]
        groups = {}
        for corner in mode_corners:
            for (group, direction), worst in timing[(mode, corner)]["port_slack"].items():
                groups.setdefault((group, direction), {})[corner] = worst
        budget = budgets(timing, mode)
        for group in budget:
            if not any(key[0] == group for key in groups):
                groups[(group, "")] = {}
        rows = []
        for (group, direction), worst in sorted(groups.items(), key=lambda entry: (entry[0][1], entry[0][0])):
            rows.append([literal(group), direction, budget.get(group, "none")] +
                        [ns(worst.get(corner, {}).get("max")) for corner in mode_corners] +
                        [ns(worst.get(corner, {}).get("min")) for corner in mode_corners])
        header = ["Ports", "Direction", "Budget (ns)"] + [f"Max, {corner}" for corner in mode_corners] + \
            [f"Min, {corner}" for corner in mode_corners]
        text += [table(f"{mode}, port slack (ns)", header, rows), ""]
        rows = [[literal(key[2]), key[1], value["registers"], ns(value["skew"]), ns(value["limit"]),
                 f"{literal(value['register'])} at {ns(value['latest'])}", ns(value["mean"]), value["over"],
                 value["status"]]
                for key, value in sorted(skews.items(), key=lambda entry: (corner_order(entry[0][1]), entry[0][2]))
                if key[0] == mode]
        for corner in mode_corners:
            if not any(key[0] == mode and key[1] == corner for key in skews):
                problem(f"report.json: no port skew item for mode {mode} at {corner}")
                rows.append(["missing", corner, "-", "-", "-", "-", "-", "-", "-"])
        text += [table(f"{mode}, port skew", ["Clock", "Corner", "Port registers", "Skew (ns)", "Limit (ns)",
                                               "Latest register (ns)", "Mean (ns)", "Over", "Sign-off"], rows), ""]
    return "\n".join(text)


def port_summary(timing, report, corners):
    skews = port_skews(report)
    rows = []
    for mode in MODES:
        budget = budgets(timing, mode)
        clocks = {}
        for group, text in budget.items():
            for clock in re.findall(r"\((\w+) ", text):
                clocks.setdefault(clock, set()).add(group)
        for key in skews:
            if key[0] == mode:
                clocks.setdefault(key[2], set())
        for clock in sorted(clocks):
            groups = clocks[clock]
            setup = [worst.get("max") for corner in corners if (mode, corner) in timing
                     for (group, _), worst in timing[(mode, corner)]["port_slack"].items() if group in groups]
            hold = [worst.get("min") for corner in corners if (mode, corner) in timing
                    for (group, _), worst in timing[(mode, corner)]["port_slack"].items() if group in groups]
            setup = [value for value in setup if value is not None]
            hold = [value for value in hold if value is not None]
            skew = [skews[(mode, corner, clock)] for corner in corners if (mode, corner, clock) in skews]
            rows.append([mode, literal(clock), len(groups),
                         ns(min(setup)) if setup else "-", ns(min(hold)) if hold else "-",
                         " / ".join(ns(value["skew"]) for value in skew) if skew else "-",
                         ns(skew[0]["limit"]) if skew else "-",
                         " / ".join(value["status"] for value in skew) if skew else "-"])
    return table("Ports by clock", ["Mode", "Clock", "Port groups timed", "Setup and recovery slack (ns)",
                                    "Hold and removal slack (ns)", "Port skew, " + " / ".join(ROLES) + " (ns)",
                                    "Skew limit (ns)", "Sign-off skew items"], rows)


# IR: sign-off's ir folder and the project's shift IR
def ir_blocks(path):
    blocks = {}
    net = None
    for line in path.read_text().splitlines():
        match = re.match(r"^(Net|Total power|Supply voltage|Worstcase IR drop|Average IR drop|Percentage drop)\s*:"
                         r"\s*(\S+)", line)
        if not match:
            continue
        if match.group(1) == "Net":
            net = match.group(2)
            blocks.setdefault(net, {})
        elif net is not None:
            blocks[net][match.group(1)] = float(match.group(2))
    return blocks


def read_functional_ir(folder, report):
    ir = {}
    drop_items = items(report, "ir")
    for net in ("VDD", "VSS"):
        log = folder / "ir" / f"{net}.log"
        voltages = folder / "ir" / f"{net}.voltage.csv"
        item = drop_items.get(f"drop/{net}")
        if item is None:
            problem(f"report.json: no ir item drop/{net}")
        if not log.is_file() or "SCRIPT FINISHED" not in log.read_text():
            problem(f"{log}: missing or not finished")
            continue
        block = ir_blocks(log).get(net)
        if not block or "Worstcase IR drop" not in block or "Supply voltage" not in block:
            problem(f"{log}: no IR report for {net}")
            continue
        if not voltages.is_file():
            problem(f"no drop data {voltages}")
            continue
        entry = {"block": block, "voltages": voltages, "status": status(item)}
        match = re.match(rf"^({NUMBER}) % \(at most ({NUMBER})\), ({NUMBER}) mV at (\S+) \(([^)]*)\)",
                         item["text"] if item else "")
        if item and not match:
            problem(f"report.json: cannot read ir item drop/{net}: {item['text']}")
        if match:
            entry.update(percent=float(match.group(1)), limit=float(match.group(2)), instance=match.group(4),
                         location=match.group(5))
        ir[net] = entry
    return ir


def read_shift_ir(folder, script):
    shift = {"rails": {}, "verdict": [], "period": None}
    log = folder / "shift_ir" / "power_grid.log"
    if not log.is_file():
        problem(f"no shift IR log {log}")
        return shift
    text = log.read_text()
    blocks = ir_blocks(log)
    for line in text.splitlines():
        match = re.match(rf"^(VDD|VSS)\s+({NUMBER}) mV\s+({NUMBER})% of ({NUMBER}) V over (\d+) nodes$", line)
        if match:
            net = match.group(1)
            shift["rails"][net] = {"mv": float(match.group(2)), "percent": float(match.group(3)),
                                   "nodes": int(match.group(5)),
                                   "block": blocks.get(net, {}),
                                   "voltages": folder / "shift_ir" / f"{net}.voltage.csv"}
        match = re.match(rf"^worst period (\S+), ({NUMBER}) mW, ({NUMBER}) mW at ({NUMBER}) times$", line)
        if match:
            shift["period"] = {"slice": match.group(1), "mw": float(match.group(2)), "scaled": float(match.group(3)),
                               "scale": float(match.group(4))}
        if line.startswith("shift_ir: "):
            shift["verdict"].append(line[len("shift_ir: "):])
        if line.startswith("database "):
            shift["database"] = line[len("database "):]
    if not shift["verdict"]:
        problem(f"{log}: no PASS or FAIL line, the measurement did not finish")
    if shift["period"] is None:
        problem(f"{log}: no worst-period line")
    for net in ("VDD", "VSS"):
        rail = shift["rails"].get(net)
        if rail is None:
            problem(f"{log}: no drop figure for {net}")
        elif not rail["voltages"].is_file() or "Supply voltage" not in rail["block"]:
            problem(f"no drop data {rail['voltages']} or no IR report for {net} in {log}")
            del shift["rails"][net]
    match = re.search(rf"^set limit_percent ({NUMBER})$", script.read_text(), re.M) if script.is_file() else None
    if not match:
        problem(f"{script}: no limit_percent")
    shift["limit"] = float(match.group(1)) if match else None
    return shift


def draw_maps(ir, shift, out):
    pictures = {}
    sets = (("ir_func.png", "Functional static IR drop, sign-off ir",
             [(net, entry["voltages"], entry["block"]["Supply voltage"]) for net, entry in ir.items()]),
            ("ir_shift.png", "Shift static IR drop, make shift-ir",
             [(net, rail["voltages"], rail["block"]["Supply voltage"]) for net, rail in shift["rails"].items()]))
    for name, title, rails in sets:
        if len(rails) != 2:
            problem(f"{name}: drop data for both rails is needed")
            continue
        panels = []
        for net, path, supply in rails:
            x, y, drop = drop_map.read_nodes(path, supply)
            panels.append((f"{net}, worst {drop.max():.2f} millivolts", x, y, drop))
        drop_map.draw(out / name, title, panels, f"generated by {GENERATOR}")
        pictures[name] = out / name
    return pictures


def ir_report(ir, shift, sources):
    text = [heading("IR drop", "="), "", sources, ""]
    text += [heading("Functional", "-"), "",
             "Static drop from sign-off's ir check, at the workload's power (ir/VDD.log, ir/VSS.log and the "
             "check's items).", ""]
    rows = []
    for net, entry in ir.items():
        block = entry["block"]
        rows.append([net, f"{1000 * block.get('Total power', 0):.1f}", f"{1000 * block['Worstcase IR drop']:.2f}",
                     f"{1000 * block.get('Average IR drop', 0):.2f}", ns(entry.get("percent")),
                     ns(entry.get("limit"), 1),
                     f"{literal(entry.get('instance'))} ({entry.get('location', '-')})", entry["status"]])
    text += [table("Functional IR", ["Rail", "Power (mW)", "Worst drop (mV)", "Mean drop (mV)", "Drop (%)",
                                     "Limit (%)", "Worst node (um)", "Sign-off"], rows), "",
             ".. image:: ir_func.png", ""]
    database, _, parasitics = shift.get("database", "-").partition(", parasitics ")
    text += [heading("Shift", "-"), "",
             f"Static drop of ``make shift-ir`` (scripts/shift_ir) on {literal(database)}, with parasitics "
             f"{parasitics or 'not named'}. It takes the core period of a random-fill shift that draws the most "
             "power and analyses it at a scaled power.", ""]
    if shift["period"]:
        period = shift["period"]
        text += [f"Worst period {literal(period['slice'])}, {period['mw']:.3f} mW, analysed at "
                 f"{period['scale']:.2f} times ({period['scaled']:.3f} mW).", ""]
    rows = [[net, f"{rail['mv']:.2f}", f"{1000 * rail['block'].get('Average IR drop', 0):.2f}",
             f"{rail['percent']:.3f}", ns(shift["limit"], 1), rail["nodes"]] for net, rail in shift["rails"].items()]
    text += [table("Shift IR", ["Rail", "Worst drop (mV)", "Mean drop (mV)", "Drop (%)", "Limit (%)", "Nodes"],
                   rows), "", "The measurement printed::", ""]
    text += [f"   shift_ir: {line}" for line in shift["verdict"]] + ["", ".. image:: ir_shift.png", ""]
    return "\n".join(text)


def ir_summary(ir, shift):
    rows = [["functional", net, f"{1000 * entry['block']['Worstcase IR drop']:.2f}", ns(entry.get("percent")),
             ns(entry.get("limit"), 1), f"sign-off {entry['status']}", "ir_func.png"] for net, entry in ir.items()]
    verdict = shift["verdict"][-1].split(",")[0] if shift["verdict"] else "missing"
    rows += [["shift", net, f"{rail['mv']:.2f}", f"{rail['percent']:.3f}", ns(shift["limit"], 1),
              f"make shift-ir {verdict}", "ir_shift.png"] for net, rail in shift["rails"].items()]
    return table("Static IR drop", ["Mode", "Rail", "Worst drop (mV)", "Drop (%)", "Limit (%)", "Verdict",
                                    "Map"], rows)


# hold cells: the measurement, and each cell's round from the round databases
def read_hold_measure(folder):
    path = folder / "hold_buffers.log"
    hold = {"masters": [], "verdict": []}
    if not path.is_file():
        problem(f"no hold-buffer measurement {path}")
        return hold
    for line in path.read_text().splitlines():
        if match := re.match(r"^(sg13g2_\w+)\s+(\d+)$", line):
            hold["masters"].append((match.group(1), int(match.group(2))))
        elif match := re.match(rf"^hold and delay cells\s+(\d+)\s+({NUMBER})$", line):
            hold["count"], hold["area"] = int(match.group(1)), float(match.group(2))
        elif match := re.match(rf"^other delay cells\s+(\d+)\s+({NUMBER})$", line):
            hold["other_count"], hold["other_area"] = int(match.group(1)), float(match.group(2))
        elif match := re.match(rf"^standard cells\s+({NUMBER})$", line):
            hold["cell_area"] = float(match.group(1))
        elif match := re.match(rf"^hold cells ({NUMBER})% of cell area \(limit ({NUMBER})%\)$", line):
            hold["percent"], hold["limit"] = float(match.group(1)), float(match.group(2))
        elif line.startswith("hold_buffers: "):
            hold["verdict"].append(line[len("hold_buffers: "):])
        elif line.startswith("database "):
            hold["database"] = line[len("database "):]
    for key in ("count", "area", "cell_area", "percent", "limit"):
        if key not in hold:
            problem(f"{path}: no {key.replace('_', ' ')} figure")
    if not hold["verdict"]:
        problem(f"{path}: no PASS or FAIL line, the measurement did not finish")
    return hold


def read_hold_rounds(path):
    rounds = []
    cells = defaultdict(dict)
    if not path.is_file():
        problem(f"no {path} (scripts/reports/hold_cells.tcl did not run)")
        return rounds, cells
    complete = False
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "database":
            rounds.append({"label": fields[1], "mode": fields[2], "corners": fields[3], "steps": fields[4],
                           "path": fields[5]})
        elif fields[0] == "missing":
            problem(f"no database {fields[2]} for {fields[1]}")
        elif fields[0] == "cell":
            cells[fields[1]][fields[2]] = (fields[3], float(fields[4]))
        elif fields[0] == "end":
            complete = True
    if not complete:
        problem(f"{path}: cut short")
    return rounds, cells


def attribute(rounds, cells):
    labels = [entry["label"] for entry in rounds]
    if not labels or labels[-1] != "final" or labels[0] != "0_routed":
        return {}
    origin = {}
    for name, (master, area) in cells["final"].items():
        index = len(labels) - 1
        while index > 0 and name in cells[labels[index - 1]]:
            index -= 1
        label = labels[index]
        if label == "0_routed" and "_hold_" in name.rsplit("/", 1)[-1]:
            label = "0_clock_repair"
        origin[name] = (label, master, area)
    return origin


def hold_tables(hold, rounds, origin):
    by_round = defaultdict(lambda: [0, 0.0])
    for label, master, area in origin.values():
        by_round[label][0] += 1
        by_round[label][1] += area
    by_mode = defaultdict(lambda: [0, 0.0])
    describe = {entry["label"]: entry for entry in rounds}
    for label, (count, area) in by_round.items():
        mode = {"0_routed": "flow repair, all modes", "0_clock_repair": "func, clock repair",
                "final": "final stage"}.get(label) or describe[label]["mode"] + ", repair rounds"
        by_mode[mode][0] += count
        by_mode[mode][1] += area
    return by_round, by_mode


def percent(area, hold):
    return f"{100 * area / hold['cell_area']:.2f}" if hold.get("cell_area") else "-"


def hold_report(hold, rounds, origin, sources):
    by_round, by_mode = hold_tables(hold, rounds, origin)
    text = [heading("Hold-buffer area", "="), "", sources, "",
            "The totals are those of ``make hold-buffers`` (scripts/hold_buffers.tcl), which counts the cells "
            "named ``hold*`` (the resizer's), ``dly*`` (the flow's) and ``*_hold_*`` (the clock repair's) on "
            f"{literal(hold.get('database', '-'))}.", ""]
    rows = [[literal(master), count] for master, count in hold["masters"]]
    rows += [["hold and delay cells", f"{hold.get('count', '-')} cells, {hold.get('area', 0):.0f} um2"],
             ["other delay cells", f"{hold.get('other_count', '-')} cells, {hold.get('other_area', 0):.0f} um2"],
             ["standard cells", f"{hold.get('cell_area', 0):.0f} um2"],
             ["hold cells of cell area", f"{ns(hold.get('percent'), 2)}% (limit {ns(hold.get('limit'), 0)}%)"],
             ["verdict", ", ".join(hold["verdict"]) or "missing"]]
    text += [table("Measurement", ["Item", "Value"], rows), ""]
    text += ["The resizer numbers its cells afresh in every session, so a name does not tell the round. Each "
             "cell of the final database is given to the round whose database first holds it without a break "
             "to the end. Of the cells already in the routed database, the ``*_hold_*`` cells are the clock "
             "repair's delay cells for func hold at the MAC pads and the formatter. The rest come from the "
             "flow's own repair, which reads one SDC for all modes (flow.sdc), so they belong to no single "
             "mode.", ""]
    rows = []
    for entry in rounds:
        labels = ["0_routed", "0_clock_repair"] if entry["label"] == "0_routed" else [entry["label"]]
        for label in labels:
            count, area = by_round.get(label, (0, 0.0))
            name = {"0_routed": "routed database, flow repair",
                    "0_clock_repair": "routed database, clock repair"}.get(label, label)
            mode = "func" if label == "0_clock_repair" else entry["mode"] or "-"
            rows.append([name, mode, entry["corners"] or "-", entry["steps"] or "-", count, f"{area:.0f}",
                         percent(area, hold)])
    text += [table("New hold cells by round", ["Round", "Mode", "Corner", "Steps", "Cells", "Area (um2)",
                                                "Of cell area (%)"], rows), ""]
    return "\n".join(text)


def hold_summary(hold, rounds, origin):
    _, by_mode = hold_tables(hold, rounds, origin)
    rows = []
    order = ["flow repair, all modes", "func, clock repair"] + [f"{mode}, repair rounds" for mode in MODES] + \
        ["final stage"]
    for mode in order + sorted(set(by_mode) - set(order)):
        if mode in by_mode or mode.endswith("repair rounds"):
            count, area = by_mode.get(mode, (0, 0.0))
            rows.append([mode, count, f"{area:.0f}", percent(area, hold)])
    rows.append(["total", hold.get("count", "missing"), f"{hold.get('area', 0):.0f}", ns(hold.get("percent"), 2)])
    rows.append(["limit", "-", "-", ns(hold.get("limit"), 0)])
    return table("Hold and delay cells by the mode that added them", ["Added by", "Cells", "Area (um2)",
                                                                      "Of cell area (%)"], rows)


def check_hold(hold, origin):
    if "count" not in hold or not origin:
        return
    area = sum(entry[2] for entry in origin.values())
    if len(origin) != hold["count"] or abs(area - hold["area"]) > 1.0:
        problem(f"the final database holds {len(origin)} hold cells of {area:.0f} um2, the measurement counted "
                f"{hold['count']} of {hold['area']:.0f} um2: the measurement was made on another database")


def checkout_path(folder):
    # a folder inside a checkout's build/ is named from there, so the excerpt holds no machine path
    text = str(folder.resolve())
    return text[text.index("/build/") + 1:] if "/build/" in text else text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", type=Path, required=True)
    parser.add_argument("--measure", type=Path, required=True)
    parser.add_argument("--final", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--excerpts", type=Path)
    parser.add_argument("--run", default="")
    arguments = parser.parse_args()
    out = arguments.out
    out.mkdir(parents=True, exist_ok=True)
    for stale in ("summary.rst", "ir_func.png", "ir_shift.png"):
        (out / stale).unlink(missing_ok=True)
    if arguments.excerpts and not arguments.run:
        problem("REPORTS_RUN must name the run for the excerpts")

    folders = [("Sign-off run", arguments.signoff), ("Project measurements", arguments.measure),
               ("Final database folder", arguments.final)]
    for name, folder in folders:
        if not folder.is_dir():
            problem(f"no {name.lower()} {folder}")
    sources = "Made from these folders:\n\n" + "\n".join(f"* {name}: ``{folder.resolve()}``"
                                                         for name, folder in folders)

    report = read_report(arguments.signoff)
    timing = read_timing(arguments.signoff)
    corners = sorted({corner for _, corner in timing}, key=corner_order)
    tree = read_clock_tree(arguments.measure)
    ir = read_functional_ir(arguments.signoff, report)
    shift = read_shift_ir(arguments.measure, Path("scripts/shift_ir/power_grid.tcl"))
    hold = read_hold_measure(arguments.measure)
    rounds, cells = read_hold_rounds(out / "hold_cells.tsv")
    origin = attribute(rounds, cells)
    check_hold(hold, origin)

    pictures = draw_maps(ir, shift, out)

    def block(text):
        if not problems:
            return text
        rows = [[literal(entry)] for entry in problems]
        found = table("Missing or unread inputs, so this run of make reports fails", ["Problem"], rows)
        first, _, rest = text.partition("\n\n")
        return f"{first}\n\n{found}\n\n{rest}" if first.startswith(".. generated") else f"{found}\n\n{text}"

    def summary(excerpt):
        rows = ([["Run", arguments.run]] if excerpt else []) + \
               [[name, f"``{checkout_path(folder)}``" if excerpt else f"``{folder.resolve()}``"] for name, folder in folders] + \
               [["Sign-off verdict", report.get("verdict", "missing")]]
        parts = [f".. generated by {GENERATOR}, do not edit", heading("Reports summary", "="),
                 table("Source", ["Item", "Value"], rows), timing_summary(timing, report),
                 clock_summary(tree, report, corners), port_summary(timing, report, corners), ir_summary(ir, shift),
                 hold_summary(hold, rounds, origin)]
        return "\n\n".join(parts) + "\n"

    texts = {"timing.rst": timing_report(timing, report, sources),
             "clocks.rst": clock_report(tree, report, corners, sources),
             "ports.rst": port_report(timing, report, corners, sources),
             "ir.rst": ir_report(ir, shift, sources),
             "hold.rst": hold_report(hold, rounds, origin, sources)}
    texts["summary.rst"] = summary(False)
    for name, text in texts.items():
        (out / name).write_text(block(text))

    if problems:
        for text in problems:
            print(f"reports: FAIL, {text}", file=sys.stderr)
        print(f"reports: FAIL, problems listed at the top of each report in {out}", file=sys.stderr)
        return 1
    if arguments.excerpts:
        arguments.excerpts.mkdir(parents=True, exist_ok=True)
        (arguments.excerpts / "summary.rst").write_text(summary(True))
        for name, path in pictures.items():
            shutil.copyfile(path, arguments.excerpts / name)
    print(f"reports: written to {out}" + (f", excerpts to {arguments.excerpts}" if arguments.excerpts else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
