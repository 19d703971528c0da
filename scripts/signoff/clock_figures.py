#!/usr/bin/env python3
# Jackfruit-FP flat clock figures

import argparse
import math
import os
import sys
from statistics import mean

CORNERS = ("slow", "fast")
MODES = ("func", "shift")
TILES = ("u_tile_sw", "u_tile_nw", "u_tile_ne", "u_tile_se")
LEVELS = ("top",) + TILES
DIRECTIONS = ("sw_nw", "nw_sw", "ne_se", "se_ne", "nw_ne", "ne_nw")
GROUPS = ("all", "top", "inside", "tile_to_spine", "spine_to_tile") + tuple(
    f"{kind}_{direction}" for direction in DIRECTIONS for kind in ("link", "tiles")) + ("tiles_other",)
SECTIONS = ("run", "slack", "paths", "taps", "clk_sinks", "hclk_sinks", "unclocked_sinks")
MAY_BE_EMPTY = ("unclocked_sinks",)
RUN_KEYS = ("corner", "mode", "clk_period_ps", "hclk_period_ps", "top_netlist", "top_spef", "tile_netlist",
            "tile_spef", "sdc", "cell_views", "black_boxes", "unannotated_nets", "unclocked_sinks", "seconds")
PERIODS = {"func": (937.5, 2000.0), "shift": (10000.0, 10000.0)}

# limits in ps
INSERTION_LIMIT = 595.0
SKEW_LIMIT = 100.0
TAP_SPREAD_LIMIT = 25.0
MACRO_LEAD_LIMIT = 30.0


class FigureError(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise FigureError(f"{where}: '{text}' is not a number") from None
    if not math.isfinite(value):
        raise FigureError(f"{where}: '{text}' is not a finite number")
    return value


def read_sections(path, names):
    """Read a file of [section] blocks that ends in [end]: {name: [(where, fields)]}, every name present."""
    if not os.path.isfile(path):
        raise FigureError(f"{path} is missing")
    sections = {}
    current = None
    ended = False
    with open(path) as handle:
        for count, line in enumerate(handle, 1):
            where = f"{path}:{count}"
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            if ended:
                raise FigureError(f"{where}: text after [end]")
            if text.startswith("["):
                name = text.strip("[]")
                if name == "end":
                    ended = True
                    continue
                if name not in names:
                    raise FigureError(f"{where}: unknown section [{name}]")
                if name in sections:
                    raise FigureError(f"{where}: section [{name}] appears twice")
                current = sections[name] = []
                continue
            if current is None:
                raise FigureError(f"{where}: line outside a section")
            current.append((where, text.split()))
    if not ended:
        raise FigureError(f"{path}: no [end], so the file is cut short")
    for name in names:
        if name not in sections:
            raise FigureError(f"{path}: section [{name}] is missing")
    return sections


def read_figures(path):
    """Read one figures file into its sections, refusing anything incomplete."""
    sections = read_sections(path, SECTIONS)
    for name in SECTIONS:
        if not sections[name] and name not in MAY_BE_EMPTY:
            raise FigureError(f"{path}: section [{name}] is empty")

    figures = {"path": path}

    run = {}
    for where, fields in sections["run"]:
        if len(fields) != 2:
            raise FigureError(f"{where}: a [run] line is a key and one value")
        run[fields[0]] = fields[1]
    for key in RUN_KEYS:
        if key not in run:
            raise FigureError(f"{path}: [run] has no {key}")
    if run["corner"] not in CORNERS or run["mode"] not in MODES:
        raise FigureError(f"{path}: unknown corner or mode '{run['corner']} {run['mode']}'")
    for key in ("clk_period_ps", "hclk_period_ps", "cell_views", "black_boxes", "unannotated_nets",
                "unclocked_sinks", "seconds"):
        run[key] = number(run[key], f"{path} [run] {key}")
    if (run["clk_period_ps"], run["hclk_period_ps"]) != PERIODS[run["mode"]]:
        raise FigureError(f"{path}: periods {run['clk_period_ps']} and {run['hclk_period_ps']} ps are not those "
                          f"of the {run['mode']} mode")
    if run["black_boxes"]:
        raise FigureError(f"{path}: the flat netlist has black boxes")
    figures["run"] = run

    slack = {}
    for where, fields in sections["slack"]:
        if len(fields) != 3:
            raise FigureError(f"{where}: a [slack] line is a group, a setup and a hold slack")
        group = fields[0]
        if group not in GROUPS:
            raise FigureError(f"{where}: unknown group {group}")
        slack[group] = {check: None if value == "none" else number(value, where)
                        for check, value in zip(("setup", "hold"), fields[1:])}
    for group in GROUPS:
        if group not in slack:
            raise FigureError(f"{path}: [slack] has no group {group}")
    figures["slack"] = slack

    paths = {}
    for where, fields in sections["paths"]:
        if len(fields) != 5 or fields[1] not in ("setup", "hold"):
            raise FigureError(f"{where}: a [paths] line is a group, setup or hold, a slack and two pins")
        paths[(fields[0], fields[1])] = (number(fields[2], where), fields[3], fields[4])
    figures["paths"] = paths

    taps = {}
    for where, fields in sections["taps"]:
        if len(fields) != 4:
            raise FigureError(f"{where}: a [taps] line is a pin, two arrivals and the pin measured")
        taps[fields[0]] = {"late": number(fields[1], where), "early": number(fields[2], where), "at": fields[3]}
    for tile in TILES:
        if f"{tile}/clk" not in taps:
            raise FigureError(f"{path}: [taps] has no {tile}/clk")
    if len(taps) != len(TILES):
        raise FigureError(f"{path}: [taps] lists {len(taps)} pins, not {len(TILES)}")
    figures["taps"] = taps

    for section in ("clk_sinks", "hclk_sinks"):
        sinks = []
        for where, fields in sections[section]:
            if len(fields) != 5 or fields[0] not in LEVELS or fields[1] not in ("register", "macro"):
                raise FigureError(f"{where}: a sink line is a level, register or macro, two arrivals and a pin")
            sinks.append({"level": fields[0], "kind": fields[1], "late": number(fields[2], where),
                          "early": number(fields[3], where), "pin": fields[4]})
        figures[section] = sinks

    unclocked = []
    for where, fields in sections["unclocked_sinks"]:
        if len(fields) != 4 or fields[0] not in ("clk", "hclk") or fields[1] not in LEVELS \
                or fields[2] not in ("register", "macro"):
            raise FigureError(f"{where}: an unclocked sink line is a clock, a level, register or macro and a pin")
        unclocked.append({"clock": fields[0], "level": fields[1], "kind": fields[2], "pin": fields[3]})
    if len(unclocked) != run["unclocked_sinks"]:
        raise FigureError(f"{path}: [run] counts {run['unclocked_sinks']:g} unclocked sinks, "
                          f"[unclocked_sinks] lists {len(unclocked)}")
    figures["unclocked_sinks"] = unclocked

    clock_pins = {sink["pin"] for sink in figures["clk_sinks"]}
    for sink in figures["hclk_sinks"]:
        if sink["pin"] in clock_pins:
            raise FigureError(f"{path}: {sink['pin']} is listed under both clk and hclk")
        if sink["level"] != "top":
            raise FigureError(f"{path}: hclk reaches {sink['pin']} inside a tile")
    for level in LEVELS:
        for kind in ("register", "macro"):
            if not any(s["level"] == level and s["kind"] == kind for s in figures["clk_sinks"]):
                raise FigureError(f"{path}: [clk_sinks] has no {kind} in {level}")
    counts = {tile: sum(1 for s in figures["clk_sinks"] if s["level"] == tile) for tile in TILES}
    if len(set(counts.values())) != 1:
        raise FigureError(f"{path}: the tiles have different clk sink counts {counts}")
    return figures


def load_figures(folder, files, modes=MODES):
    """Read the figures of every corner and mode, from the files given or from the build folder."""
    if not files:
        files = [os.path.join(folder, corner, mode, "figures.txt") for corner in CORNERS for mode in modes]
    found = {}
    for path in files:
        figures = read_figures(path)
        key = (figures["run"]["corner"], figures["run"]["mode"])
        if key in found:
            raise FigureError(f"{path} and {found[key]['path']} are both {key[0]} {key[1]}")
        found[key] = figures
    for corner in CORNERS:
        for mode in modes:
            if (corner, mode) not in found:
                raise FigureError(f"no figures for the {corner} corner in {mode} mode")
    return found


class Judge:
    def __init__(self):
        self.lines = []
        self.failures = []
        self.judged = 0

    def check(self, corner, mode, figure, value, relation, limit, detail="", unit="ps"):
        passed = value >= limit if relation == ">=" else value <= limit
        self.judged += 1
        if not passed:
            self.failures.append((corner, mode, figure, value, relation, limit, detail, unit))
        number_ = f"{value:9.1f} ps" if unit == "ps" else f"{value:7.0f} {unit}"
        bound = f"{limit:g} {unit}"
        self.lines.append(
            f"{'PASS' if passed else 'FAIL'}  {corner:4} {mode:5}  {figure:<48} {number_}  "
            f"{relation} {bound}{'  ' + detail if detail else ''}")

    def note(self, corner, mode, text):
        self.lines.append(f"INFO  {corner:4} {mode:5}  {text}")


def spread(values):
    return max(values) - min(values)


def judge_figures(figures, judge):
    corner = figures["run"]["corner"]
    mode = figures["run"]["mode"]
    slack = figures["slack"]
    paths = figures["paths"]

    # slack over every path
    for check in ("setup", "hold"):
        value = slack["all"][check]
        if value is None:
            raise FigureError(f"{figures['path']}: no {check} path at all")
        start, end = paths[("all", check)][1:]
        judge.check(corner, mode, f"{check} slack, all paths", value, ">=", 0.0, f"{start} -> {end}")

    # neighbor hold
    for direction in DIRECTIONS:
        value = slack[f"link_{direction}"]["hold"]
        if value is None:
            raise FigureError(f"{figures['path']}: no hold path on the link {direction.replace('_', '->')}")
        judge.check(corner, mode, f"neighbor hold, link {direction.replace('_', '->')}", value, ">=", 0.0)

    # Every clock pin must see its clock's active edge, or the paths from and to it go untimed.
    unclocked = figures["unclocked_sinks"]
    judge.check(corner, mode, "clock pins without their active clock edge", len(unclocked), "<=", 0,
                f"such as {unclocked[0]['pin']}" if unclocked else "", unit="pins")

    sinks = figures["clk_sinks"]
    late = [sink["late"] for sink in sinks]

    # insertion delay at the slow corner
    if corner == "slow":
        latest = max(sinks, key=lambda sink: sink["late"])
        judge.check(corner, mode, "insertion delay, late arrival, clk port to sink", latest["late"], "<=",
                    INSERTION_LIMIT, latest["pin"])

    # skew
    judge.check(corner, mode, f"skew, max - min late arrival, {len(sinks)} sinks", spread(late), "<=", SKEW_LIMIT,
                f"early arrival gives {spread([sink['early'] for sink in sinks]):.1f} ps")

    # tap spread
    taps = figures["taps"]
    judge.check(corner, mode, "tap spread, late arrival at the four tile pins",
                spread([tap["late"] for tap in taps.values()]), "<=", TAP_SPREAD_LIMIT,
                f"early arrival gives {spread([tap['early'] for tap in taps.values()]):.1f} ps")

    # macro clock lead at both levels
    for levels, name in ((("top",), "top"), (TILES, "tile")):
        worst = None
        for level in levels:
            registers = mean(s["late"] for s in sinks if s["level"] == level and s["kind"] == "register")
            for sink in sinks:
                if sink["level"] == level and sink["kind"] == "macro":
                    lead = registers - sink["late"]
                    if worst is None or lead > worst[0]:
                        worst = (lead, sink["pin"])
        judge.check(corner, mode, f"macro clock lead, {name} level, late arrival", worst[0], "<=", MACRO_LEAD_LIMIT,
                    worst[1])

    # hclk tree, reported apart
    bus = figures["hclk_sinks"]
    if bus:
        judge.note(corner, mode, f"hclk tree, {len(bus)} sinks, latest {max(s['late'] for s in bus):.1f} ps, "
                                 f"skew {spread([s['late'] for s in bus]):.1f} ps (not judged)")


def write_sample(folder):
    """Write a passing set of figures files, the base for the self-test."""
    for corner in CORNERS:
        for mode in MODES:
            scale = 1.0 if corner == "slow" else 0.6
            clk_period, hclk_period = PERIODS[mode]
            path = os.path.join(folder, corner, mode, "figures.txt")
            os.makedirs(os.path.dirname(path), exist_ok=True)
            with open(path, "w") as out:
                out.write(f"# sample figures, {corner} corner, {mode} mode\n[run]\n")
                for key, value in (("corner", corner), ("mode", mode), ("clk_period_ps", clk_period),
                                   ("hclk_period_ps", hclk_period), ("top_netlist", "top.v"),
                                   ("top_spef", "top.spef"), ("tile_netlist", "tile.v"), ("tile_spef", "tile.spef"),
                                   ("sdc", f"jfp_top.{mode}.sdc"), ("cell_views", 15), ("black_boxes", 0),
                                   ("unannotated_nets", 0), ("unclocked_sinks", 0), ("seconds", 1)):
                    out.write(f"{key} {value}\n")
                out.write("[slack]\n")
                for number_, group in enumerate(GROUPS):
                    out.write(f"{group} {12.5 + number_:.2f} {4.5 + number_:.2f}\n")
                out.write("[paths]\n")
                for group in GROUPS:
                    for check in ("setup", "hold"):
                        out.write(f"{group} {check} 1.00 start/CLK end/D\n")
                out.write("[taps]\n")
                for number_, tile in enumerate(TILES):
                    late = (300.0 + 2 * number_) * scale
                    out.write(f"{tile}/clk {late:.2f} {late * 0.9:.2f} {tile}/clkbuf_0/A\n")
                out.write("[clk_sinks]\n")
                for level in LEVELS:
                    base = 540.0 if level == "top" else 545.0
                    for index in range(20):
                        late = (base + index % 5) * scale
                        out.write(f"{level} register {late:.2f} {late * 0.9:.2f} {level}/flop_{index}/CLK\n")
                    for index in range(4):
                        late = (base - 10) * scale
                        out.write(f"{level} macro {late:.2f} {late * 0.9:.2f} {level}/ram_{index}/clk\n")
                out.write("[hclk_sinks]\n")
                for index in range(5):
                    late = 200.0 * scale
                    out.write(f"top register {late:.2f} {late * 0.9:.2f} bus_flop_{index}/CLK\n")
                out.write("[unclocked_sinks]\n[end]\n")


def sample_parser(description, folder):
    """Start the command line of a reader of the flat figures, with --dir and --sample."""
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument("--dir", default="build/flat", help=f"folder with {folder}")
    parser.add_argument("--sample", metavar="FOLDER", help="write a passing sample set and stop")
    return parser


def wrote_sample(args, write, name):
    """Write the sample set where --sample asks for one."""
    if args.sample:
        write(args.sample)
        print(f"{name}: sample set in {args.sample}")
    return bool(args.sample)


def main():
    parser = sample_parser("Judge the flat clock and timing figures of jfp_top.", "CORNER/MODE/figures.txt")
    parser.add_argument("files", nargs="*", help="figures files (default: every corner and mode under --dir)")
    args = parser.parse_args()
    if wrote_sample(args, write_sample, "clock figures"):
        return 0

    judge = Judge()
    try:
        found = load_figures(args.dir, args.files)
        for corner in CORNERS:
            for mode in MODES:
                judge_figures(found[(corner, mode)], judge)
    except FigureError as error:
        for line in judge.lines:
            print(line)
        print(f"ERROR  {error}")
        print("clock figures: incomplete figures, nothing is judged")
        return 2

    for line in judge.lines:
        print(line)
    if judge.failures:
        print(f"clock figures: {len(judge.failures)} of {judge.judged} figures fail")
        return 1
    print(f"clock figures: all {judge.judged} figures pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
