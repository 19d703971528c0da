#!/usr/bin/env python3
# Top drop with spread tile loads

import argparse
import csv
import gzip
import json
import math
import os
import re
import subprocess
import sys
import time
import tomllib
from pathlib import Path

RAILS = ("VDD", "VSS")
SCRIPT = Path(__file__).with_suffix(".tcl")
# [power] keys that this check follows. Any other would change what sign-off analyses, so it stops the check.
POWER_KEYS = {"mode", "macro_mw"}
POWER_COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
# share of the sign-off total that the loads may miss in a power-only run
POWER_TOLERANCE = 0.01


class CheckError(Exception):
    pass


def say(message):
    print(f"ir-spread: {message}", flush=True)


def readable(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    return path


def number(value, where):
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        raise CheckError(f"{where} is {value!r}, which is not a number")
    return float(value)


def merged(into, extra):
    for key, value in extra.items():
        if isinstance(value, dict) and isinstance(into.get(key), dict):
            merged(into[key], value)
        elif key not in into:
            into[key] = value
    return into


def read_config(path, root):
    """The configuration with its included files, read as sign-off reads them."""
    try:
        config = tomllib.loads(readable(path).read_text())
    except tomllib.TOMLDecodeError as error:
        raise CheckError(f"{path} cannot be read: {error}")
    included = config.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        merged(config, read_config(root / name, root))
    return config


def settings(config_path, root):
    """The limit, the mode's constraints and the macro power that the top's sign-off uses."""
    config = read_config(config_path, root)
    limits = config.get("limits", {})
    if "ir_drop_pct" not in limits:
        raise CheckError(f"{config_path} has no limits.ir_drop_pct, nor has any file that it includes")
    limit = number(limits["ir_drop_pct"], f"{config_path}: limits.ir_drop_pct")
    power = config.get("power", {})
    if unknown := sorted(set(power) - POWER_KEYS):
        raise CheckError(f"{config_path}: power.{unknown[0]} is set, which this check does not follow")
    modes = config.get("mode", [])
    wanted = power.get("mode") or (modes[0].get("name") if modes else None)
    mode = next((entry for entry in modes if entry.get("name") == wanted), None)
    if not mode or not mode.get("sdc"):
        raise CheckError(f"{config_path}: no [[mode]] named {wanted!r} with its sdc")
    sdc = [readable(root / name) for name in mode["sdc"]]
    macro_mw = {name: number(mw, f"{config_path}: power.macro_mw.{name}") for name, mw in power.get("macro_mw", {}).items()}
    return limit, wanted, sdc, macro_mw


def report_power(path):
    try:
        figures = json.loads(readable(path).read_text()).get("figures")
    except json.JSONDecodeError as error:
        raise CheckError(f"{path} cannot be read: {error}")
    if not isinstance(figures, dict) or "power_mw" not in figures:
        raise CheckError(f"{path} has no figures.power_mw")
    power = number(figures["power_mw"], f"{path}: figures.power_mw")
    if power <= 0:
        raise CheckError(f"{path}: figures.power_mw is {power:g}, not a positive power")
    return power


def power_table(path, tile, written):
    """Check sign-off's instance power table and write its instance, cell and total for the session."""
    with open(readable(path), newline="") as stream:
        reader = csv.reader(stream, delimiter="\t")
        header = next(reader, [])
        if missing := [name for name in POWER_COLUMNS if name not in header]:
            raise CheckError(f"{path} has no column {missing[0]}")
        column = {name: header.index(name) for name in POWER_COLUMNS}
        rows, seen = [], set()
        for line, fields in enumerate(reader, 2):
            if len(fields) != len(header):
                raise CheckError(f"{path}, line {line}: {len(fields)} fields, where the header has {len(header)}")
            name, cell = fields[column["instance"]], fields[column["cell"]]
            if not name or name in seen:
                raise CheckError(f"{path}, line {line}: the instance {name!r} is empty or listed twice")
            seen.add(name)
            watts = {}
            for key in POWER_COLUMNS[2:]:
                try:
                    watts[key] = float(fields[column[key]])
                except ValueError:
                    watts[key] = math.nan
                if not math.isfinite(watts[key]):
                    raise CheckError(f"{path}, line {line}: {key} of {name} is {fields[column[key]]!r}, which is not a number")
            if watts["total_w"] < 0:
                raise CheckError(f"{path}, line {line}: total_w of {name} is {watts['total_w']:g}, not a power")
            # A tile's abstract has no power of its own, so its row can hold only the switching of the nets that it
            # drives. Anything more may be the tile's own run's power, which the stand-ins take already.
            parts = watts["internal_w"] + watts["switching_w"] + watts["leakage_w"]
            inner = watts["internal_w"] + watts["leakage_w"] + abs(watts["total_w"] - parts)
            if cell == tile and inner > 1e-4 * watts["total_w"] + 1e-12:
                raise CheckError(f"{path}, line {line}: the row of {name} holds {1e3 * inner:.4g} mW besides the "
                                 f"switching of its nets, so the tile's own power would be counted twice")
            rows.append(f"{name}\t{cell}\t{watts['total_w']!r}\n")
    if not rows:
        raise CheckError(f"{path} holds no row")
    written.write_text("".join(rows))
    return len(rows)


def load_totals(path):
    """The session's totals by kind, as (count, watts)."""
    totals = {}
    for line in readable(path).read_text().splitlines():
        kind, count, watts = line.split()
        totals[kind] = (int(count), float(watts))
    if set(totals) != {"cells", "macros", "physical", "tiles"}:
        raise CheckError(f"{path} does not give the loads of every kind")
    return totals


def first_view(liberty, header):
    """The nominal voltage of the first cell view, which sign-off takes as the supply. Its library header, without
    the cells, is written to HEADER, to give a session the same units without any cell's power."""
    first = readable(liberty[0])
    opener = gzip.open if first.suffix == ".gz" else open
    with opener(first, "rt") as stream:
        text = stream.read()
    found = re.search(r'\bnom_voltage\s*:\s*"?([\d.]+)', text)
    if not found:
        raise CheckError(f"{first} states no nom_voltage")
    cell = re.search(r"^\s*cell\s*\(", text, re.M)
    if not cell:
        raise CheckError(f"{first} holds no cell")
    header.write_text(text[:cell.start()] + "\n}\n")
    return float(found[1])


def run_tool(arguments, environment, log, timeout):
    """Run the OpenROAD session, showing its progress lines, and stop on any error or solver warning."""
    command = ["openroad", "-no_init", "-no_splash", "-threads", str(arguments.threads), "-exit", str(SCRIPT)]
    with open(log, "w") as stream:
        try:
            process = subprocess.Popen(command, env=os.environ | environment, stdout=stream, stderr=subprocess.STDOUT)
        except OSError as error:
            raise CheckError(f"openroad cannot be started: {error}")
    start, shown = time.monotonic(), 0
    while True:
        status = process.poll()
        # Only whole lines are shown, since the last one may still be written.
        lines = Path(log).read_text(errors="replace").split("\n")[:-1]
        for line in lines[shown:]:
            if line.startswith(("ir_spread:", "Error", "[ERROR")):
                print(f"  {line}", flush=True)
        shown = len(lines)
        if status is not None:
            break
        if time.monotonic() - start > timeout:
            process.kill()
            process.wait()
            raise CheckError(f"the OpenROAD session took over {timeout} s; see {log}")
        time.sleep(2)
    text = Path(log).read_text(errors="replace")
    if status != 0 or "ir_spread: done" not in text:
        errors = re.findall(r"^(?:Error|\[ERROR).*$", text, re.M)
        raise CheckError(f"the OpenROAD session failed ({errors[-1] if errors else f'exit {status}'}); see {log}")
    if warnings := re.findall(r"^\[WARNING PSM-\d+\].*$", text, re.M):
        raise CheckError(f"the solver warned: {warnings[0]}; see {log}")


def worst_nodes(out, rail, volts, loads):
    """The judged nodes of one rail, worst first, as (drop in V, instance, x, y)."""
    path = readable(out / f"{rail}.voltage.csv")
    with open(path) as stream:
        rows = list(csv.DictReader(stream))
    nodes = []
    for row in rows:
        name = (row.get("Instance") or "").replace("\\", "")
        if name not in loads:
            continue
        try:
            voltage, x, y = (float(row[key]) for key in ("Voltage", "X location", "Y location"))
        except (KeyError, TypeError, ValueError):
            raise CheckError(f"{path}: the row of {name} has no readable voltage and location")
        nodes.append((volts - voltage if rail == "VDD" else voltage, name, x, y))
    if not nodes:
        raise CheckError(f"{path} holds no node of a judged instance")
    return sorted(nodes, reverse=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--tile-report", required=True)
    parser.add_argument("--activity", choices=("workload", "default"), default="workload",
                        help="workload: every instance at its row of --power; default: the tool's default activity")
    parser.add_argument("--power", help="sign-off's instance power table of the layout (power/instances.tsv)")
    parser.add_argument("--power-only", metavar="REPORT",
                        help="set the loads, compare their total with REPORT's figures.power_mw and stop")
    parser.add_argument("--tile", default="jfp_tile")
    parser.add_argument("--config", required=True)
    parser.add_argument("--liberty", required=True, help="cell views of the power corner, separated by spaces")
    parser.add_argument("--parts", type=int, required=True, help="stand-ins along each side of a tile")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1200)
    arguments = parser.parse_args()
    root = Path.cwd()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for stale in [*(out / name for name in ("report.txt", "loads.txt", "sources.txt", "standins.lef", "power.txt",
                                             "power_table.tsv", "default_power.tsv", "units.lib")),
                  *(out / f"{rail}.voltage.csv" for rail in RAILS)]:
        stale.unlink(missing_ok=True)

    # read the inputs
    limit, mode, sdc, macro_mw = settings(Path(arguments.config), root)
    # As in sign-off, a hardened tile draws its own run's power unless power.macro_mw names it.
    if arguments.tile in macro_mw:
        power, power_source = macro_mw.pop(arguments.tile), f"power.macro_mw.{arguments.tile}"
    else:
        power, power_source = report_power(arguments.tile_report), arguments.tile_report
    liberty = arguments.liberty.split()
    if not liberty:
        raise CheckError("no cell view of the power corner was given")
    volts = first_view(liberty, out / "units.lib")
    odb = readable(arguments.odb)
    tile_lef = readable(arguments.tile_lef) if arguments.power_only is None else None
    target = report_power(arguments.power_only) if arguments.power_only is not None else None
    if arguments.activity == "workload":
        if not arguments.power:
            raise CheckError("no power table was given; the tool's default activity is taken only with --activity default")
        rows = power_table(arguments.power, arguments.tile, out / "power_table.tsv")
        activity = f"the sign-off workload's, {rows} rows of {arguments.power}"
    else:
        activity = (f"the tool's default, as asked with --activity default (IR_SPREAD_ACTIVITY=default), on the typical "
                    f"views with the {mode} mode's constraints")
    if target is None:
        say(f"{odb}, tile {tile_lef} at {power:g} mW in {arguments.parts} x {arguments.parts} stand-ins, "
            f"{volts:g} V, {mode} mode, limit {limit:g}% a rail")
    else:
        say(f"{odb}, loads only, tile at {power:g} mW, to be compared with {arguments.power_only}")
    say(f"activity: {activity}")

    # set the loads and solve both rails
    started = time.monotonic()
    environment = {
        "IR_SPREAD_PARTS": str(arguments.parts), "IR_SPREAD_TILE_MW": repr(power), "IR_SPREAD_VOLTS": repr(volts),
        "IR_SPREAD_OUT": str(out.resolve()), "IR_SPREAD_TILE": arguments.tile, "IR_SPREAD_LIBERTY": " ".join(liberty),
        "IR_SPREAD_ODB": str(odb.resolve()), "IR_SPREAD_TILE_LEF": str(tile_lef.resolve()) if tile_lef else "",
        "IR_SPREAD_SDC": " ".join(str(path.resolve()) for path in sdc),
        "IR_SPREAD_MACRO_MW": " ".join(f"{name} {mw!r}" for name, mw in macro_mw.items()),
        "IR_SPREAD_ACTIVITY": arguments.activity, "IR_SPREAD_POWER_ONLY": "1" if target is not None else "0",
        "IR_SPREAD_POWER_TABLE": str((out / "power_table.tsv").resolve()),
        "IR_SPREAD_UNITS": str((out / "units.lib").resolve()),
    }
    run_tool(arguments, environment, out / "openroad.log", arguments.timeout)
    minutes = (time.monotonic() - started) / 60
    totals = load_totals(out / "power.txt")
    total_mw = 1e3 * sum(totals[kind][1] for kind in ("cells", "macros", "tiles"))
    spread = ", ".join(f"{kind} {1e3 * totals[kind][1]:.4f} mW ({totals[kind][0]})" for kind in ("cells", "macros", "tiles"))

    # compare the loads with sign-off's total
    if target is not None:
        off = total_mw / target - 1
        say(f"loads {total_mw:.4f} mW ({spread}), {arguments.power_only} gives {target:.4f} mW, {100 * off:+.3f}%, "
            f"{minutes:.1f} minutes")
        if abs(off) > POWER_TOLERANCE:
            say(f"FAIL: the loads are over {100 * POWER_TOLERANCE:g}% off sign-off's power")
            return 1
        say(f"PASS: the loads are within {100 * POWER_TOLERANCE:g}% of sign-off's power")
        return 0

    # judge each rail over the loads
    loads = {name.replace("\\", "") for name in readable(out / "loads.txt").read_text().split()}
    sources = {}
    for line in readable(out / "sources.txt").read_text().splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0] in RAILS and fields[1].isdigit():
            sources[fields[0]] = f"{fields[0]} over its {fields[1]} block pin shapes on {fields[2]}"
    if set(sources) != set(RAILS):
        raise CheckError(f"{out / 'sources.txt'} does not name the sources of both rails")
    worst = {rail: worst_nodes(out, rail, volts, loads) for rail in RAILS}
    standins = {line.split()[1] for line in readable(out / "standins.lef").read_text().splitlines() if line.startswith("MACRO ")}
    if not standins or any(standins.isdisjoint(name for _, name, _, _ in worst[rail]) for rail in RAILS):
        raise CheckError(f"no stand-in of {out / 'standins.lef'} has a node on both rails")

    # write the report
    lines = [
        "Top static drop with the tiles' current spread over their supply pins",
        "",
        f"layout      {odb}",
        f"tile        {tile_lef}, {power:g} mW from {power_source}, and its row",
        f"stand-ins   {arguments.parts} x {arguments.parts} a tile, each {power / arguments.parts ** 2:.4g} mW and its share of the row",
        f"activity    {activity}, at {volts:g} V",
        "macros      " + (", ".join(f"{name} {mw:g} mW" for name, mw in macro_mw.items()) + " more each"
                            if macro_mw else "their rows alone"),
        f"loads       {total_mw:.4f} mW: {spread}",
        f"sources     {'; '.join(sources[rail] for rail in RAILS)}",
        f"limit       {limit:g}% a rail, the top's share",
        f"run         {minutes:.1f} minutes",
        "",
        "rail  worst %  worst mV  verdict",
    ]
    failed = []
    for rail in RAILS:
        drop = worst[rail][0][0]
        share = 100 * drop / volts
        verdict = "PASS" if share <= limit else "FAIL"
        if verdict == "FAIL":
            failed.append(rail)
        lines.append(f"{rail:<5} {share:7.3f}  {1e3 * drop:8.2f}  {verdict}")
    lines += ["", "worst stand-in node of the tiles: instance, x and y (um), drop (mV, %)"]
    for rail in RAILS:
        drop, name, x, y = next(node for node in worst[rail] if node[1] in standins)
        lines.append(f"  {rail}  {name}  {x:.3f} {y:.3f}  {1e3 * drop:.2f} {100 * drop / volts:.3f}")
    for rail in RAILS:
        lines += ["", f"worst {rail} nodes: instance, x and y (um), drop (mV, %)"]
        for drop, name, x, y in worst[rail][:5]:
            lines.append(f"  {name}  {x:.3f} {y:.3f}  {1e3 * drop:.2f} {100 * drop / volts:.3f}")
    (out / "report.txt").write_text("\n".join(lines) + "\n")

    for rail in RAILS:
        drop, name, x, y = worst[rail][0]
        share = 100 * drop / volts
        say(f"{rail} {share:.3f}% ({1e3 * drop:.2f} mV) at {name} ({x:g}, {y:g}), limit {limit:g}%: "
            + ("PASS" if share <= limit else "FAIL"))
    say(f"report in {out / 'report.txt'}, {minutes:.1f} minutes")
    if failed:
        say(f"FAIL: {' and '.join(failed)} over the top's {limit:g}% share")
        return 1
    say("PASS: both rails within the top's share")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        say(f"cannot run: {error}")
        sys.exit(1)
