#!/usr/bin/env python3
"""Writes doc/vt_report.rst from the leakage recovery of the tile and the top."""

import argparse
import json
import os
import re
import subprocess
import sys

FLAVOURS = ("SLVT", "LVT", "RVT")
MODES = ("func", "shift")
CORNERS = ("slow", "typical", "fast")
CORNER_NAMES = {"slow": "SS", "typical": "TT", "fast": "FF"}
LEVELS = (("tile", "lundy_tile"), ("top", "lundy_alu"))
MAX_SLVT_PCT = 35.0
MIN_RVT_PCT = 30.0


class InputError(Exception):
    pass


def read_text(path):
    try:
        with open(path, encoding="utf-8") as handle:
            return handle.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}") from None


def read_json(path):
    text = read_text(path)
    try:
        return json.loads(text)
    except json.JSONDecodeError as error:
        raise InputError(f"{path} is not valid JSON: {error}") from None


def field(data, key, kind, path):
    if key not in data:
        raise InputError(f"{path} has no '{key}'")
    value = data[key]
    if kind is float and isinstance(value, int) and not isinstance(value, bool):
        value = float(value)
    if not isinstance(value, kind) or isinstance(value, bool) and kind is not bool:
        raise InputError(f"{path}: '{key}' is {value!r}, not {kind.__name__}")
    return value


def parse_vt_mix(path, design):
    text = read_text(path)
    counted = re.search(rf"^{re.escape(design)}: (\d+) cells counted", text, re.M)
    if not counted:
        raise InputError(f"{path}: no '{design}: N cells counted' line")
    total = int(counted.group(1))
    mix = {}
    for flavour in FLAVOURS:
        line = re.search(rf"^{flavour}\s+(\d+)\s+([\d.]+)%\s+([\d.]+) uW$", text, re.M)
        if not line:
            raise InputError(f"{path}: no line for {flavour}")
        mix[flavour] = (int(line.group(1)), float(line.group(2)), float(line.group(3)))
    leakage = re.search(r"^leakage at TT \(0\.7 V, 25 C\): ([\d.]+) uW", text, re.M)
    if not leakage:
        raise InputError(f"{path}: no 'leakage at TT' line")
    if re.search(r"^vt_mix: PASS$", text, re.M):
        verdict = "pass"
    elif re.search(r"^vt_mix: FAIL", text, re.M):
        verdict = "fail"
    else:
        raise InputError(f"{path}: no vt_mix verdict, the run did not finish")
    if sum(count for count, _, _ in mix.values()) != total:
        raise InputError(f"{path}: the flavours do not add up to {total} cells")
    return {"total": total, "mix": mix, "leakage": float(leakage.group(1)),
            "verdict": verdict, "path": path}


def parse_summary(path, design):
    data = read_json(path)
    if field(data, "design", str, path) != design:
        raise InputError(f"{path} is the summary of {data['design']}, not {design}")
    summary = {key: field(data, key, kind, path) for key, kind in (
        ("commit", str), ("uncommitted_changes", bool), ("results", str),
        ("finished", str), ("recovery_seconds", int), ("setup_margin_ps", float),
        ("hold_margin_ps", float), ("checks", list), ("interface_cells_kept", int),
        ("swaps", int), ("before", dict), ("after", dict), ("slvt_paths", list))}
    for side in ("before", "after"):
        for corner in ("slow", "fast"):
            for check in ("setup", "hold"):
                for quantity in ("wns", "tns"):
                    field(summary[side], f"{check}_{corner}_{quantity}", float, f"{path} ({side})")
        for quantity in ("slew_violations", "cap_violations"):
            field(summary[side], quantity, int, f"{path} ({side})")
    if not summary["slvt_paths"]:
        raise InputError(f"{path} lists no SLVT paths")
    for number, entry in enumerate(summary["slvt_paths"], 1):
        where = f"{path} (SLVT path {number})"
        if not isinstance(entry, dict):
            raise InputError(f"{where} is not an object")
        field(entry, "endpoint", str, where)
        field(entry, "slack_ss", float, where)
        field(entry, "slack_ss_rvt", float, where)
        cells = field(entry, "cells", list, where)
        masters = field(entry, "masters", list, where)
        if not cells or len(cells) != len(masters):
            raise InputError(f"{where}: {len(cells)} cells and {len(masters)} masters")
    return summary


def parse_check(path, mode):
    data = read_json(path)
    if field(data, "mode", str, path) != mode:
        raise InputError(f"{path} is the check of mode {data['mode']}, not {mode}")
    if field(data, "corners", list, path) != list(CORNERS):
        raise InputError(f"{path} covers the corners {data['corners']}, not {list(CORNERS)}")
    faults = field(data, "faults", list, path)
    if faults:
        raise InputError(f"{path}: the check of mode {mode} failed: {faults[0]}")
    check = {"undone": field(data, "swaps_undone", int, path)}
    for side in ("before", "after"):
        figures = field(data, side, dict, path)
        for corner in CORNERS:
            for kind in ("setup", "hold"):
                for quantity, cast in (("wns", float), ("tns", float), ("failing", int)):
                    field(figures, f"{kind}_{corner}_{quantity}", cast, f"{path} ({side})")
        for quantity in ("slew_violations", "cap_violations"):
            field(figures, quantity, int, f"{path} ({side})")
        check[side] = figures
    return check


def read_level(work, design):
    logs = os.path.join(work, "logs", "asap7", design, "base")
    reports = os.path.join(work, "reports", "asap7", design, "base")
    level = {
        "work": work,
        "before": parse_vt_mix(os.path.join(logs, "6_1_vt_mix_unrecovered.log"), design),
        "after": parse_vt_mix(os.path.join(logs, "6_1_vt_mix_recovered.log"), design),
        "summary": parse_summary(os.path.join(reports, "6_1_leakage.json"), design),
        "checks": {mode: parse_check(os.path.join(reports, f"6_1_leakage_check_{mode}.json"), mode)
                   for mode in MODES},
    }
    if level["before"]["total"] != level["after"]["total"]:
        raise InputError(f"{design}: {level['before']['total']} cells before the recovery "
                         f"and {level['after']['total']} after")
    for mode, check in level["checks"].items():
        if check["undone"] != level["summary"]["swaps"]:
            raise InputError(f"{design}: the {mode} check undid {check['undone']} swaps, "
                             f"the recovery made {level['summary']['swaps']}")
    return level


def table(headers, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [headers] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}".rstrip() for cell in row[1:])
    lines.append("")
    return lines


def ps(value):
    return f"{value:.1f}"


def commit_text(summary):
    text = summary["commit"][:12]
    if summary["uncommitted_changes"]:
        text += " with uncommitted changes to flow, tools or constraints"
    return text


def render(levels, pending, head):
    out = []
    sources = []
    for name, _ in LEVELS:
        if name in levels:
            summary = levels[name]["summary"]
            sources.append(f"the {name} run in {levels[name]['work']} at commit {commit_text(summary)}, "
                           f"finished {summary['finished']}")
    out.append(f".. Generated by tools/vt_report.py at commit {head} from {' and '.join(sources)}.")
    out.append(".. Edit the generator or rerun it, not this file.")
    out.append("")
    out.append("Vt report")
    out.append("=========")
    out.append("")
    out.append(
        "This file is generated by ``tools/vt_report.py`` from the leakage recovery "
        "stage of each level. " + " ".join(
            f"The {name}'s figures come from {levels[name]['work']}, commit "
            f"{commit_text(levels[name]['summary'])}." for name, _ in LEVELS if name in levels))
    out.append("")
    out.append(
        "The final stage of each level recovers leakage on the filled database, after "
        "``do-6_1_fill`` and before ``do-6_report``. Cells are moved to RVT, then the "
        "SLVT cells left are moved to LVT, in batches that are undone by halves when a "
        "check fails (``flow/vt_recover.tcl``). Timing is judged at SS and FF on "
        "parasitics extracted with the via resistances that sign-off uses. Setup at "
        "SS and FF may not pass under the setup margin, or under its starting value if "
        "that is lower, and hold keeps the flow's hold margin. Slew and capacitance "
        "violations may not grow. The recovered database is the one written to "
        "``6_final.odb`` and the GDS, and so the one that is signed off and handed over.")
    out.append("")
    out.append(
        f"Every level must end with SLVT at most {MAX_SLVT_PCT:.0f}% and RVT at least "
        f"{MIN_RVT_PCT:.0f}% of its standard cells. Taps, fill, decap and the tiles are "
        "not counted, and the leakage is at TT (0.7 V, 25 C) from ``tools/vt_mix.tcl``, "
        "with the tiles left out of the top's figure.")
    out.append("")
    if "tile" in levels:
        out.append(
            "At the tile, every cell on a path between a port and a register, every cell "
            "in the fanin of such a path's side inputs and every load on the nets of these "
            f"is left as it is ({levels['tile']['summary']['interface_cells_kept']} cells), so "
            "that the tile's Liberty views are the same before and after the recovery.")
        out.append("")

    out.append("Cells and leakage")
    out.append("-----------------")
    out.append("")
    rows = []
    for name, _ in LEVELS:
        if name not in levels:
            continue
        for stage in ("before", "after"):
            mix = levels[name][stage]
            rows.append([name, "before recovery" if stage == "before" else "after recovery"]
                        + [f"{mix['mix'][flavour][0]} ({mix['mix'][flavour][1]:.1f}%)" for flavour in FLAVOURS]
                        + [str(mix["total"]), f"{mix['leakage']:.2f} uW",
                           f"``{mix['path']}``, commit {levels[name]['summary']['commit'][:12]}"])
    out += table(["Level", "Database", "SLVT", "LVT", "RVT", "Cells", "Leakage at TT", "Run"], rows)
    for name, _ in LEVELS:
        if name in levels:
            before = levels[name]["before"]["leakage"]
            after = levels[name]["after"]["leakage"]
            summary = levels[name]["summary"]
            out.append(
                f"The {name}'s recovery swapped {summary['swaps']} cells in "
                f"{summary['recovery_seconds']} s and took its leakage at TT from {before:.2f} uW "
                f"to {after:.2f} uW ({100.0 * (after - before) / before:+.1f}%).")
            out.append("")
    for name in pending:
        out.append(
            f"The {name} has not been through the recovery stage in the run this file was "
            "generated from, so it has no figures here yet.")
        out.append("")

    out.append("Timing")
    out.append("------")
    out.append("")
    out.append(
        "The recovery session measures the flow's constraints (both modes at once) at SS and "
        "FF. Each sign-off mode is then timed at SS, TT and FF on the recovered database and "
        "again with the swaps undone (``flow/leakage_check.tcl``). The stage fails on any "
        "endpoint that misses setup or hold only after the recovery, on a worse TNS, or on "
        "more slew or capacitance violations.")
    out.append("")
    for name, _ in LEVELS:
        if name not in levels:
            continue
        summary = levels[name]["summary"]
        rows = []
        for kind, corner in (("setup", "slow"), ("setup", "fast"), ("hold", "slow"), ("hold", "fast")):
            before = summary["before"]
            after = summary["after"]
            rows.append([f"{kind} {CORNER_NAMES[corner]}",
                         ps(before[f"{kind}_{corner}_wns"]), ps(after[f"{kind}_{corner}_wns"]),
                         ps(before[f"{kind}_{corner}_tns"]), ps(after[f"{kind}_{corner}_tns"])])
        out.append(f"The {name} in the recovery session (setup margin {summary['setup_margin_ps']:.0f} ps, "
                   f"hold margin {summary['hold_margin_ps']:.0f} ps):")
        out.append("")
        out += table(["Check", "WNS before (ps)", "WNS after (ps)", "TNS before (ps)", "TNS after (ps)"], rows)
        out.append(f"The {name} had {summary['before']['slew_violations']} slew and "
                   f"{summary['before']['cap_violations']} capacitance violations before the recovery and "
                   f"{summary['after']['slew_violations']} and {summary['after']['cap_violations']} after.")
        out.append("")
        rows = []
        for mode in MODES:
            check = levels[name]["checks"][mode]
            for corner in CORNERS:
                row = [mode, CORNER_NAMES[corner]]
                for kind in ("setup", "hold"):
                    row.append(f"{ps(check['before'][f'{kind}_{corner}_wns'])} / "
                               f"{ps(check['after'][f'{kind}_{corner}_wns'])}")
                    row.append(f"{check['before'][f'{kind}_{corner}_failing']} / "
                               f"{check['after'][f'{kind}_{corner}_failing']}")
                rows.append(row)
        out.append(f"The {name} in the sign-off modes, before / after the recovery:")
        out.append("")
        out += table(["Mode", "Corner", "Setup WNS (ps)", "Setup failing", "Hold WNS (ps)", "Hold failing"], rows)

    out.append("Paths that need SLVT")
    out.append("--------------------")
    out.append("")
    out.append(
        "After the recovery, the endpoints of least setup slack at SS whose worst path "
        "still runs through SLVT cells are listed below, with those cells (the launching "
        "register included, the clock network not). The last column is the SS slack with "
        "these cells swapped to RVT, which is what an RVT floor would cost on the path. The "
        "cells are swapped, timed and swapped back in the recovery session.")
    out.append("")
    for name, _ in LEVELS:
        if name not in levels:
            continue
        rows = []
        for entry in levels[name]["summary"]["slvt_paths"]:
            rows.append([f"``{entry['endpoint']}``", ps(entry["slack_ss"]),
                         ", ".join(f"``{cell}`` ({master})" for cell, master in zip(entry["cells"], entry["masters"])),
                         ps(entry["slack_ss_rvt"])])
        out.append(f"The {name}:")
        out.append("")
        out += table(["Endpoint", "SS slack (ps)", "SLVT cells", "SS slack as RVT (ps)"], rows, [30, 10, 50, 10])
    return "\n".join(out).rstrip() + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--tile", help="ORFS work area of the tile (WORK_HOME)")
    parser.add_argument("--top", help="ORFS work area of the top (WORK_HOME)")
    parser.add_argument("--pending", action="append", default=[], choices=[name for name, _ in LEVELS],
                        help="a level not yet recovered, named in the report instead of its figures")
    parser.add_argument("--output", default="doc/vt_report.rst")
    arguments = parser.parse_args()

    levels = {}
    try:
        for name, design in LEVELS:
            work = getattr(arguments, name)
            if work and name in arguments.pending:
                raise InputError(f"the {name} is given and named pending")
            if not work and name not in arguments.pending:
                raise InputError(f"no work area for the {name} (--{name}), and it is not named --pending")
            if work:
                levels[name] = read_level(work, design)
        if not levels:
            raise InputError("no level to report")
        root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
        head = subprocess.run(["git", "-C", root, "rev-parse", "--short=12", "HEAD"],
                              capture_output=True, text=True, check=True).stdout.strip()
    except InputError as error:
        print(f"vt_report: FAIL: {error}", file=sys.stderr)
        return 1
    except (OSError, subprocess.CalledProcessError) as error:
        print(f"vt_report: FAIL: no commit for the report: {error}", file=sys.stderr)
        return 1

    with open(arguments.output, "w", encoding="utf-8") as handle:
        handle.write(render(levels, arguments.pending, head))
    print(f"vt_report: wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
