#!/usr/bin/env python3
# Jackfruit-FP port budget table

import os
import sys

from clock_figures import CORNERS, MODES, FigureError, number, read_sections, sample_parser, wrote_sample
from clock_report import shown, table, wrap

SECTIONS = ("run", "budgets", "slack", "paths", "pins")
TILE_GROUPS = (("spine_link", "in"), ("spine_link", "out"), ("row_link", "in"), ("row_link", "out"),
               ("ray_in", "in"), ("ray_in_data", "in"), ("ray_in", "out"), ("fill", "in"), ("drain", "in"),
               ("drain", "out"), ("result", "in"), ("result", "out"), ("cfg", "in"), ("status", "out"),
               ("tile_index", "in"), ("reset", "in"), ("scan", "in"), ("scan", "out"))
TOP_GROUPS = (("memory_read", "in"), ("memory_read", "out"), ("memory_write", "in"), ("memory_write", "out"),
              ("ahb", "in"), ("ahb", "out"), ("core_reset", "in"), ("bus_reset", "in"), ("core_scan", "in"),
              ("core_scan", "out"), ("bus_scan", "in"), ("bus_scan", "out"))
NAMES = {
    "spine_link": "Spine link", "row_link": "Row link", "ray_in": "``ray_in``", "ray_in_data": "``ray_in_data``",
    "fill": "Fill", "drain": "Drain", "result": "Result", "cfg": "``cfg_*``", "status": "``status_*``",
    "tile_index": "``tile_index``", "reset": "``rst_n``", "scan": "Scan", "memory_read": "``mrd_*``",
    "memory_write": "``mwr_*``", "ahb": "``ahb_*``", "core_reset": "``rst_n``", "bus_reset": "``hresetn``",
    "core_scan": "Scan, chains 0 to 11", "bus_scan": "Scan, chain 12",
}
FILES = {"flat": "ports.txt", "tile": "tile_ports.txt"}


def slacks(fields, where):
    return [None if value == "none" else number(value, where) for value in fields]


def read_ports(path, level):
    """Read one port file, refusing anything incomplete or unexpected."""
    sections = read_sections(path, SECTIONS)

    run = {}
    for where, fields in sections["run"]:
        if len(fields) != 2:
            raise FigureError(f"{where}: a [run] line is a key and one value")
        run[fields[0]] = fields[1]
    if run.get("level") != level:
        raise FigureError(f"{path}: the run is of level '{run.get('level')}', not {level}")

    budgets = {}
    for where, fields in sections["budgets"]:
        if len(fields) != 6 or fields[3] not in ("delay", "max_delay", "none"):
            raise FigureError(f"{where}: a [budgets] line is a level, group, direction, kind and two values")
        if "mixed" in fields[3:]:
            raise FigureError(f"{where}: the ports of {fields[1]} {fields[2]} have different budgets")
        values = slacks(fields[4:], where)
        budgets[(fields[0], fields[1], fields[2])] = (fields[3], *values)

    slack = {}
    for where, fields in sections["slack"]:
        if len(fields) != 6:
            raise FigureError(f"{where}: a [slack] line is a level, group, direction, ports and two slacks")
        values = slacks(fields[4:], where)
        slack[(fields[0], fields[1], fields[2])] = {"ports": int(number(fields[3], where)),
                                                    "setup": values[0], "hold": values[1]}

    paths = {}
    for where, fields in sections["paths"]:
        if len(fields) != 7 or fields[3] not in ("setup", "hold"):
            raise FigureError(f"{where}: a [paths] line is a level, group, direction, check, slack and two pins")
        paths[(fields[0], fields[1], fields[2], fields[3])] = (number(fields[4], where), fields[5], fields[6])

    pins = {}
    for where, fields in sections["pins"]:
        if len(fields) != 7:
            raise FigureError(f"{where}: a [pins] line is a level, group, direction, instance, port and two slacks")
        pins.setdefault((fields[0], fields[1], fields[2]), {})[(fields[3], fields[4])] = slacks(fields[5:], where)

    expected = [("tile", *group) for group in TILE_GROUPS]
    if level == "flat":
        expected += [("top", *group) for group in TOP_GROUPS]
    for key in expected:
        if key not in slack:
            raise FigureError(f"{path}: [slack] has no {' '.join(key)}")
        if (level == "tile" or key[0] == "top") and key not in budgets:
            raise FigureError(f"{path}: [budgets] has no {' '.join(key)}")
    if len(slack) != len(expected):
        raise FigureError(f"{path}: [slack] has {len(slack)} groups, not {len(expected)}")
    for key in expected:
        if key[0] == "tile" and len(pins.get(key, {})) != slack[key]["ports"]:
            raise FigureError(f"{path}: [pins] lists {len(pins.get(key, {}))} pins of {' '.join(key)}, "
                              f"not {slack[key]['ports']}")
    return {"run": run, "budgets": budgets, "slack": slack, "paths": paths, "pins": pins}


def load(folder):
    found = {}
    for corner in CORNERS:
        for mode in MODES:
            for level, name in FILES.items():
                ports = read_ports(os.path.join(folder, corner, mode, name), level)
                if (ports["run"].get("corner"), ports["run"].get("mode")) != (corner, mode):
                    raise FigureError(f"{folder}/{corner}/{mode}/{name}: the run is not of {corner} {mode}")
                found[(level, corner, mode)] = ports
    return found


def ps(value):
    return "no path" if value is None else f"{value:.1f}"


def margin(flat, alone, key, check):
    """The least flat slack minus alone slack at one pin: what the outside leaves of its budget."""
    index = 0 if check == "setup" else 1
    inside = {port: values[index] for (instance, port), values in alone["pins"][key].items()}
    found = [values[index] - inside[port] for (instance, port), values in flat["pins"][key].items()
             if values[index] is not None and inside.get(port) is not None]
    return min(found) if found else None


def budget_text(budget):
    kind, most, least = budget
    if kind == "max_delay":
        return f"{most:g} (max. delay)"
    if kind == "none" or most is None:
        return "none"
    return f"{most:g} / {least:g}"


def mode_table(found, mode):
    rows = []
    for level, groups in (("tile", TILE_GROUPS), ("top", TOP_GROUPS)):
        for group, direction in groups:
            key = (level, group, direction)
            flat_slow = found[("flat", "slow", mode)]["slack"][key]
            flat_fast = found[("flat", "fast", mode)]["slack"][key]
            if level == "tile":
                alone_slow = found[("tile", "slow", mode)]
                alone_fast = found[("tile", "fast", mode)]
                budget = alone_slow["budgets"][key]
                ports = str(alone_slow["slack"][key]["ports"])
                setup = [ps(alone_slow["slack"][key]["setup"]), ps(flat_slow["setup"]),
                         ps(margin(found[("flat", "slow", mode)], alone_slow, key, "setup"))]
                hold = [ps(alone_fast["slack"][key]["hold"]), ps(flat_fast["hold"]),
                        ps(margin(found[("flat", "fast", mode)], alone_fast, key, "hold"))]
            else:
                budget = found[("flat", "slow", mode)]["budgets"][key]
                ports = str(flat_slow["ports"])
                setup = ["", ps(flat_slow["setup"]), ""]
                hold = ["", ps(flat_fast["hold"]), ""]
            rows.append([level, NAMES[group], direction, ports, budget_text(budget)] + setup + hold)
    return table(["Level", "Group", "Dir.", "Ports", "Budget max / min", "Setup alone", "Setup flat", "Margin",
                  "Hold alone", "Hold flat", "Margin"], rows)


def misses(found):
    lines = []
    for mode in MODES:
        for level, groups in (("tile", TILE_GROUPS), ("top", TOP_GROUPS)):
            for group, direction in groups:
                for check, corner in (("setup", "slow"), ("hold", "fast")):
                    path = found[("flat", corner, mode)]["paths"].get((level, group, direction, check))
                    if path and path[0] < 0:
                        lines.append(f"* {level} {NAMES[group]} {direction}, {check} at {corner}, {mode} mode: "
                                     f"{path[0]:.1f} ps from ``{path[1]}`` to ``{path[2]}``")
    return lines


def write_report(found, out, run_name):
    run = found[("flat", "slow", "func")]["run"]
    alone = found[("tile", "slow", "func")]["run"]
    lines = [".. Written by make port-report from the flat timing port figures. Rerun it instead of editing this file.",
             ""]
    lines.append(
        f"The table below is generated by ``scripts/signoff/port_report.py`` (``make port-report``) from "
        f"{run_name}. The flat runs linked ``{shown(run['top_netlist'])}`` with ``{shown(run['tile_netlist'])}`` "
        f"under the top's constraints, and the tile runs timed ``{shown(alone['tile_netlist'])}`` alone under its "
        f"own constraints, each with its layout's SPEF. A tile group's flat slack is the worst over the paths "
        f"through its pins on all four instances, and a top group's the worst from or to its ports. Slack is "
        f"in ps, setup at the slow corner (SS) and hold at the fast corner (FF). \"Alone\" is the tile by "
        f"itself against its budget, and \"no path\" means that no timed path passes the group. The margin is "
        f"the least, over the group's pins on the four instances, of the flat slack less the tile's own slack at "
        f"the cell beside the pin, which is what the outside path leaves unused of its budget. A negative margin "
        f"means that the outside takes more than its budget, and a large one that the budget holds the tile "
        f"tighter than the layout needs.")
    lines.append("")
    for mode, title in (("func", "In functional mode:"), ("shift", "In shift mode:")):
        lines += [title, "", mode_table(found, mode), ""]
    worst = misses(found)
    if worst:
        lines += ["The flat paths with negative slack:", ""] + worst + [""]
    else:
        lines += ["No flat path through a port group has negative slack.", ""]
    os.makedirs(os.path.dirname(out) or ".", exist_ok=True)
    with open(out, "w") as handle:
        handle.write("\n".join(wrap(lines)))
    return len(worst)


def write_sample(folder):
    """Write a small passing set of port files for the self-test."""
    tiles = ("u_tile_sw", "u_tile_nw", "u_tile_ne", "u_tile_se")
    for corner in CORNERS:
        for mode in MODES:
            for level, name in FILES.items():
                lines = [f"# sample {level} port figures", "[run]", f"level {level}", f"corner {corner}",
                         f"mode {mode}", "top_netlist build/top.v", "tile_netlist build/tile.v", "[budgets]"]
                groups = [("tile", *group) for group in TILE_GROUPS]
                if level == "tile":
                    lines += [f"{' '.join(key)} delay 707.5 {60.0 if key[1] == 'ray_in_data' else 0.0}"
                              for key in groups]
                else:
                    groups += [("top", *group) for group in TOP_GROUPS]
                    lines += [f"top {group} {direction} delay 420.0 0.0" for group, direction in TOP_GROUPS]
                instances = ("-",) if level == "tile" else tiles
                lines.append("[slack]")
                for key in groups:
                    ports = 2 * len(instances) if key[0] == "tile" else 2
                    lines.append(f"{' '.join(key)} {ports} 12.50 8.25")
                lines.append("[paths]")
                for key in groups:
                    lines.append(f"{' '.join(key)} setup 12.50 start/CLK end/D")
                lines.append("[pins]")
                for key in groups:
                    if key[0] == "tile":
                        lines += [f"{' '.join(key)} {instance} {key[1]}_port[{bit}] 12.50 8.25"
                                  for instance in instances for bit in (0, 1)]
                lines.append("[end]")
                os.makedirs(os.path.join(folder, corner, mode), exist_ok=True)
                with open(os.path.join(folder, corner, mode, name), "w") as handle:
                    handle.write("\n".join(lines) + "\n")


def main():
    parser = sample_parser("Write the port budget table from the flat port figures.",
                           "CORNER/MODE/ports.txt and tile_ports.txt")
    parser.add_argument("--out", default="doc/port_slack.rst", help="table to write")
    parser.add_argument("--run", default="", help="name of the run that made the figures")
    args = parser.parse_args()
    if wrote_sample(args, write_sample, "port report"):
        return 0
    try:
        found = load(args.dir)
        count = write_report(found, args.out, args.run or f"the flat timing figures in ``{args.dir}``")
    except FigureError as error:
        print(f"port report: {error}")
        return 2
    print(f"port report: {args.out} written, {count} flat port paths with negative slack")
    return 0


if __name__ == "__main__":
    sys.exit(main())
