#!/usr/bin/env python3
"""Before-and-after table of two sign-off builds, as reStructuredText."""

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from cell_census import census  # noqa: E402

TOP = "haro_fcm"

# Folders of each release under a build folder: sign-off report, final
# layout, own checks and hand-off views
RELEASES = {
    "1.1": ("signoff/haro_fcm", "final", "project_checks", "views"),
    "1.2": ("signoff/haro_fcm_eco1", "eco1/final", "eco1/project_checks", "eco1/views"),
    "1.3": ("signoff/haro_fcm_pwr", "pwr/final", "pwr/project_checks", "pwr/views"),
    "1.4": ("signoff/haro_fcm_ver", "pwr/final", "ver/project_checks", "pwr/views"),
    "1.5": ("signoff/haro_fcm_133", "grade/final", "grade/project_checks", "grade/views"),
    "1.6": ("signoff/haro_fcm_fix", "fix/final", "fix/project_checks", "fix/views"),
}
# Layout stage logs of each release, for the repair counts and the overflow
STAGE_LOGS = {
    "1.1": "pnr", "1.2": "pnr", "1.3": "pwr/pnr", "1.4": "pwr/pnr", "1.5": "grade/pnr",
    "1.6": "fix/pnr",
}
FROZEN = ("cells_added", "cells_removed", "cells_resized", "cells_moved", "nets_rerouted")


class Missing(Exception):
    pass


def read_text(path):
    if not path.is_file():
        raise Missing(f"no {path}")
    return path.read_text()


class Build:
    def __init__(self, folder, release, **folders):
        signoff, final, checks, views = RELEASES[release]
        self.signoff = Path(folders.get("signoff", folder / signoff))
        self.final = Path(folders.get("final", folder / final))
        self.checks = Path(folders.get("checks", folder / checks))
        self.views = Path(folders.get("views", folder / views))
        self.pnr = Path(folders.get("pnr", folder / STAGE_LOGS[release]))


def report(build):
    return json.loads(read_text(build.signoff / "report.json"))


def figure(data, name):
    if name not in data["figures"]:
        raise Missing(f"no figure {name} in the sign-off report")
    return data["figures"][name]


def check_status(data, name):
    if name not in data["checks"]:
        raise Missing(f"no check {name} in the sign-off report")
    return data["checks"][name]["status"]


def port_slack(build, corner, side):
    """Worst slack of the paths that start or end at a pch_ port."""
    path = build.signoff / "timing" / "func" / corner / "sta.tsv"
    worst = None
    for line in read_text(path).splitlines():
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != side:
            continue
        if len(fields) < 7:
            raise Missing(f"short slack line in {path}: {line}")
        if fields[5].startswith("pch_") or fields[6].startswith("pch_"):
            slack = float(fields[4])
            worst = slack if worst is None else min(worst, slack)
    if worst is None:
        raise Missing(f"no pch_ paths in {path}")
    return worst


def liberty_spread(build, corner, ports, kind):
    """Spread over the 16 pins of one figure of the Liberty view."""
    path = build.views / "port_timing" / f"liberty_{corner}.tsv"
    values = {}
    for line in read_text(path).splitlines():
        fields = line.split("\t")
        match = re.fullmatch(r"(pch_\w+)\[(\d+)\]", fields[0])
        if match and match.group(1) in ports and fields[1] == kind:
            if fields[2] == "none":
                raise Missing(f"{fields[0]} has no {kind} in {path}")
            values[fields[0]] = float(fields[2])
    if len(values) != 16 * len(ports):
        raise Missing(f"{len(values)} {kind} figures of {ports} in {path}, not {16 * len(ports)}")
    return max(values.values()) - min(values.values()), min(values.values()), max(values.values())


def rebuffers(build):
    netlist = read_text(build.final / f"{TOP}.v")
    return len(re.findall(r"^\s*sg13g2_\w+\s+rebuffer\d+\s*\(", netlist, re.M))


def clock_latency(build, corner):
    """Insertion delay and skew of clk_vec from the own clock check."""
    text = read_text(build.checks / "clock_latency" / "final" / "clock_latency.rpt")
    match = re.search(rf"^{corner}: insertion ([0-9.]+) ns .*skew ([0-9.]+) ns .* over (\d+) registers", text, re.M)
    if not match:
        raise Missing(f"no {corner} line in the clock check's report of {build.checks}")
    return match.group(1), match.group(2), match.group(3)


def gated_registers(build):
    """Clock gates, and the registers below them through buffers and inverters."""
    netlist = read_text(build.final / f"{TOP}.v")
    cell = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
    pin = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
    loads = {}
    cells = {}
    for match in cell.finditer(netlist):
        name = match.group(2).lstrip("\\").strip()
        pins = {p: n.strip().lstrip("\\") for p, n in pin.findall(match.group(3))}
        cells[name] = (match.group(1), pins)
        for p, n in pins.items():
            loads.setdefault(n, []).append((name, p))
    gates = [name for name, (master, _) in cells.items() if master.startswith("sg13g2_slgcp")]
    gated = 0
    for gate in gates:
        nets = [cells[gate][1]["GCLK"]]
        while nets:
            for load, p in loads.get(nets.pop(), []):
                master, pins = cells[load]
                if master.startswith("sg13g2_sdfrbp") and p == "CLK":
                    gated += 1
                elif re.match(r"sg13g2_(buf|inv)_", master) and p == "A":
                    nets.append(pins.get("X", pins.get("Y")))
    return len(gates), gated


def resized_by_repair(build):
    """Cells that the repair steps of the layout stages resized."""
    total = 0
    for stage in ("2_place", "3_cts", "4_route", "6_eco"):
        text = read_text(build.pnr / f"{stage}.log")
        total += sum(int(count) for count in re.findall(r"RSZ-00(?:39|51|132)\] Resized (\d+) instances", text))
    return total


def overflow(build):
    """Tracks over the adjusted capacity after the first global route."""
    text = read_text(build.pnr / "4_route.log")
    match = re.search(r"GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks", text)
    if not match:
        raise Missing(f"no final overflow line in {build.pnr / '4_route.log'}")
    short = re.search(r"(\d+) edges short of tracks", text[:match.end()].rsplit("GRT-9038", 1)[-1])
    return f"{short.group(1) if short else '?'} ({match.group(2)})"


def mean_arrival(build, corner):
    """Mean clk_vec register arrival of the routed netlist, as the port budgets take it."""
    text = read_text(build.views / "port_timing" / f"netlist_{corner}.tsv")
    match = re.search(r"^clk_vec\tinsertion_mean\t([0-9.]+)", text, re.M)
    if not match:
        raise Missing(f"no clk_vec mean arrival in {build.views}/port_timing/netlist_{corner}.tsv")
    return float(match.group(1))


def total_negative_slack(build, corner):
    """Sum of the negative setup slacks of sign-off's endpoints."""
    path = build.signoff / "timing" / "func" / corner / "sta.tsv"
    total = 0.0
    found = False
    for line in read_text(path).splitlines():
        fields = line.split("\t")
        if fields[0] == "slack" and fields[1] == "max":
            found = True
            total += min(0.0, float(fields[4]))
    if not found:
        raise Missing(f"no setup slack lines in {path}")
    return total


def rule_counts(build):
    text = read_text(build.checks / "rules" / "rules.txt")
    counts = dict(line.split() for line in text.splitlines() if line.strip())
    return "/".join(counts[rule] for rule in ("clock_trunks", "padding", "reserved_tracks"))


def rows(build):
    data = report(build)
    outputs = ("pch_exp_lo", "pch_exp_hi", "pch_mask")
    inputs = ("pch_cmp_lo", "pch_cmp_hi")
    corners = (("slow", "slow_1p08V_125C"), ("typical", "typ_1p20V_25C"), ("fast", "fast_1p32V_m40C"))
    table = []
    for check in ("setup", "hold"):
        for mode in ("func", "shift"):
            for label, corner in corners:
                value = figure(data, f"{check}_slack_{mode}_{corner}_ns")
                table.append((f"{check} slack, {mode}, {label} (ns)", f"{value:.3f}"))
    table += [
        ("worst pch\\_ setup slack, slow (ns)", f"{port_slack(build, 'slow_1p08V_125C', 'max'):.3f}"),
        ("worst pch\\_ hold slack, fast (ns)", f"{port_slack(build, 'fast_1p32V_m40C', 'min'):.3f}"),
    ]
    for corner in ("slow", "fast"):
        for label, ports, kind in (("clock to output", outputs, "output_late"),
                                   ("input setup", inputs, "setup_arc"),
                                   ("input hold", inputs, "hold_arc")):
            spread, low, high = liberty_spread(build, corner, ports, kind)
            table.append((f"{label} over the 16 pins, {corner} view (ns)",
                          f"{spread:.3f} ({low:.3f} to {high:.3f})"))
    gates, gated = gated_registers(build)
    cells = census(str(build.final / f"{TOP}.v"))
    table += [
        ("clock gates", f"{gates}"),
        ("registers behind a gate", f"{gated:,} of {cells['registers']:,} ({100.0 * gated / cells['registers']:.0f}%)"),
        ("clock tree buffers", f"{cells['clock tree buffers']:,}"),
        ("late read clock buffers", f"{cells['late read clock buffers']:,}"),
    ]
    for corner in ("slow", "fast"):
        insertion, skew, count = clock_latency(build, corner)
        table.append((f"clk_vec insertion / skew, {corner}, own check (ns)", f"{insertion} / {skew} ({count} registers)"))
    for corner in ("slow", "fast"):
        table.append((f"clk_vec mean register arrival, {corner} (ns)", f"{mean_arrival(build, corner):.3f}"))
    table += [
        ("setup TNS, func, slow (ns)", f"{total_negative_slack(build, 'slow_1p08V_125C'):.3f}"),
        ("cells resized by repair", f"{resized_by_repair(build):,}"),
        ("global route overflow, edges short (tracks over)", overflow(build)),
        ("core area (mm2), utilization", f"{figure(data, 'core_area_um2') / 1e6:.3f}, {figure(data, 'utilisation_pct'):.1f}%"),
        ("hold buffers", f"{cells['hold buffers']:,}"),
        ("repair buffers, all kinds", f"{cells['repair buffers']:,}"),
        ("spare cells and their ties", f"{cells['spare cells and their ties']:,}"),
        ("wire length (mm)", f"{figure(data, 'wire_length_um') / 1000:.1f}"),
        ("logic cells", f"{figure(data, 'logic_cells'):,}"),
        ("placed cells", f"{figure(data, 'placed_cells'):,}"),
        ("repair buffers (rebuffer)", f"{rebuffers(build):,}"),
        ("power (mW)", f"{figure(data, 'power_mw'):.1f}"),
        ("clock power (mW)", f"{figure(data, 'clock_power_mw'):.2f}"),
        ("sequential power (mW)", f"{figure(data, 'sequential_power_mw'):.2f}"),
        ("combinational power (mW)", f"{figure(data, 'combinational_power_mw'):.2f}"),
        ("macro power (mW)", f"{figure(data, 'macro_power_mw'):.2f}"),
        ("leakage power (mW)", f"{figure(data, 'leakage_power_mw'):.3f}"),
        ("workload energy (nJ)", f"{figure(data, 'workload_energy_nj'):,.0f}"),
        ("IR drop (%)", f"{figure(data, 'ir_drop_pct'):.3f}"),
        ("rule counts (trunks/padding/tracks)", rule_counts(build)),
        ("DRC violations", f"{figure(data, 'drc_violations')}"),
        ("LVS", check_status(data, "lvs")),
        ("verdict", data["verdict"]),
    ]
    for name in FROZEN:
        value = data["figures"].get(name)
        table.append((name.replace("_", " "), "-" if value is None else f"{value:,}"))
    return table


def column(text):
    """NAME,release=R,build=FOLDER[,signoff=...,final=...,checks=...,views=...,pnr=...]"""
    name, *fields = text.split(",")
    spec = dict(field.split("=", 1) for field in fields)
    return name, Build(Path(spec.pop("build")), spec.pop("release"), **spec)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", type=Path, nargs="?", help="build folder of the earlier run")
    parser.add_argument("after", type=Path, nargs="?", help="build folder of the later run")
    parser.add_argument("--names", nargs=2, default=("before", "after"))
    parser.add_argument("--releases", nargs=2, default=("1.1", "1.1"), choices=sorted(RELEASES),
                        help="release of each build, which picks its folders")
    parser.add_argument("--column", action="append", default=[], type=column,
                        help="a column of its own, in place of before and after")
    args = parser.parse_args()
    columns = args.column or [(args.names[0], Build(args.before, args.releases[0])),
                              (args.names[1], Build(args.after, args.releases[1]))]
    try:
        tables = [rows(build) for _, build in columns]
    except (Missing, KeyError, ValueError) as error:
        print(f"release_compare: FAIL, {error}", file=sys.stderr)
        return 1
    header = ("figure", *(name for name, _ in columns))
    body = [(label, value, *(dict(table)[label] for table in tables[1:])) for label, value in tables[0]]
    widths = [max(len(row[i]) for row in (header, *body)) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    print(" ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for row in body:
        print(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
