#!/usr/bin/env python3
"""Utilization at placement and at the end, SLVT share, and cells at synthesis against the plan."""
import re
import subprocess
import sys

# planned size at synthesis, LANES = 4 (the specification, Synthesized size)
PLANNED_CELLS = 111000
PLANNED_TOLERANCE = 0.20
SLVT_LIMIT = 0.32
START_TARGET = 0.46
START_TOLERANCE = 0.03


def figures(database):
    run = subprocess.run(["openroad", "-exit", "-no_init", "scripts/layout_figures.tcl"],
                         env={**__import__("os").environ, "LAYOUT_DB": database},
                         capture_output=True, text=True)
    for line in run.stdout.splitlines():
        if line.startswith("figures "):
            cells, slvt, cell_area, macro_area, macros, core_area = line.split()[1:]
            return int(cells), int(slvt), float(cell_area), float(macro_area), int(macros), float(core_area)
    sys.exit("layout report: no figures from %s\n%s" % (database, run.stdout[-2000:] + run.stderr[-2000:]))


def synthesized_cells(netlist):
    # standard-cell instances of the mapped netlist, macros left out
    with open(netlist) as handle:
        text = handle.read()
    count = len(re.findall(r"^\s*\w+_ASAP7_75t_\w+\s+\S+\s*\(", text, re.M))
    if count == 0:
        sys.exit("layout report: no standard cells found in %s" % netlist)
    return count


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: layout_report.py SYNTH_NETLIST PLACED_DB FINAL_DB REPORT")
    netlist, start, final, report = sys.argv[1:]
    lines = []
    failed = False

    def verdict(ok):
        nonlocal failed
        failed |= not ok
        return "ok" if ok else "MISS"

    results = {}
    for stage, database in (("start", start), ("final", final)):
        cells, slvt, cell_area, macro_area, macros, core_area = figures(database)
        utilization = (cell_area + macro_area) / core_area
        results[stage] = (cells, slvt, utilization)
        lines.append("%-6s %s: %d cells, %d SRAMs, cell area %.0f um2, macro area %.0f um2, core %.0f um2, "
                     "utilization %.1f%%" % (stage, database, cells, macros, cell_area, macro_area, core_area,
                                             100 * utilization))
    utilization = results["start"][2]
    lines.append("starting utilization %.1f%% against %.0f%% +- %.0f: %s"
                 % (100 * utilization, 100 * START_TARGET, 100 * START_TOLERANCE,
                    verdict(abs(utilization - START_TARGET) <= START_TOLERANCE)))
    cells, slvt, utilization = results["final"]
    lines.append("SLVT share %.1f%% of %d cells against at most %.0f%%: %s"
                 % (100.0 * slvt / cells, cells, 100 * SLVT_LIMIT, verdict(slvt <= SLVT_LIMIT * cells)))
    synthesized = synthesized_cells(netlist)
    ratio = synthesized / PLANNED_CELLS
    lines.append("cells at synthesis %d, %.2f times the planned %d (about means within %.0f%%): %s"
                 % (synthesized, ratio, PLANNED_CELLS, 100 * PLANNED_TOLERANCE,
                    verdict(abs(ratio - 1) <= PLANNED_TOLERANCE)))
    lines.append("cells at the end %d, %d more than at synthesis (scan, tree, repair buffers)"
                 % (cells, cells - synthesized))
    lines.append("final utilization %.1f%%" % (100 * utilization))
    lines.append("LAYOUT REPORT: MISS" if failed else "LAYOUT REPORT: PASS")
    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
