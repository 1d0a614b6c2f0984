#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# flat_timing.py
# Flat timing, hold report and clock figures across both levels
# ----------------------------------------------------------------------------

import argparse
import os
import re
import statistics
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

parser = argparse.ArgumentParser()
parser.add_argument("--top-netlist", required=True)
parser.add_argument("--partition-netlist", required=True)
parser.add_argument("--top-spef", required=True)
parser.add_argument("--partition-spef", required=True)
parser.add_argument("--instance-spef", action="append", default=[], metavar="u_channelN=PATH")
parser.add_argument("--output", default="build/flat")
parser.add_argument("--modes", nargs="+", default=["func", "shift"])
parser.add_argument("--corners", nargs="+", default=["ss", "tt", "ff"])
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--timeout", type=int, default=3600)
parser.add_argument("--hold-share-pct", type=float, default=10.0)
parser.add_argument("--insertion-ps", type=float, default=600.0)
parser.add_argument("--skew-ps", type=float, default=100.0)
parser.add_argument("--partition-pin-ps", type=float, default=270.0)
parser.add_argument("--partition-insertion-ps", type=float, default=250.0)
parser.add_argument("--channel-insertion-ps", type=float, default=350.0)
parser.add_argument("--channel-skew-ps", type=float, default=80.0)
arguments = parser.parse_args()

failures = {"timing": [], "hold": [], "clocks": []}


def fail(text, *reports):
    for report in reports or ("timing",):
        failures[report].append(text)


# ============================================================================
# Sessions, one per mode and corner
# ============================================================================

sessions = [(mode, corner) for mode in arguments.modes for corner in arguments.corners]
measured = ("func", "ss")


def run(session):
    mode, corner = session
    folder = os.path.join(arguments.output, mode, corner)
    os.makedirs(folder, exist_ok=True)
    figures = os.path.join(folder, "figures.txt")
    if os.path.exists(figures):
        os.remove(figures)
    environment = dict(os.environ,
                       FLAT_MODE=mode,
                       FLAT_CORNER=corner,
                       FLAT_TOP_NETLIST=arguments.top_netlist,
                       FLAT_PARTITION_NETLIST=arguments.partition_netlist,
                       FLAT_TOP_SPEF=arguments.top_spef,
                       FLAT_PARTITION_SPEF=arguments.partition_spef,
                       FLAT_INSTANCE_SPEFS=" ".join(arguments.instance_spef),
                       FLAT_OUTPUT=folder,
                       FLAT_MEASURE="1" if session == measured else "0")
    start = time.time()
    with open(os.path.join(folder, "session.log"), "w") as log:
        try:
            status = subprocess.run(["sta", "-no_init", "-exit", "scripts/flat_timing.tcl"],
                                    env=environment, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
        except OSError as error:
            status = str(error)
    return session, status, time.time() - start


with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
    outcomes = list(pool.map(run, sessions))

# ============================================================================
# Figures
# ============================================================================

results = {}
for session, status, seconds in outcomes:
    mode, corner = session
    folder = os.path.join(arguments.output, mode, corner)
    values = {}
    path = os.path.join(folder, "figures.txt")
    if os.path.exists(path):
        for line in open(path):
            key, _, value = line.strip().partition(" ")
            values[key] = value.strip()
    values["seconds"] = seconds
    results[session] = values
    label = f"{mode} {corner}"
    if "error" in values:
        fail(f"{label}: {values['error']}", "timing", "hold")
    elif status != 0 or values.get("complete") != "1":
        fail(f"{label}: session ended with status {status} before its last figure ({folder}/session.log)", "timing", "hold")


def number(session, key):
    value = results.get(session, {}).get(key)
    try:
        return float(value)
    except (TypeError, ValueError):
        return None


# The first path of each report must carry the session's worst slack
slack_line = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)")
for session in sessions:
    if results[session].get("complete") != "1":
        continue
    mode, corner = session
    for check in ("setup", "hold"):
        path = os.path.join(arguments.output, mode, corner, f"{check}_paths.txt")
        slacks = [float(match.group(1)) for match in map(slack_line.match, open(path)) if match]
        worst = number(session, f"{check}_wns_ps")
        if not slacks or worst is None or abs(slacks[0] - worst) > 0.01:
            fail(f"{mode} {corner}: {check} path report does not match the worst slack ({path})", "timing", "hold" if check == "hold" else "timing")

for session in sessions:
    values = results[session]
    if values.get("complete") != "1":
        continue
    label = " ".join(session)
    for key in ("unannotated_top", "unannotated_partition"):
        if values.get(key) != "0":
            fail(f"{label}: {values.get(key)} drivers without parasitics ({key})", "timing", "hold")
    if values.get("unclocked_register_pins") != "0":
        fail(f"{label}: {values.get('unclocked_register_pins')} register clock pins reached by no clock", "timing", "hold")
    if session[0] == "func":
        if values.get("crossings_unbounded") != "0" or values.get("crossings_bounded") != "32":
            fail(f"{label}: partition crossings bounded {values.get('crossings_bounded')} of 32, "
                 f"{values.get('crossings_unbounded')} unbounded paths ({arguments.output}/func/{session[1]}/crossings.txt)")
    hold_slack = number(session, "hold_wns_ps")
    if hold_slack is None or hold_slack < 0:
        fail(f"{label}: hold slack {hold_slack} ps", "timing", "hold")
    setup_slack = number(session, "setup_wns_ps")
    if session[1] == "ss" and (setup_slack is None or setup_slack < 0):
        fail(f"{label}: setup slack {setup_slack} ps")

# ============================================================================
# Timing summary
# ============================================================================


def cell(value, digits=1):
    return "-" if value is None else f"{value:.{digits}f}"


inputs = [f"top netlist        {arguments.top_netlist}",
          f"partition netlist  {arguments.partition_netlist}",
          f"top SPEF           {arguments.top_spef}",
          f"partition SPEF     {arguments.partition_spef} {' '.join(arguments.instance_spef)}"]
lines = ["Flat timing of finback_rlc with eight rlc_channel copies, propagated clocks"] + inputs + [
         "SRAM delays rest on the typical-only fakeram view with a 10% derate, so their paths are estimates.",
         "",
         f"{'mode':6} {'corner':6} {'setup WNS':>10} {'setup TNS':>12} {'setup viol':>10} "
         f"{'hold WNS':>9} {'hold THS':>10} {'hold viol':>9} {'time s':>7}"]
for session in sessions:
    lines.append(f"{session[0]:6} {session[1]:6} {cell(number(session, 'setup_wns_ps')):>10} "
                 f"{cell(number(session, 'setup_tns_ps')):>12} {cell(number(session, 'setup_violations'), 0):>10} "
                 f"{cell(number(session, 'hold_wns_ps')):>9} {cell(number(session, 'hold_tns_ps')):>10} "
                 f"{cell(number(session, 'hold_violations'), 0):>9} {results[session]['seconds']:7.0f}")
lines.append("")
lines.append(f"{'mode':6} {'corner':6} {'unannotated':>11} {'loadless':>8} {'gate pins':>9} {'unclocked':>9} {'crossings':>9}")
for session in sessions:
    values = results[session]
    unannotated = "-"
    if "unannotated_top" in values:
        unannotated = str(int(values["unannotated_top"]) + int(values.get("unannotated_partition", 0)))
    crossings = values.get("crossings_bounded", "-") if session[0] == "func" else "n/a"
    lines.append(f"{session[0]:6} {session[1]:6} {unannotated:>11} {values.get('loadless_drivers', '-'):>8} "
                 f"{values.get('clock_gate_pins_opened', '-'):>9} {values.get('unclocked_register_pins', '-'):>9} {crossings:>9}")
lines.append("")
lines.append(f"Worst paths: {arguments.output}/MODE/CORNER/setup_paths.txt and hold_paths.txt")

timing_lines = list(lines)

# ============================================================================
# Hold report
# ============================================================================

hold = ["Flat hold slack of finback_rlc, both modes, every corner, propagated clocks and 5% OCV"] + inputs + [
        "SRAM paths rest on the typical-only fakeram view with a 10% derate and are estimates.",
        "",
        f"{'mode':6} {'corner':6} {'hold WNS ps':>11} {'hold THS ps':>11} {'violations':>10}"]
for session in sessions:
    hold.append(f"{session[0]:6} {session[1]:6} {cell(number(session, 'hold_wns_ps')):>11} "
                f"{cell(number(session, 'hold_tns_ps')):>11} {cell(number(session, 'hold_violations'), 0):>10}")

area = {level: (number(measured, f"{level}_area_um2"), number(measured, f"{level}_hold_um2"),
                number(measured, f"{level}_cells"), number(measured, f"{level}_hold_cells"))
        for level in ("partition", "top")}
hold.append("")
hold.append("Hold buffers are the holdN cells that repair_timing -hold inserts. Standard-cell area excludes")
hold.append("taps, fillers, decaps and macros.")
hold.append("")
hold.append(f"{'level':22} {'cells':>7} {'cell area um2':>13} {'hold cells':>10} {'hold um2':>9} {'share':>7} {'limit':>6}")
if measured in sessions and all(None not in figures for figures in area.values()):
    partition_area, partition_hold, partition_cells, partition_hold_cells = area["partition"]
    top_area, top_hold, top_cells, top_hold_cells = area["top"]
    rows = [("rlc_channel (one copy)", partition_cells, partition_area, partition_hold_cells, partition_hold),
            ("finback_rlc top", top_cells, top_area, top_hold_cells, top_hold),
            ("total (8 copies + top)", 8 * partition_cells + top_cells, 8 * partition_area + top_area,
             8 * partition_hold_cells + top_hold_cells, 8 * partition_hold + top_hold)]
    for name, cells, cell_area, hold_cells, hold_area in rows:
        share = 100 * hold_area / cell_area if cell_area else None
        hold.append(f"{name:22} {cells:7.0f} {cell_area:13.1f} {hold_cells:10.0f} {hold_area:9.1f} "
                    f"{cell(share, 2):>6}% {arguments.hold_share_pct:5.1f}%")
        if share is None or share >= arguments.hold_share_pct:
            fail(f"hold buffers {cell(share, 2)}% of standard-cell area at {name} (under {arguments.hold_share_pct}%)", "hold")
    hold.append(f"hold buffer cells: {results[measured].get('hold_masters', '')}")
else:
    fail("hold-buffer area not measured (the func ss session is missing or incomplete)", "hold")
    hold.append("not measured")

# ============================================================================
# Clock insertion and skew
# ============================================================================

clocks = ["Clock insertion and skew at ss, late arrivals with the 5% derate, from the clock ports",
          "SRAM clock pins load the tree with the typical-only fakeram pin capacitance, so their arrivals are estimates.",
          ""]
sink_path = os.path.join(arguments.output, "func", "ss", "clock_sinks.txt")
groups = {}
if measured in sessions and results[measured].get("complete") == "1" and os.path.exists(sink_path):
    for line in open(sink_path):
        fields = line.split()
        if len(fields) != 4:
            fail(f"clock sink line not read: {line.strip()}", "clocks")
            continue
        clock, group, arrival, name = fields
        try:
            value = float(arrival)
        except ValueError:
            fail(f"clock sink {name} has no arrival ({arrival})", "clocks")
            continue
        if value in (float("inf"), float("-inf")):
            fail(f"clock sink {name} is reached by no clock", "clocks")
            continue
        groups.setdefault((clock, group), []).append((value, name))


def check(text, value, limit, at_most=True):
    ok = value is not None and (value <= limit if at_most else value >= limit)
    clocks.append(f"{'PASS' if ok else 'FAIL'}  {text:46} {cell(value):>8} ps  (limit {limit:.0f})")
    if not ok:
        fail(f"{text} {cell(value)} ps against {limit:.0f}", "clocks")


core_groups = ("partition_register", "sram", "read_register", "top_register")
if all(("core_clk", group) in groups for group in core_groups + ("partition_pin",)):
    clocks.append(f"{'core_clk sinks':22} {'count':>6} {'min':>8} {'mean':>8} {'max':>8}")
    for group in core_groups + ("partition_pin",):
        values = [value for value, _ in groups[("core_clk", group)]]
        clocks.append(f"{group:22} {len(values):6d} {min(values):8.1f} {statistics.mean(values):8.1f} {max(values):8.1f}")
    clocks.append("")
    sinks = [entry for group in core_groups for entry in groups[("core_clk", group)]]
    latest = max(sinks)
    earliest = min(sinks)
    partition_mean = statistics.mean(value for value, _ in groups[("core_clk", "partition_register")])
    check("core_clk insertion, all sinks", latest[0], arguments.insertion_ps)
    clocks.append(f"      latest {latest[1]}")
    check("core_clk skew over all sinks", latest[0] - earliest[0], arguments.skew_ps)
    clocks.append(f"      earliest {earliest[1]}")
    pins = groups[("core_clk", "partition_pin")]
    check("core_clk port to partition clock pins", max(pins)[0], arguments.partition_pin_ps)
    clocks.append("")
    clocks.append(f"{'partition':10} {'pin':>8} {'flops min':>9} {'mean':>8} {'max':>8} {'inside':>8}  first cell on the pin's net")
    inside = []
    copy_means = []
    for pin, first in sorted(pins, key=lambda entry: entry[1]):
        instance = first.split("/")[0]
        values = [value for value, name in groups[("core_clk", "partition_register")] if name.startswith(instance + "/")]
        if not values:
            fail(f"{instance} has no core_clk register", "clocks")
            continue
        inside.append(max(values) - pin)
        copy_means.append(statistics.mean(values))
        clocks.append(f"{instance:10} {pin:8.1f} {min(values):9.1f} {statistics.mean(values):8.1f} "
                      f"{max(values):8.1f} {max(values) - pin:8.1f}  {first}")
    clocks.append("")
    check("partition internal insertion from its pin", max(inside) if inside else None, arguments.partition_insertion_ps)
    clocks.append("")
    clocks.append("Offsets from the mean of the partition flops (planned: SRAM about -60, read registers 0 to 20)")
    for group in ("sram", "read_register", "top_register"):
        values = [value for value, _ in groups[("core_clk", group)]]
        clocks.append(f"      {group:20} {statistics.mean(values) - partition_mean:8.1f} ps mean, "
                      f"{min(values) - partition_mean:8.1f} to {max(values) - partition_mean:8.1f}")
    clocks.append(f"      spread of the eight copies' flop means {max(copy_means) - min(copy_means):8.1f} ps")
elif groups:
    fail("core_clk sinks not measured: " + ", ".join(group for group in core_groups + ("partition_pin",)
                                                     if ("core_clk", group) not in groups), "clocks")
else:
    fail("clocks not measured (the func ss session is missing or incomplete)", "clocks")

clocks.append("")
for channel in range(8 if groups else 0):
    entries = groups.get((f"ch_clk{channel}", "channel_register"), [])
    if not entries:
        fail(f"ch_clk{channel} reaches no register", "clocks")
        continue
    values = [value for value, _ in entries]
    check(f"ch_clk{channel} insertion ({len(values)} registers)", max(values), arguments.channel_insertion_ps)
    check(f"ch_clk{channel} skew", max(values) - min(values), arguments.channel_skew_ps)

# ============================================================================
# Reports and verdict
# ============================================================================

reports = (("flat_timing.txt", timing_lines, "timing"), ("hold_report.txt", hold, "hold"), ("flat_clocks.txt", clocks, "clocks"))
for name, body, key in reports:
    with open(os.path.join(arguments.output, name), "w") as report:
        report.write("\n".join(body) + "\n\n")
        report.write("\n".join(f"FAIL  {text}" for text in failures[key]) if failures[key] else "PASS")
        report.write("\n")

everything = list(dict.fromkeys(failures["timing"] + failures["hold"] + failures["clocks"]))
print("\n".join(timing_lines + [""] + hold + [""] + clocks))
print()
for text in everything:
    print(f"FAIL  {text}")
print(f"flat_timing: {len(everything)} failed" if everything else "flat_timing: all passed")
sys.exit(1 if everything else 0)
