#!/usr/bin/env python3
"""Static IR drop of the tile and the top against the split of the 2% budget, from their sign-off reports."""

import argparse
import hashlib
import json
import sys
import tomllib
from pathlib import Path

TOTAL_PCT = 2.0
SHARES_PCT = {"block": 0.5, "top": 1.5}
SRAM = "fakeram_256x128"
SRAM_COUNT = 7
SRAM_MW = 2.5
TILE_COPIES = 8
LAYOUT_SUFFIXES = (".def", ".gds", ".lef")


class CheckError(Exception):
    pass


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            sha.update(chunk)
    return sha.hexdigest()


def read_level(report_path, limits_path, root):
    report = json.loads(Path(report_path).read_text())
    limits = tomllib.loads(Path(limits_path).read_text())
    name = report.get("name", report_path)
    if "ir" in report.get("not_run", []) or "ir" not in report.get("checks", {}):
        raise CheckError(f"{report_path}: the run left out the ir check (verdict {report.get('verdict')})")
    if "ir_drop_pct" not in report.get("figures", {}):
        raise CheckError(f"{report_path}: no figure ir_drop_pct")

    # Figures from a run on other layouts than the current ones would not add up.
    layouts = {path: sha for path, sha in report.get("inputs", {}).items() if path.endswith(LAYOUT_SUFFIXES)}
    if not layouts:
        raise CheckError(f"{report_path}: no layout among the run's inputs")
    stale = [path for path, sha in layouts.items() if not (root / path).is_file() or digest(root / path) != sha]
    if stale:
        raise CheckError(f"{report_path}: run on other layouts than the current {', '.join(stale[:4])}")
    if "ir_drop_pct" not in limits.get("limits", {}):
        raise CheckError(f"{limits_path}: no [limits] ir_drop_pct")
    return {
        "name": name,
        "drop": float(report["figures"]["ir_drop_pct"]),
        "drop_mv": report["figures"].get("ir_drop_mv"),
        "status": report["checks"]["ir"].get("status"),
        "limit": float(limits["limits"]["ir_drop_pct"]),
        "macro_mw": limits.get("power", {}).get("macro_mw", {}),
        "macro_power": report["figures"].get("macro_power_mw"),
        "power": report["figures"].get("power_mw"),
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--block-report", required=True)
    parser.add_argument("--block-limits", required=True)
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--top-limits", required=True)
    parser.add_argument("--root", default=".", help="project root, which the reports' input paths count from")
    arguments = parser.parse_args()

    results = []
    try:
        root = Path(arguments.root)
        levels = {
            "block": read_level(arguments.block_report, arguments.block_limits, root),
            "top": read_level(arguments.top_report, arguments.top_limits, root),
        }
    except (OSError, ValueError, KeyError, tomllib.TOMLDecodeError, CheckError) as error:
        print(f"ir split: FAIL, could not run: {error}")
        return 1

    # each level as its own run judged it, against its share of the budget
    for role, level in levels.items():
        share = SHARES_PCT[role]
        ok = level["status"] == "pass" and level["limit"] == share
        results.append((ok, f"{level['name']}: {level['drop']:.3f}% ({level['drop_mv'] or 0:.2f} mV), its run's ir check "
                            f"{level['status']} against {level['limit']}% (share {share}%)"))

    # SRAM power that the top's drop assumes
    # The top's macro power holds every tile copy at its own run's power, and the SRAMs.
    top = levels["top"]
    per_sram = top["macro_mw"].get(SRAM)
    if top["macro_power"] is None or levels["block"]["power"] is None:
        results.append((False, "SRAM power: no macro_power_mw in the top's figures or no power_mw in the tile's"))
    else:
        sram_power = top["macro_power"] - TILE_COPIES * levels["block"]["power"]
        ok = per_sram == SRAM_MW and sram_power >= SRAM_COUNT * SRAM_MW - 1e-6
        results.append((ok, f"SRAM power: {sram_power / SRAM_COUNT:.2f} mW each in the top's run ({top['macro_power']:.2f} mW "
                            f"of macros less {TILE_COPIES} tiles at {levels['block']['power']:.3f} mW), "
                            f"{per_sram} mW each in its limits, at least {SRAM_MW} mW needed"))

    # the two drops add, since the tile's is measured from its own supply pins
    total = levels["block"]["drop"] + top["drop"]
    results.append((total <= TOTAL_PCT, f"sum: {levels['block']['drop']:.3f}% + {top['drop']:.3f}% = {total:.3f}% (at most {TOTAL_PCT}%)"))

    for ok, message in results:
        print(f"{'PASS' if ok else 'FAIL'}  {message}")
    failed = sum(1 for ok, _message in results if not ok)
    print(f"ir split: {'PASS' if not failed else 'FAIL'}, {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
