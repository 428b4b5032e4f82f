#!/usr/bin/env python3
# ----------------------------------------------------------------------
# report_excerpts.py
# Short excerpts of a sign-off run's reports, for a run record
# ----------------------------------------------------------------------

"""Write the report excerpts of one layout run.

Usage: report_excerpts.py RUN TITLE OUT [--signoff DIR] [--pnr DIR]

A table of the worst setup and hold slack of the flow's last timing
report (one session for each mode and corner, on the final SPEF) beside
the sign-off's. For each mode and for SS and FF, the setup and the hold
path with the least slack in the sign-off command's timing reports
(start, end, arrival, required and slack lines), then the global-route
overflow of the flow's log, the last
marker count of the detailed route and of the ECO route, the table of
the hold ECO passes, and the largest
static drop of each rail (scripts/drop_map.py on the sign-off's node
voltages). A missing report, or a report without a path, stops the
script with an error.
"""

import argparse
import json
import pathlib
import re
import subprocess
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "FF")
KEEP = ("Startpoint:", "Endpoint:", "Path Group:")
TIMES = ("data arrival time", "data required time", "slack (")


def fail(text):
    sys.exit(f"report_excerpts: {text}")


def worst_path(report):
    """Lines of the path with the least slack in an OpenSTA report, and the path count."""
    if not report.is_file():
        fail(f"no report {report}")
    blocks = report.read_text().split("Startpoint:")[1:]
    if not blocks:
        fail(f"no path in {report}")
    paths = []
    for block in blocks:
        lines = ["Startpoint:" + block.splitlines()[0]]
        slack = None
        for line in block.splitlines()[1:]:
            if line.startswith(KEEP) or any(key in line for key in TIMES):
                lines.append(line.rstrip())
            if "slack (" in line:
                slack = float(line.split()[0])
                break
        if slack is None:
            fail(f"a path without slack in {report}")
        paths.append((slack, lines))
    slack, lines = min(paths, key=lambda path: path[0])
    return lines + [f"({len(blocks)} paths in the report)"]


def last_line(log, pattern):
    if not log.is_file():
        fail(f"no log {log}")
    found = [line.rstrip() for line in log.read_text().splitlines() if re.search(pattern, line)]
    if not found:
        fail(f"no line matching '{pattern}' in {log}")
    return found[-1]


def flow_worst(tsv):
    """Worst setup and hold slack, in ps, of one session of the flow's timing report."""
    if not tsv.is_file():
        fail(f"no report {tsv}")
    worst = {}
    for line in tsv.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "worst":
            worst[fields[1]] = float(fields[2])
    if set(worst) != {"setup", "hold"}:
        fail(f"no worst setup and hold in {tsv}")
    return worst


def slack_table(signoff, pnr):
    report = signoff / "report.json"
    if not report.is_file():
        fail(f"no report {report}")
    figures = json.loads(report.read_text()).get("figures", {})
    lines = ["=== worst slack, flow (final SPEF, one corner a session) against sign-off, ps",
             f"{'mode':<6} {'corner':<6} {'check':<6} {'flow':>8} {'sign-off':>9} {'difference':>11}"]
    for mode in MODES:
        for corner in CORNERS:
            flow = flow_worst(pnr / "reports" / f"timing_final_{mode}_{corner}.tsv")
            for check in ("setup", "hold"):
                key = f"{check}_slack_{mode}_{corner}_ns"
                if key not in figures:
                    fail(f"no figure {key} in {report}")
                theirs = figures[key] * 1000.0
                lines.append(f"{mode:<6} {corner:<6} {check:<6} {flow[check]:8.1f} {theirs:9.1f} "
                             f"{flow[check] - theirs:+11.1f}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("run")
    parser.add_argument("title")
    parser.add_argument("out")
    parser.add_argument("--signoff", default="build/signoff/nuc_engine")
    parser.add_argument("--pnr", default="build/pnr")
    args = parser.parse_args()
    signoff = pathlib.Path(args.signoff)
    pnr = pathlib.Path(args.pnr)

    out = [f"{args.run} report excerpts: {args.title}",
           "The flow's worst slack against the sign-off's, the worst path of each timing report of the",
           "sign-off command (times in ns), then the flow's",
           "global-route overflow and router markers, then scripts/drop_map.py on the sign-off's node voltages.",
           ""]
    out.extend(slack_table(signoff, pnr))
    out.append("")
    for mode in MODES:
        for corner in CORNERS:
            for check in ("setup", "hold"):
                out.append(f"=== {check}, {mode}, {corner}")
                out.extend(worst_path(signoff / "timing" / mode / corner / f"{check}.rpt"))
                out.append("")

    out.append("=== global route overflow")
    out.append(last_line(pnr / "logs" / "6_grt.log", r"^Total\s+\d+\s+\d+"))
    out.append("")
    out.append("=== detailed route markers, last iteration")
    out.append(last_line(pnr / "logs" / "7_route.log", r"Number of violations"))
    out.append("")
    for tag, pattern in (("eco", "eco_route_*.log"), ("hold", "hold[0-9]*_route_*.log")):
        logs = sorted((pnr / "logs").glob(pattern))
        routed = [log for log in logs if "Number of violations" in log.read_text()]
        if routed:
            out.append(f"=== {tag.upper()} route markers, last iteration of the last try")
            out.append(f"{routed[-1].name}: " + last_line(routed[-1], r"Number of violations"))
            out.append("")

    passes = pnr / "reports" / "eco_hold_passes.rpt"
    if not passes.is_file():
        fail(f"no report {passes}")
    out.append("=== hold ECO passes")
    out.extend(passes.read_text().rstrip().splitlines())
    out.append("")

    out.append("=== static drop")
    script = pathlib.Path(__file__).with_name("drop_map.py")
    for net, extra in (("VDD", []), ("VSS", ["--ground"])):
        voltages = signoff / "ir" / f"{net}.voltage.csv"
        picture = signoff / "ir" / f"{net}.drop.png"
        result = subprocess.run([sys.executable, str(script), str(voltages), "0.7", str(picture), *extra],
                                capture_output=True, text=True)
        if result.returncode != 0:
            fail(f"drop_map.py on {voltages}: {result.stderr.strip()}")
        out.append(result.stdout.strip())

    pathlib.Path(args.out).write_text("\n".join(out) + "\n")


if __name__ == "__main__":
    main()
