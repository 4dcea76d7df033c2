#!/usr/bin/env python3
"""Power and area census of one level, from sign-off's power run and the layout's stages."""

import argparse
import collections
import csv
import gzip
import json
import re
import statistics
import sys
import tomllib


class CensusError(Exception):
    pass


FILL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
TIE = re.compile(r"^TIE(HI|LO)")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|INV|HB)")
VT = re.compile(r"_ASAP7_75t_(R|L|SL)$")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

# Order of the groups in the tables. Every instance falls in exactly one.
GROUPS = [
    ("sram_liberty", "SRAM macros, Liberty's figure"),
    ("sram_specification", "SRAM macros, the specification's 2.5 mW each"),
    ("tiles", "tiles as macros, each tile's own run"),
    ("clock_tree", "clock tree buffers and inverters"),
    ("clock_gates", "clock gates from synthesis"),
    ("clock_gate_copies", "clock gate copies of the tree step"),
    ("register_clock_pins", "register clock pins"),
    ("registers", "registers, clock pins apart"),
    ("spare_flops", "spare flops, clock pins included"),
    ("spare_logic", "spare gates and their ties"),
    ("port_buffers", "port buffers (placement)"),
    ("scan_enable_tree", "scan enable tree (placement)"),
    ("placement_repair", "repair buffers of placement"),
    ("cts_setup", "setup repair cells, clock tree step"),
    ("cts_enable_buffers", "clock gate enable buffers, clock tree step"),
    ("cts_hold", "hold buffers, clock tree step"),
    ("grt_setup", "setup repair cells, global route step"),
    ("grt_hold", "hold buffers, global route step"),
    ("route_setup", "setup repair cells, after routing"),
    ("route_hold", "hold buffers, after routing"),
    ("resized_cts", "logic resized at the clock tree step"),
    ("resized_grt", "logic resized at the global route step"),
    ("resized_route", "logic resized after routing"),
    ("ties", "tie cells"),
    ("logic", "other combinational logic"),
    ("physical", "fill, decap and tap cells"),
]
GROUP_NAMES = dict(GROUPS)

# Stages that repair, with the group of what each one adds and resizes
STEP_GROUPS = {
    "cts": ("cts_setup", "cts_hold", "resized_cts"),
    "grt": ("grt_setup", "grt_hold", "resized_grt"),
    "route": ("route_setup", "route_hold", "resized_route"),
}


def read_tsv(path, columns):
    try:
        with open(path) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        raise CensusError(f"cannot read {path}: {error}")
    if not rows:
        raise CensusError(f"{path} has no rows")
    missing = [column for column in columns if column not in rows[0]]
    if missing:
        raise CensusError(f"{path} lacks the columns {', '.join(missing)}")
    for number, row in enumerate(rows, start=2):
        if None in row or any(row[column] in (None, "") for column in columns):
            raise CensusError(f"{path} line {number} is not understood")
    return rows


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise CensusError(f"{where}: '{text}' is not a number")


def read_power(path):
    power = {}
    for row in read_tsv(path, ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]):
        values = [number(row[key], path) for key in ("internal_w", "switching_w", "leakage_w", "total_w")]
        if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
            raise CensusError(f"{path}: {row['instance']} total is not the sum of its parts")
        power[row["instance"]] = (row["cell"], values)
    return power


def read_stage(path):
    cells = {}
    for row in read_tsv(path, ["instance", "cell", "class", "area_um2"]):
        cells[row["instance"]] = (row["cell"], number(row["area_um2"], path))
    return cells


def read_leakage(paths):
    """Mean state leakage to VDD of every cell in the Liberty files, in watts. The ratio between
    two classes of one cell is all that is used."""
    leakage = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        scale = None
        cell = None
        values = []
        value = None
        with opener(path, "rt") as handle:
            for line in handle:
                words = line.replace("(", " ( ").replace(")", " ) ").replace(";", " ").replace(":", " : ").split()
                if not words:
                    continue
                if words[0] == "leakage_power_unit":
                    unit = line.split(":")[1].strip().strip('";')
                    scale = {"1pW": 1e-12, "1nW": 1e-9, "1uW": 1e-6, "1mW": 1e-3}.get(unit)
                elif words[0] == "cell" and len(words) > 2 and words[1] == "(":
                    if cell and values:
                        leakage[cell] = statistics.mean(values) * scale
                    cell = words[2].strip('"')
                    values = []
                elif words[0] == "value" and cell:
                    value = words[2]
                elif words[0] == "related_pg_pin" and cell and value is not None:
                    if words[2] == "VDD":
                        values.append(float(value))
                    value = None
                elif words[0] == "leakage_power":
                    value = None
        if cell and values:
            leakage[cell] = statistics.mean(values) * scale
        if scale is None:
            raise CensusError(f"{path}: no leakage unit")
    if not leakage:
        raise CensusError("no cell leakage in the Liberty files")
    return leakage


def classify(name, cell, stages, repair_stages):
    """The group of one instance of the final layout."""
    base = name.rsplit(".", 1)[-1]
    if cell == "fakeram_256x128":
        return "sram_liberty"
    if cell == "tile":
        return "tiles"
    if FILL.match(cell):
        return "physical"
    if base.startswith("spare_"):
        return "spare_flops" if REGISTER.match(cell) else "spare_logic"
    if GATE.match(cell):
        return "clock_gate_copies" if base.startswith("clone_") else "clock_gates"
    if base.startswith("clkbuf_"):
        if not BUFFER.match(cell):
            raise CensusError(f"{name}: clock tree cell {cell} is no buffer or inverter")
        return "clock_tree"
    if REGISTER.match(cell):
        return "registers"

    # added by a stage: the first stage whose list has it
    added = None
    for stage, cells in stages:
        if name in cells:
            added = stage
            break
    if added is None:
        raise CensusError(f"{name} is in no stage list")
    if added == "place":
        if base.startswith(("input", "output")):
            return "port_buffers"
        if base.startswith("scan_en_"):
            return "scan_enable_tree"
        return "placement_repair"
    if added in STEP_GROUPS:
        setup, hold, _ = STEP_GROUPS[added]
        if base.startswith("hold"):
            return hold
        if base.startswith("clkgate_enable"):
            return "cts_enable_buffers"
        return setup
    if added != "floorplan":
        raise CensusError(f"{name} first appears at stage {added}, which the census has no group for")

    # from synthesis: resized by the last repair step that changed its cell
    resized = None
    previous = None
    for stage, cells in stages:
        if name in cells and previous is not None and previous != cells[name][0] and stage in repair_stages:
            resized = stage
        if name in cells:
            previous = cells[name][0]
    if resized:
        return STEP_GROUPS[resized][2]
    if TIE.match(cell):
        return "ties"
    return "logic"


def tile_run_power(report):
    for note in report["checks"]["power"].get("notes", []):
        match = re.search(r"each tile counts with the ([0-9.]+) mW of its own run", note)
        if match:
            return float(match.group(1))
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--signoff", required=True, help="the level's sign-off folder")
    parser.add_argument("--stage", action="append", required=True, help="NAME=FILE, in the flow's order")
    parser.add_argument("--split", required=True, help="the power split session's folder")
    parser.add_argument("--slack", required=True, help="worst setup slack per cell at SS")
    parser.add_argument("--liberty", action="append", default=[], help="TT Liberty for leakage by class")
    parser.add_argument("--limits", required=True, help="the level's limits, whose [power] gives each macro's figure")
    parser.add_argument("--tile-report", help="the tile's own report.json, for the top")
    parser.add_argument("--sram-log", help="the power run's simulation log, for rays and bypass hits")
    parser.add_argument("--slack-margin", type=float, default=30.0)
    parser.add_argument("--tsv", required=True)
    args = parser.parse_args()

    try:
        report = json.load(open(f"{args.signoff}/report.json"))
    except (OSError, ValueError) as error:
        raise CensusError(f"cannot read {args.signoff}/report.json: {error}")
    figures = report.get("figures", {})
    for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                "macro_power_mw", "workload_ns", "cell_area_um2"):
        if key not in figures:
            raise CensusError(f"report.json has no figure {key}")
    power = read_power(f"{args.signoff}/power/instances.tsv")

    stages = []
    for item in args.stage:
        stage, _, path = item.partition("=")
        stages.append((stage, read_stage(path)))
    final = stages[-1][1]
    if set(final) != set(power):
        only_layout = sorted(set(final) - set(power))[:3]
        only_power = sorted(set(power) - set(final))[:3]
        raise CensusError(f"the final layout and sign-off's power table differ: {only_layout} {only_power}")
    repair_stages = {stage for stage, _ in stages if stage in STEP_GROUPS}

    try:
        macro_mw = tomllib.load(open(args.limits, "rb")).get("power", {}).get("macro_mw", {})
    except (OSError, ValueError) as error:
        raise CensusError(f"cannot read {args.limits}: {error}")

    # instances into groups
    group_of = {}
    for name, (cell, _) in power.items():
        if final[name][0] != cell:
            raise CensusError(f"{name} is {final[name][0]} in the layout and {cell} in the power table")
        group_of[name] = classify(name, cell, stages, repair_stages)

    registers = {row["instance"]: row for row in read_tsv(
        f"{args.split}/registers.tsv",
        ["instance", "cell", "clock_source", "internal_w", "leakage_w", "clock_internal_w", "q_density_per_ns",
         "clock_density_per_ns"])}
    gates = read_tsv(f"{args.split}/gates.tsv", ["instance", "cell", "enable_duty", "enable_density_per_ns",
                                                 "gated_clock_density_per_ns"])
    nets = read_tsv(f"{args.split}/nets.tsv", ["net", "length_um", "driver", "driver_cell", "loads", "modules"])
    slack = {row["instance"]: row["slack_ps"] for row in read_tsv(args.slack, ["instance", "cell", "slack_ps"])}

    # the split session must see the registers as sign-off does
    own_internal = signoff_internal = 0.0
    for name, row in registers.items():
        if name not in power:
            raise CensusError(f"register {name} of the split session is not in sign-off's power table")
        own_internal += number(row["internal_w"], "registers.tsv")
        signoff_internal += power[name][1][0]
    sequential = [name for name, (cell, _) in power.items() if REGISTER.match(cell)]
    if set(sequential) != set(registers):
        raise CensusError("the split session's registers differ from the layout's")
    if abs(own_internal - signoff_internal) > 0.01 * signoff_internal:
        raise CensusError(f"the split session's register internal power {own_internal * 1e3:.4f} mW is more "
                          f"than 1% from sign-off's {signoff_internal * 1e3:.4f} mW")

    # sums by group: internal, switching, leakage, total (W), count, area
    sums = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0, 0, 0.0])
    rows = []
    for name, (cell, values) in power.items():
        group = group_of[name]
        values = list(values)
        clock = 0.0
        if group == "registers":
            # the clock pin's share of the split session's internal power, applied to sign-off's
            clock = number(registers[name]["clock_internal_w"], "registers.tsv")
            own = number(registers[name]["internal_w"], "registers.tsv")
            if clock > own * (1 + 1e-4) + 1e-15:
                raise CensusError(f"{name}: clock pin power above the register's internal power")
            clock = values[0] * min(1.0, clock / own) if own > 0 else 0.0
            entry = sums["register_clock_pins"]
            entry[0] += clock
            entry[3] += clock
            values[0] -= clock
            values[3] -= clock
        entry = sums[group]
        for index in range(4):
            entry[index] += values[index]
        entry[4] += 1
        entry[5] += final[name][1]
        rows.append((name, cell, group, final[name][1], *power[name][1], clock))
    sums["register_clock_pins"][4] = sums["registers"][4]

    # what sign-off adds per macro: the specification's figure, and the tiles' own runs
    sram_count = sums["sram_liberty"][4]
    if sram_count:
        if "fakeram_256x128" not in macro_mw:
            raise CensusError(f"SRAMs in the layout but no macro_mw for them in {args.limits}")
        added = sram_count * macro_mw["fakeram_256x128"] * 1e-3
        sums["sram_specification"][3] = added
        sums["sram_specification"][4] = sram_count
    tile_count = sum(1 for cell, _ in power.values() if cell == "tile")
    tile_mw = None
    if tile_count:
        tile_mw = tile_run_power(report)
        if tile_mw is None:
            raise CensusError("the top's power check does not say what each tile counts")
        if args.tile_report:
            own = json.load(open(args.tile_report))["figures"]["power_mw"]
            if abs(own - tile_mw) > 0.001:
                raise CensusError(f"the top counts {tile_mw} mW a tile, the tile's run gave {own:.4f}")
        entry = sums["tiles"]
        entry[3] = tile_count * tile_mw * 1e-3
        if any(values[3] for cell, values in power.values() if cell == "tile"):
            raise CensusError("a tile has its own power in the top's table")

    total = sum(entry[3] for entry in sums.values())
    signoff_total = figures["power_mw"] * 1e-3
    failures = []
    if abs(total - signoff_total) > 0.01 * signoff_total:
        failures.append(f"groups sum to {total * 1e3:.3f} mW, sign-off has {figures['power_mw']:.3f} mW")
    for index, key in ((0, "internal_power_mw"), (1, "switching_power_mw"), (2, "leakage_power_mw")):
        part = sum(entry[index] for entry in sums.values())
        if abs(part * 1e3 - figures[key]) > 0.01 * figures[key]:
            failures.append(f"{key}: groups {part * 1e3:.4f}, sign-off {figures[key]:.4f}")
    clock = sum(sums[group][3] for group in ("clock_tree", "clock_gates", "clock_gate_copies"))
    if abs(clock * 1e3 - figures["clock_power_mw"]) > 0.01 * figures["clock_power_mw"]:
        failures.append(f"clock groups {clock * 1e3:.4f} mW, sign-off's clock power {figures['clock_power_mw']:.4f}")

    out = []
    print_line = out.append
    print_line(f"power census of {args.level}: sign-off folder {args.signoff}, stages "
               + ", ".join(stage for stage, _ in stages))
    print_line(f"sign-off: power {figures['power_mw']:.3f} mW (internal {figures['internal_power_mw']:.3f}, "
               f"switching {figures['switching_power_mw']:.3f}, leakage {figures['leakage_power_mw']:.3f}, "
               f"macros {figures['macro_power_mw']:.3f}), clock {figures['clock_power_mw']:.3f}, "
               f"workload {figures['workload_ns']:.1f} ns, cell area {figures['cell_area_um2']:.1f} um2")
    print_line("")
    print_line(f"{'group':46} {'cells':>7} {'area um2':>10} {'internal':>9} {'switching':>9} "
               f"{'leakage':>9} {'total mW':>9} {'share':>6}")
    for group, label in GROUPS:
        entry = sums.get(group)
        if not entry or (entry[4] == 0 and entry[3] == 0):
            continue
        print_line(f"{label:46} {entry[4]:7d} {entry[5]:10.1f} {entry[0] * 1e3:9.4f} {entry[1] * 1e3:9.4f} "
                   f"{entry[2] * 1e3:9.4f} {entry[3] * 1e3:9.4f} {100 * entry[3] / total:5.1f}%")
    counted = [entry for group, entry in sums.items() if group not in ("register_clock_pins", "sram_specification")]
    print_line(f"{'sum':46} {sum(e[4] for e in counted):7d} {sum(e[5] for e in counted):10.1f} "
               f"{sum(e[0] for e in sums.values()) * 1e3:9.4f} {sum(e[1] for e in sums.values()) * 1e3:9.4f} "
               f"{sum(e[2] for e in sums.values()) * 1e3:9.4f} {total * 1e3:9.4f}")
    print_line(f"against sign-off's {figures['power_mw']:.4f} mW: {100 * (total - signoff_total) / signoff_total:+.3f}%")
    standard_area = sum(e[5] for g, e in sums.items() if g not in ("physical", "sram_liberty", "tiles",
                                                                   "register_clock_pins"))
    print_line(f"standard cells without fill, decap and taps: {standard_area:.1f} um2 "
               f"(sign-off's cell area {figures['cell_area_um2']:.1f} um2)")
    print_line("The register clock pins are the registers' internal power with every other pin held still, from "
               "the split session; the registers' row is the rest. The two SRAM rows and the tiles' row are "
               "what sign-off counts for each instance.")

    # leakage by threshold class
    print_line("")
    print_line("leakage by threshold class (mW at TT)")
    classes = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for name, (cell, values) in power.items():
        match = VT.search(cell)
        key = VT_NAMES[match.group(1)] if match else ("macro" if cell in ("fakeram_256x128", "tile") else "other")
        classes[key][0] += 1
        classes[key][1] += values[2]
        classes[key][2] += final[name][1] if not FILL.match(cell) else 0.0
    for key in ("RVT", "LVT", "SLVT", "macro", "other"):
        if key in classes:
            count, leak, area = classes[key]
            print_line(f"  {key:6} {count:7d} cells {leak * 1e3:9.4f} mW  {area:9.1f} um2 without fill")

    # SRAMs: what sign-off counts for each, and its accesses
    srams = sorted(name for name, (cell, _) in power.items() if cell == "fakeram_256x128")
    if srams:
        print_line("")
        print_line("SRAM macros: sign-off's power table per instance, the specification's figure added by sign-off")
        activity = read_sram_activity(args.signoff, srams)
        cycles = figures["workload_ns"]
        for name in srams:
            values = power[name][1]
            ce, we = activity[name]
            print_line(f"  {name:26} internal {values[0] * 1e3:.4f} switching {values[1] * 1e3:.4f} leakage "
                       f"{values[2] * 1e3:.4f} Liberty {values[3] * 1e3:.4f} + {macro_mw['fakeram_256x128']:.1f} = "
                       f"{values[3] * 1e3 + macro_mw['fakeram_256x128']:.4f} mW; enabled {100 * ce:.2f}% of cycles "
                       f"({ce * cycles:.0f} accesses, {we * cycles:.0f} writes)")
        if args.sram_log:
            counts = read_counters(args.sram_log)
            print_line(f"  workload counters: {counts}")

    # clock gating
    print_line("")
    print_line("clock gating (register clock pins)")
    by_source = collections.defaultdict(lambda: [0, 0.0])
    quiet = [0, 0.0]
    for name, row in registers.items():
        if group_of[name] == "spare_flops":
            continue
        source = row["clock_source"]
        kind = "gated" if source not in ("port", "-") and not source.startswith("logic:") else (
            "ungated" if source == "port" else "other")
        clock_power = number(row["clock_internal_w"], "registers.tsv")
        by_source[kind][0] += 1
        by_source[kind][1] += clock_power
        if kind == "ungated" and number(row["q_density_per_ns"], "registers.tsv") < 0.01:
            quiet[0] += 1
            quiet[1] += clock_power
    for kind in ("ungated", "gated", "other"):
        if kind in by_source:
            count, value = by_source[kind]
            print_line(f"  {kind:8} {count:6d} registers, clock pins {value * 1e3:.4f} mW")
    print_line(f"  ungated registers whose output changes in under 1% of clk cycles: {quiet[0]}, "
               f"clock pins {quiet[1] * 1e3:.4f} mW")
    buckets = collections.defaultdict(lambda: [0, 0.0])
    for name, row in registers.items():
        if group_of[name] == "spare_flops" or row["clock_source"] != "port":
            continue
        rate = number(row["q_density_per_ns"], "registers.tsv") / max(1e-9, number(row["clock_density_per_ns"], "registers.tsv") / 2)
        bucket = next(label for limit, label in ((0.01, "under 1%"), (0.1, "1 to 10%"), (0.5, "10 to 50%"), (9e9, "50% and more"))
                      if rate < limit)
        buckets[bucket][0] += 1
        buckets[bucket][1] += number(row["clock_internal_w"], "registers.tsv")
    for bucket in ("under 1%", "1 to 10%", "10 to 50%", "50% and more"):
        if bucket in buckets:
            print_line(f"    ungated, output changes in {bucket:12} of its clock's cycles: {buckets[bucket][0]:6d} registers, "
                       f"clock pins {buckets[bucket][1] * 1e3:.4f} mW")
    modules = collections.defaultdict(lambda: [0, 0.0])
    for name, row in registers.items():
        if group_of[name] != "spare_flops" and row["clock_source"] == "port":
            module = re.sub(r"\[\d+\]", "", name.split(".")[0] if "." in name else re.sub(r"(\[\d+\])*\$.*", "", name))
            modules[module][0] += 1
            modules[module][1] += number(row["clock_internal_w"], "registers.tsv")
    print_line("  ungated registers by module: " + ", ".join(
        f"{module} {count} ({value * 1e3:.3f} mW)" for module, (count, value) in
        sorted(modules.items(), key=lambda item: -item[1][1])[:8]))
    gate_rows = []
    for row in gates:
        gated = [name for name, reg in registers.items() if reg["clock_source"] == row["instance"]]
        clock_power = sum(number(registers[name]["clock_internal_w"], "registers.tsv") for name in gated)
        gate_rows.append((number(row["enable_duty"], "gates.tsv"), len(gated), clock_power, row["instance"]))
    if gate_rows:
        weighted = sum(duty * powered for duty, _, powered, _ in gate_rows)
        behind = sum(powered for _, _, powered, _ in gate_rows)
        print_line(f"  {len(gate_rows)} clock gates, enable duty median {statistics.median(r[0] for r in gate_rows):.3f}, "
                   f"weighted by their registers' clock-pin power {weighted / behind if behind else 0:.3f}")
        busy = [r for r in gate_rows if r[0] > 0.9]
        print_line(f"  gates enabled in over 90% of cycles: {len(busy)}, with {sum(r[1] for r in busy)} registers and "
                   f"{sum(r[2] for r in busy) * 1e3:.4f} mW of clock pins")

    # long wires
    print_line("")
    print_line("long nets: routed length and their drivers' switching power")
    for low, high in ((100, None), (50, 100), (20, 50)):
        chosen = [row for row in nets if number(row["length_um"], "nets.tsv") >= low
                  and (high is None or number(row["length_um"], "nets.tsv") < high)]
        drivers = {row["driver"] for row in chosen if row["driver"] in power}
        switching = sum(power[driver][1][1] for driver in drivers)
        length = sum(number(row["length_um"], "nets.tsv") for row in chosen)
        spine = [row for row in chosen if "u_spine" in row["modules"]]
        spine_drivers = {row["driver"] for row in spine if row["driver"] in power}
        label = f"{low} um and longer" if high is None else f"{low} to {high} um"
        print_line(f"  {label:18} {len(chosen):6d} nets {length:10.0f} um, drivers' switching {switching * 1e3:.4f} mW; "
                   f"touching the spine {len(spine)} nets, {sum(number(r['length_um'], 'x') for r in spine):.0f} um, "
                   f"{sum(power[d][1][1] for d in spine_drivers) * 1e3:.4f} mW")

    # threshold classes against slack at SS
    leakage = read_leakage(args.liberty) if args.liberty else {}
    print_line("")
    print_line(f"threshold classes against setup slack at SS (cells with at least {args.slack_margin:.0f} ps)")
    for key, suffix in (("LVT", "_L"), ("SLVT", "_SL")):
        chosen = []
        for name, (cell, values) in power.items():
            if not cell.endswith("_ASAP7_75t" + suffix) or FILL.match(cell) or group_of[name] in ("spare_flops", "spare_logic"):
                continue
            value = slack.get(name)
            if value is None:
                raise CensusError(f"{name} has no slack in {args.slack}")
            if value == "unconstrained" or number(value, args.slack) >= args.slack_margin:
                chosen.append((name, cell, values[2]))
        saving = 0.0
        unknown = 0
        for name, cell, leak in chosen:
            rvt = cell[: -len(suffix)] + "_R"
            if cell in leakage and rvt in leakage and leakage[cell] > 0:
                saving += leak * (1 - leakage[rvt] / leakage[cell])
            else:
                unknown += 1
        print_line(f"  {key:5} {len(chosen):6d} cells with slack, leakage {sum(c[2] for c in chosen) * 1e3:.4f} mW; "
                   f"as RVT by Liberty's ratio {saving * 1e3:.4f} mW less"
                   + (f" ({unknown} cells without an RVT twin in the Liberty read)" if unknown else ""))

    with open(args.tsv, "w") as handle:
        handle.write("instance\tcell\tgroup\tarea_um2\tinternal_w\tswitching_w\tleakage_w\ttotal_w\tclock_pin_w\n")
        for row in sorted(rows):
            handle.write("\t".join(str(value) for value in row) + "\n")

    print("\n".join(out))
    print("")
    if failures:
        for failure in failures:
            print(f"power census: FAIL, {failure}")
        return 1
    print(f"power census: PASS, {len(power)} instances in {len([g for g in sums if sums[g][3] or sums[g][4]])} groups, "
          f"sum within {abs(100 * (total - signoff_total) / signoff_total):.3f}% of sign-off's power")
    return 0


def read_sram_activity(signoff, srams):
    path = f"{signoff}/activity/activity.tcl"
    wanted = {}
    for name in srams:
        wanted[f"{name}.ce_in"] = (name, 0)
        wanted[f"{name}.we_in"] = (name, 1)
    found = collections.defaultdict(lambda: [None, None])
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    try:
        with open(path) as handle:
            for line in handle:
                match = pattern.match(line.strip())
                if match and match.group(1).replace("\\", "") in wanted:
                    name, index = wanted[match.group(1).replace("\\", "")]
                    found[name][index] = float(match.group(3))
    except OSError as error:
        raise CensusError(f"cannot read {path}: {error}")
    for name in srams:
        if None in found[name]:
            raise CensusError(f"{path} has no activity for {name}'s ce_in or we_in")
    return found


def read_counters(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CensusError(f"cannot read {path}: {error}")
    match = re.search(r"workload: counters (rays \d+, results \d+, keys \d+, singular \d+, stalls \d+, hits \d+)", text)
    if not match:
        raise CensusError(f"{path} has no counters line")
    return match.group(1)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CensusError as error:
        print(f"power census: FAIL, {error}")
        sys.exit(1)
