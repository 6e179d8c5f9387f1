#!/usr/bin/env python3
"""Flat timing of acl_top with every acl_part copy, and the clock figures of both levels"""

import argparse
import os
import re
import subprocess
import sys
import time

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
SCRIPT = os.path.join(REPO, "scripts", "flat_timing.tcl")

DESIGNS = {"top": "acl_top", "part": "acl_part"}
CONSTRAINTS = {
    ("top", "func"): "constraints/acl_top.sdc",
    ("top", "shift"): "constraints/acl_top_shift.sdc",
    ("part", "func"): "constraints/acl_part.sdc",
    ("part", "shift"): "constraints/acl_part_shift.sdc",
}
KIT_CORNERS = {"slow": "SS", "fast": "FF", "typical": "TT"}
COPIES = 8

# Warnings of every session: timing groups on output pins in the kit's Liberty (1212), and no
# common period of the asynchronous clocks (1010)
IGNORED_WARNINGS = re.compile(r"^Warning:? ?(1212|1010)\b")
FAULT_LINES = re.compile(r"not found|black box|^Error|\bError:|\[ERROR", re.I)

REQUIRED = ["design", "mode", "corner", "cells", "copies", "unannotated_nets", "unconstrained",
            "unclocked", "loops", "setup_wns", "setup_tns", "setup_violations", "hold_wns",
            "hold_tns", "hold_violations", "clock_pins_unreached", "clock_slew_max",
            "slew_violations", "clock_network_pins", "clock_network_slew_max", "clock_slew_violations", "end"]

EXTRACT_TCL = """read_db {odb}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file {rules}
write_spef {spef}
"""


class CheckFailure(Exception):
    pass


def relative(path):
    return os.path.relpath(path, REPO) if path.startswith(REPO) else path


def existing(path, what):
    if not os.path.isfile(path):
        raise CheckFailure(f"{what} {relative(path)} does not exist")
    return path


def signoff_spef(folder, corner):
    candidates = [os.path.join(folder, "parasitics", name + ".spef")
                  for name in (corner, KIT_CORNERS[corner])]
    for candidate in candidates:
        if os.path.isfile(candidate):
            return candidate
    raise CheckFailure(f"no parasitics for corner {corner} in {relative(folder)}/parasitics "
                       f"(looked for {', '.join(os.path.basename(c) for c in candidates)})")


def extracted_spef(odb, spef, log):
    """SPEF of a routed flow database, extracted again only when the database is newer"""
    if os.path.isfile(spef) and os.path.getmtime(spef) > os.path.getmtime(odb):
        return spef
    os.makedirs(os.path.dirname(spef), exist_ok=True)
    script = spef[:-len(".spef")] + "_extract.tcl"
    with open(script, "w") as handle:
        handle.write(EXTRACT_TCL.format(
            odb=odb, spef=spef, rules=os.path.join(FLOW_HOME, "platforms/asap7/rcx_patterns.rules")))
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-no_splash", "-threads", "4", "-exit", script],
                                stdout=handle, stderr=subprocess.STDOUT, cwd=REPO)
    if result.returncode != 0 or not os.path.isfile(spef):
        raise CheckFailure(f"extraction of {relative(odb)} failed, see {relative(log)}")
    return spef


def inputs_for(args, corner):
    """Netlists and parasitics of the levels in the run, for one corner"""
    levels = ["part", "top"] if args.level == "top" else ["part"]
    found = {}
    for level in levels:
        design = DESIGNS[level]
        netlist = getattr(args, level + "_netlist")
        spef = getattr(args, level + "_spef")
        if args.source == "signoff":
            folder = os.path.join(REPO, getattr(args, level + "_out"))
            netlist = netlist or os.path.join(folder, "layout", "final.v")
            spef = spef or signoff_spef(folder, corner)
        else:
            results = os.path.join(REPO, "build", design, "results")
            netlist = netlist or os.path.join(results, "6_final.v")
            if not spef:
                odb = existing(os.path.join(results, "6_final.odb"), f"{design} database")
                spef = os.path.join(results, "6_final.spef")
                if not os.path.isfile(spef) or os.path.getmtime(spef) < os.path.getmtime(odb):
                    work = os.path.join(REPO, args.out, "extracted")
                    spef = extracted_spef(odb, os.path.join(work, design + ".spef"),
                                          os.path.join(work, design + "_extract.log"))
        found[level + "_netlist"] = existing(os.path.abspath(netlist), f"{design} netlist")
        found[level + "_spef"] = existing(os.path.abspath(spef.format(corner=corner)), f"{design} parasitics")
    return found


def clock_slew_limit():
    """The grade's clock transition limit in ps, from the generated constraints fragment"""
    path = os.path.join(REPO, "constraints", "grade.sdc")
    with open(existing(path, "grade fragment")) as handle:
        found = re.findall(r"^set_max_transition -clock_path ([0-9.]+) \[all_clocks\]$", handle.read(), re.M)
    if len(found) != 1:
        raise CheckFailure(f"{relative(path)} sets no single clock-path transition limit")
    return found[0]


def read_summary(path):
    figures = {}
    if not os.path.isfile(path):
        return figures
    with open(path) as handle:
        for line in handle:
            key, _, value = line.rstrip("\n").partition("\t")
            figures[key] = value
    return figures


def log_faults(path):
    faults = []
    with open(path, errors="replace") as handle:
        for line in handle:
            line = line.rstrip()
            if IGNORED_WARNINGS.match(line):
                continue
            if FAULT_LINES.search(line):
                faults.append(line)
    return faults


def run_session(args, mode, corner):
    design = DESIGNS[args.level]
    folder = os.path.join(REPO, args.out, args.level, f"{mode}_{corner}")
    os.makedirs(folder, exist_ok=True)
    for stale in ("summary.tsv", "report.txt", "sta.log"):
        if os.path.exists(os.path.join(folder, stale)):
            os.remove(os.path.join(folder, stale))
    log = os.path.join(folder, "sta.log")

    files = inputs_for(args, corner)
    environment = dict(os.environ, FLOW_HOME=FLOW_HOME, FLAT_DESIGN=design, FLAT_MODE=mode,
                       FLAT_CORNER=corner, FLAT_OUT=folder,
                       FLAT_LIBERTY=os.path.join(REPO, args.out, "liberty"),
                       FLAT_SDC=os.path.join(REPO, args.constraints or CONSTRAINTS[(args.level, mode)]),
                       FLAT_CLOCK_SLEW_LIMIT=clock_slew_limit(),
                       FLAT_PART_NETLIST=files["part_netlist"], FLAT_PART_SPEF=files["part_spef"])
    if args.level == "top":
        environment.update(FLAT_TOP_NETLIST=files["top_netlist"], FLAT_TOP_SPEF=files["top_spef"])

    started = time.time()
    command = ["sta", "-no_splash", "-threads", str(args.threads), "-exit", SCRIPT]
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=REPO,
                                    env=environment, timeout=args.timeout)
            status = result.returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    seconds = time.time() - started

    figures = read_summary(os.path.join(folder, "summary.tsv"))
    problems = []
    if status != 0:
        problems.append(f"sta ended with {status}")
    for fault in log_faults(log)[:20]:
        problems.append(f"log: {fault}")
    missing = [key for key in REQUIRED if key not in figures]
    if missing:
        problems.append("summary lacks " + ", ".join(missing))
    return {"mode": mode, "corner": corner, "folder": folder, "files": files, "figures": figures,
            "problems": problems, "seconds": seconds}


def number(figures, key):
    value = figures.get(key, "")
    try:
        return float(value)
    except ValueError:
        if value == "INF":
            return float("inf")
        raise CheckFailure(f"{key} is not a number ({value!r})")


def judge(session, level):
    """Reasons why one session fails"""
    figures = session["figures"]
    label = f"{session['mode']}/{session['corner']}"
    reasons = [f"{label} {problem}" for problem in session["problems"]]
    for check in ("setup", "hold"):
        if f"{check}_wns" in figures and number(figures, f"{check}_wns") < 0:
            reasons.append(f"{label} {check} {number(figures, check + '_wns'):.1f} ps, "
                           f"{figures.get(check + '_violations', '?')} endpoints")
    for key, what in (("unconstrained", "unconstrained endpoints"), ("unclocked", "unclocked register pins"),
                      ("unannotated_nets", "loaded nets without parasitics"),
                      ("clock_pins_unreached", "clock pins without a clock arrival")):
        if key in figures and number(figures, key) > 0:
            reasons.append(f"{label} {figures[key]} {what}")
    if "clock_network_pins" in figures and number(figures, "clock_network_pins") == 0:
        reasons.append(f"{label} no clock-network pin was found for the clock slew reading")
    if "clock_slew_violations" in figures and number(figures, "clock_slew_violations") > 0:
        worst = figures.get("clock_slew_worst", "").split()
        where = f", worst {worst[0]} {worst[1]} ps (limit {worst[2]})" if len(worst) == 3 else ""
        reasons.append(f"{label} {figures['clock_slew_violations']} clock-network pins over the clock slew limit{where}")
    expected = COPIES if level == "top" else 0
    if "copies" in figures and number(figures, "copies") != expected:
        reasons.append(f"{label} {figures['copies']} partition copies")
    return reasons


def copy_index(name):
    match = re.search(r"\[(\d+)\]", name)
    return int(match.group(1)) if match else -1


def table(rows, header):
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    lines = ["  ".join(str(cell).rjust(width) if index else str(cell).ljust(width)
                       for index, (cell, width) in enumerate(zip(row, widths)))
             for row in [header] + rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return lines


def summary_lines(sessions, level):
    lines = []
    rows = []
    for session in sessions:
        figures = session["figures"]
        rows.append([f"{session['mode']}/{session['corner']}", figures.get("setup_wns", "-"),
                     figures.get("setup_tns", "-"), figures.get("setup_violations", "-"),
                     figures.get("hold_wns", "-"), figures.get("hold_tns", "-"),
                     figures.get("hold_violations", "-"), figures.get("unconstrained", "-"),
                     f"{session['seconds']:.0f}"])
    lines.append("Slack (ps)")
    lines += table(rows, ["mode/corner", "setup WNS", "setup TNS", "setup viol", "hold WNS",
                          "hold TNS", "hold viol", "unconstrained", "seconds"])
    lines.append("")

    if level == "top":
        rows = []
        for session in sessions:
            figures = session["figures"]
            for direction, label in (("in", "top -> partition"), ("out", "partition -> top")):
                rows.append([f"{session['mode']}/{session['corner']}", label,
                             figures.get(f"crossing_setup_wns/{direction}", "-"),
                             figures.get(f"crossing_setup_tns/{direction}", "-"),
                             figures.get(f"crossing_setup_violations/{direction}", "-"),
                             figures.get(f"crossing_hold_wns/{direction}", "-"),
                             figures.get(f"crossing_hold_tns/{direction}", "-"),
                             figures.get(f"crossing_hold_violations/{direction}", "-"),
                             figures.get(f"crossing_setup_endpoints/{direction}", "-")])
        lines.append("Paths across the partition boundary (ps)")
        lines += table(rows, ["mode/corner", "direction", "setup WNS", "setup TNS", "setup viol",
                              "hold WNS", "hold TNS", "hold viol", "endpoints"])
        lines.append("")

        rows = []
        for session in sessions:
            figures = session["figures"]
            for key in sorted(k for k in figures if k.startswith("region_setup_wns/")):
                region = key.split("/", 1)[1]
                copy_in = f"crossing_setup_wns/in/{region}"
                copy_out = f"crossing_setup_wns/out/{region}"
                rows.append([f"{session['mode']}/{session['corner']}", region, figures[key],
                             figures.get(f"region_hold_wns/{region}", "-"),
                             figures.get(copy_in, ""), figures.get(f"crossing_hold_wns/in/{region}", ""),
                             figures.get(copy_out, ""), figures.get(f"crossing_hold_wns/out/{region}", "")])
        lines.append("Worst slack by part of the hierarchy (ps; endpoints inside it, then paths into and out of a copy)")
        lines += table(rows, ["mode/corner", "part", "setup", "hold", "in setup", "in hold",
                              "out setup", "out hold"])
        lines.append("")

    rows = []
    for session in sessions:
        figures = session["figures"]
        label = f"{session['mode']}/{session['corner']}"
        groups = [key.split("/", 3)[1:] + [figures[key].split("\t")]
                  for key in figures if key.startswith("clock_group/")]
        design = figures.get("design")
        groups.sort(key=lambda group: (group[0], group[1] != "registers", group[2] != design,
                                       copy_index(group[2])))
        for clock, kind, group, values in groups:
            count, least, greatest, mean, slew, offset, widest = values
            rows.append([label, clock, group, kind, count, least, greatest, mean,
                         f"{float(greatest) - float(least):.1f}", offset, widest, slew])
        for key in sorted(k for k in figures if k.startswith("clock_latency/")):
            clock = key.split("/", 1)[1]
            count, least, greatest, mean = figures[key].split("\t")
            rows.append([label, clock, "all levels", "registers", count, least, greatest, mean,
                         figures.get(f"clock_skew/{clock}", "-"), "", "", ""])
    lines.append("Clock insertion delay (ps, late arrival of the rising edge from the clock port)")
    lines.append("To top: mean of the group less the mean of the top's own registers. Widest pair: the largest")
    lines.append("latency difference between a register of the copy and one of the top.")
    lines += table(rows, ["mode/corner", "clock", "group", "pins", "count", "least", "greatest", "mean",
                          "spread", "to top", "widest pair", "slew max"])
    lines.append("")
    for session in sessions:
        figures = session["figures"]
        lines.append(f"{session['mode']}/{session['corner']}: clock slew max {figures.get('clock_slew_max', '-')} ps "
                     f"at register clock pins, {figures.get('clock_network_slew_max', '-')} ps at the slowest "
                     f"clock-network pin, {figures.get('clock_slew_violations', '-')} clock-network pins over "
                     f"the clock limit, {figures.get('slew_violations', '-')} slew violations, "
                     f"{figures.get('cells', '-')} cells")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=("top", "part"), default="top",
                        help="the whole hierarchy, or the partition alone")
    parser.add_argument("--source", choices=("signoff", "flow"), default="signoff",
                        help="signoff's layout and parasitics of a whole run, or the flow's results")
    parser.add_argument("--top-out", default="build/signoff/acl_top", help="signoff output of the top")
    parser.add_argument("--part-out", default="build/signoff/acl_part", help="signoff output of the partition")
    parser.add_argument("--top-netlist")
    parser.add_argument("--part-netlist")
    parser.add_argument("--top-spef", help="may hold {corner}")
    parser.add_argument("--part-spef", help="may hold {corner}")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"], choices=("func", "shift"))
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"], choices=tuple(KIT_CORNERS))
    parser.add_argument("--constraints", help="constraints in place of the mode's own (one mode only)")
    parser.add_argument("--out", default="build/own_flat")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each sta session")
    args = parser.parse_args()
    if args.constraints and len(args.modes) != 1:
        parser.error("--constraints needs exactly one mode")

    sessions = []
    reasons = []
    for mode in args.modes:
        for corner in args.corners:
            try:
                session = run_session(args, mode, corner)
            except CheckFailure as error:
                reasons.append(f"{mode}/{corner}: {error}")
                continue
            sessions.append(session)
            try:
                reasons += judge(session, args.level)
            except CheckFailure as error:
                reasons.append(f"{mode}/{corner}: {error}")
            print(f"flat_timing: {mode}/{corner} took {session['seconds']:.0f} s", flush=True)

    lines = [f"Flat timing of {DESIGNS[args.level]}" + (" with its eight acl_part copies" if args.level == "top" else ""),
             f"Source: {args.source}"]
    for session in sessions[:1]:
        for key, path in sorted(session["files"].items()):
            lines.append(f"  {key.replace('_', ' ')}: {relative(path)}")
    lines.append("SRAM figures rest on the typical-only fakeram views and are estimates.")
    lines.append("")
    if sessions:
        lines += summary_lines(sessions, args.level)
    lines.append("")
    for reason in reasons:
        lines.append("failure: " + reason)
    verdict = "flat_timing: PASS" if not reasons and len(sessions) == len(args.modes) * len(args.corners) \
        else "flat_timing: FAIL " + ("; ".join(reasons[:6]) + (f"; {len(reasons) - 6} more" if len(reasons) > 6 else ""))
    lines.append(verdict)

    report = os.path.join(REPO, args.out, args.level, "flat_timing.txt")
    os.makedirs(os.path.dirname(report), exist_ok=True)
    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"flat_timing: report {relative(report)}, sessions under {relative(os.path.dirname(report))}/MODE_CORNER/")
    print("\n".join(lines))
    sys.exit(0 if verdict == "flat_timing: PASS" else 1)


if __name__ == "__main__":
    main()
