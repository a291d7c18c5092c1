#!/usr/bin/env python3
"""Short excerpts of a level's timing and IR reports, for runs/reports/.

Reads the folder that `make LEVEL-reports` writes (summary.rpt, ir.rpt and
MODE_CORNER_paths.rpt) and writes the summary, the worst setup path of each
mode at SS, the worst hold path of each mode at FF and the IR summary into
one text file. A missing report or a paths file without the path asked for
is an error.

    report_excerpts.py REPORT_DIR LEVEL OUT
"""
import pathlib
import sys


def worst_path(text, kind):
    """First path of the given type (max or min) in a paths report."""
    blocks = text.split("Startpoint: ")
    for block in blocks[1:]:
        if f"Path Type: {kind}" in block:
            lines = ("Startpoint: " + block).splitlines()
            end = next(i for i, line in enumerate(lines) if "slack (" in line)
            return "\n".join(lines[: end + 1])
    raise SystemExit(f"no {kind} path in the report")


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    folder, level, out = pathlib.Path(sys.argv[1]), sys.argv[2], pathlib.Path(sys.argv[3])
    parts = [f"Report excerpts of {level}, written by scripts/report_excerpts.py from {folder}",
             "(make LEVEL-reports on the final layout). Slacks in ps.", ""]
    parts += [(folder / "summary.rpt").read_text().rstrip(), ""]
    for mode in ("func", "shift"):
        for corner, kind, label in (("ss", "max", "setup"), ("ff", "min", "hold")):
            text = (folder / f"{mode}_{corner}_paths.rpt").read_text()
            parts += [f"== worst {label} path, mode {mode}, corner {corner.upper()}",
                      worst_path(text, kind), ""]
    ir = (folder / "ir.rpt").read_text().split("\n\n")[0]
    parts += ["== IR", ir.rstrip(), ""]
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(parts))


if __name__ == "__main__":
    main()
