#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_runs.py    every power run held below the peak load
# ----------------------------------------------------------------------------

import argparse
import json
import os
import sys

import sram_power


# ----------------------------------------------------------------------------
# One power run
# ----------------------------------------------------------------------------

# Sign-off's figure holds power.macro_mw for every SRAM copy. The run's own
# figure takes that out and puts each copy's own clock energy in, so that
# runs whose SRAM duty differs are compared on the same footing.
def read_run(name, folder, plusargs, added):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        sram_power.fail("%s: no report %s" % (name, path))
    with open(path, encoding="utf-8") as stream:
        report = json.load(stream)
    check = report.get("checks", {}).get("power")
    if not check:
        sram_power.fail("%s: the report holds no power check" % name)
    texts = [item["text"] for item in check.get("items", [])] + check.get("notes", [])
    if check.get("status") != "pass":
        sram_power.fail("%s: the power check did not pass" % name)
    if not any(" on the run %s," % plusargs in text for text in texts):
        sram_power.fail("%s: the power was not taken on the run %s" % (name, plusargs))
    if not any(text.startswith("activity is counted from") for text in texts):
        sram_power.fail("%s: the power was taken over no window" % name)
    figure = report.get("figures", {}).get("power_mw")
    if not isinstance(figure, (int, float)):
        sram_power.fail("%s: the report gives no power_mw" % name)

    rows = sram_power.analyse(folder)
    macro = 0.0
    for instance, cell, _, _ in rows:
        value = added.get(cell)
        if not isinstance(value, (int, float)):
            sram_power.fail("%s: power.macro_mw gives nothing for %s" % (name, cell))
        macro += value
    gap = sum(actual - timer for _, _, timer, actual in rows)
    return figure, macro, gap, figure - macro + gap


def main():
    parser = argparse.ArgumentParser(description="every power run held below the peak load")
    parser.add_argument("--config", required=True, help="sign-off configuration with power.macro_mw")
    parser.add_argument("--peak", required=True, help="NAME:PLUSARGS:FOLDER of the peak-load run")
    parser.add_argument("--run", action="append", default=[], help="NAME:PLUSARGS:FOLDER of another run")
    args = parser.parse_args()

    try:
        added = sram_power.configured(args.config)
        runs = []
        for text in [args.peak] + args.run:
            parts = text.split(":", 2)
            if len(parts) != 3:
                sram_power.fail("cannot read the run %s" % text)
            runs.append(parts)
        results = [(name, read_run(name, folder, plusargs, added)) for name, plusargs, folder in runs]
    except sram_power.PowerError as error:
        print("FAIL power runs: %s" % error)
        return 1

    print("%-10s %10s %10s %10s %10s" % ("run", "sign-off", "macro_mw", "own gap", "own mW"))
    for name, (figure, macro, gap, own) in results:
        print("%-10s %10.2f %10.2f %10.2f %10.2f" % (name, figure, macro, gap, own))

    peak_name, (_, _, _, peak) = results[0]
    failed = 0
    for name, (_, _, _, own) in results[1:]:
        if own < peak:
            print("PASS %s %.2f mW, below the %s run's %.2f mW" % (name, own, peak_name, peak))
        else:
            print("FAIL %s %.2f mW, not below the %s run's %.2f mW" % (name, own, peak_name, peak))
            failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
