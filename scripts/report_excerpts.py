#!/usr/bin/env python3
"""Short excerpts of a level's timing and IR reports, for runs/reports/.

Reads the folder that `make LEVEL-reports` writes (summary.rpt, ir.rpt and
MODE_CORNER_paths.rpt) and writes the summary, the worst setup path of each
mode at SS, the worst hold path of each mode at FF and the IR summary into
one text file. The worst path is the one of least slack over every path
group of the report (the report lists each group's worst paths, group by
group, so the first path is only its first group's); a line after it gives
each group's worst slack. A missing report, a paths file without the kind
of path asked for, or a worst path whose slack is not the summary's worst
slack for that mode and corner is an error. For the top, the summary lines
of its report on the slice pins (func at SS, TT and FF) follow.

    report_excerpts.py REPORT_DIR LEVEL OUT
"""
import pathlib
import re
import sys

SLACK = re.compile(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)")


def paths(text, kind):
    """Every path of the given type (max or min): (group, slack, text)."""
    found = []
    for block in text.split("Startpoint: ")[1:]:
        if f"Path Type: {kind}" not in block:
            continue
        lines = ("Startpoint: " + block).splitlines()
        end = next((i for i, line in enumerate(lines) if SLACK.match(line)), None)
        if end is None:
            raise SystemExit(f"a {kind} path without a slack line in the report")
        group = next((line.split(":", 1)[1].strip() for line in lines if line.startswith("Path Group:")), None)
        if group is None:
            raise SystemExit(f"a {kind} path without a path group in the report")
        found.append((group, float(SLACK.match(lines[end]).group(1)), "\n".join(lines[: end + 1])))
    if not found:
        raise SystemExit(f"no {kind} path in the report")
    return found


def summary_slacks(text):
    """(mode, corner) -> (setup WNS, hold WNS) from summary.rpt."""
    slacks = {}
    for line in text.splitlines():
        fields = line.split()
        if len(fields) == 12 and fields[3].isdigit():
            slacks[(fields[1], fields[2])] = (float(fields[4]), float(fields[7]))
    if not slacks:
        raise SystemExit("no summary line in summary.rpt")
    return slacks


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    folder, level, out = pathlib.Path(sys.argv[1]), sys.argv[2], pathlib.Path(sys.argv[3])
    summary = (folder / "summary.rpt").read_text()
    wns = summary_slacks(summary)
    parts = [f"Report excerpts of {level}, written by scripts/report_excerpts.py from {folder}",
             "(make LEVEL-reports on the final layout). Slacks in ps.", ""]
    parts += [summary.rstrip(), ""]
    for mode in ("func", "shift"):
        for corner, kind, label, column in (("ss", "max", "setup", 0), ("ff", "min", "hold", 1)):
            text = (folder / f"{mode}_{corner}_paths.rpt").read_text()
            found = paths(text, kind)
            group, slack, path = min(found, key=lambda item: item[1])
            if (mode, corner) not in wns:
                raise SystemExit(f"no summary line for {mode} at {corner}")
            expected = wns[(mode, corner)][column]
            if round(slack, 1) != round(expected, 1):
                raise SystemExit(f"{mode} {corner}: the worst {label} path in the report has slack {slack:.1f} ps, "
                                 f"the summary's worst slack is {expected:.1f} ps")
            worst = {}
            for name, value, _ in found:
                worst[name] = min(value, worst.get(name, value))
            groups = ", ".join(f"{name} {value:.1f}" for name, value in sorted(worst.items(), key=lambda item: item[1]))
            parts += [f"== worst {label} path, mode {mode}, corner {corner.upper()}, over every path group",
                      f"(worst slack of each group in the report: {groups})",
                      path, ""]
    # the top's reports on the slice pins (handoff_session.tcl), func at each corner
    if level == "chondrite_osi":
        for corner in ("ss", "tt", "ff"):
            text = (folder / f"func_{corner}_osi_slice_pins.rpt").read_text()
            parts += [f"== slice pins, mode func, corner {corner.upper()}", text.split("\n\n")[0].rstrip(), ""]
    ir = (folder / "ir.rpt").read_text().split("\n\n")[0]
    parts += ["== IR", ir.rstrip(), ""]
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(parts))


if __name__ == "__main__":
    main()
