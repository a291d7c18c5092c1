#!/usr/bin/env python3
"""A reports folder as `make LEVEL-reports` writes it, good or damaged, for scripts/report_excerpts.py.

Each paths report holds two path groups, the first ("path delay") with the larger slack, as in the
top's reports, where the first group printed is not the worst. In the damaged folder the worst path
of func at SS is missing from its report, so the worst path left does not carry the summary's worst
slack, and report_excerpts.py must fail on it.

    report_excerpts_case.py FOLDER good|bad
"""
import pathlib
import sys

SLACKS = {("func", "ss"): (5.4, 24.2), ("func", "ff"): (244.0, 11.3),
          ("shift", "ss"): (4645.7, 24.2), ("shift", "ff"): (4855.7, 5.5)}


def path(group, kind, slack):
    state = "MET" if slack >= 0 else "VIOLATED"
    return (f"Startpoint: a_reg\n            (rising edge-triggered flip-flop clocked by core_clk)\n"
            f"Endpoint: b_reg\n          (rising edge-triggered flip-flop clocked by core_clk)\n"
            f"Path Group: {group}\nPath Type: {kind}\n\n"
            f"                             100.0   data arrival time\n"
            f"-------------------------------------------------------------------------\n"
            f"{slack:12.1f}   slack ({state})\n\n\n")


def main():
    folder, case = pathlib.Path(sys.argv[1]), sys.argv[2]
    folder.mkdir(parents=True, exist_ok=True)
    rows = []
    for mode in ("func", "shift"):
        for corner in ("ff", "ss", "tt"):
            setup, hold = SLACKS.get((mode, corner), (200.0, 20.0))
            rows.append(f"case  {mode} {corner} 100 {setup:.1f} 0.0 0 {hold:.1f} 0.0 0 0 0")
    (folder / "summary.rpt").write_text("level mode corner ...\n" + "\n".join(rows) + "\nslacks in ps\n")
    (folder / "ir.rpt").write_text("IR summary of the case\n\nrest\n")
    for (mode, corner), (setup, hold) in SLACKS.items():
        text = f"worst paths of case in {mode} at {corner}\n"
        text += path("path delay", "max", setup + 400.0)
        if not (case == "bad" and (mode, corner) == ("func", "ss")):
            text += path("core_clk", "max", setup)
        text += path("core_clk", "max", setup + 1.0)
        text += path("path delay", "min", hold + 100.0) + path("core_clk", "min", hold)
        (folder / f"{mode}_{corner}_paths.rpt").write_text(text)


if __name__ == "__main__":
    main()
