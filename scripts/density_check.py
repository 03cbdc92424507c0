#!/usr/bin/env python3
# Layer density check

import argparse
import os
import re
import shutil
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

# TopMetal2 belongs to the chip, which draws its grid and fill over the block, so its density rules are the chip's.
CHIP_RULES = {"TM2.c", "TM2.d"}
LAYERS = ["Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def fail(message):
    print(f"density-check: FAIL, {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("out")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    # Run the kit's density deck
    deck = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py"
    out = Path(args.out)
    run_dir = out / "run"
    shutil.rmtree(run_dir, ignore_errors=True)
    out.mkdir(parents=True, exist_ok=True)
    python = os.environ.get("PYTHON_EXE", sys.executable)
    command = [python, str(deck), f"--path={args.gds}", "--topcell=tralee_ics", "--density_only",
               f"--density_thr={args.threads}", f"--run_dir={run_dir}"]
    print("density-check: running", " ".join(command), flush=True)
    with open(out / "deck.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    print(f"density-check: the deck exited with {result.returncode}")
    text = (out / "deck.log").read_text(errors="replace")

    # Read the global densities from the deck's log
    densities = {}
    for layer in LAYERS:
        found = re.search(rf": {layer}\s+Density % =\s*([\d.]+)%\s*\[([^\]]*)\]", text)
        if not found:
            fail(f"the deck's log has no global density for {layer}")
        densities[layer] = (float(found.group(1)), found.group(2))
        print(f"density-check: {layer} {found.group(1)}% [{found.group(2)}]")

    # Count the markers of each rule
    reports = sorted(run_dir.glob("*density*.lyrdb"))
    if len(reports) != 1:
        fail(f"expected one density report in {run_dir}, found {len(reports)}")
    try:
        root = ElementTree.parse(reports[0]).getroot()
    except ElementTree.ParseError as error:
        fail(f"{reports[0]} can't be read ({error})")
    rules = [category.findtext("name") for category in root.iter("category") if category.findtext("name")]
    if not rules:
        fail(f"{reports[0]} lists no rules")
    markers = Counter(item.findtext("category", "").strip("'") for item in root.iter("item"))
    unknown = set(markers) - set(rules)
    if unknown:
        fail(f"markers of rules the report does not list: {sorted(unknown)}")
    if result.returncode != 0 and not markers:
        fail(f"the deck exited with {result.returncode} and left no marker")

    # Judge every rule but the chip's
    missed = {rule: count for rule, count in markers.items() if rule not in CHIP_RULES}
    for rule in sorted(markers):
        owner = "the chip's rule" if rule in CHIP_RULES else "missed"
        print(f"density-check: {rule} {markers[rule]} markers, {owner}")
    if missed:
        fail(f"{len(missed)} rules missed ({', '.join(sorted(missed))}) in {reports[0]}")
    print(f"density-check: PASS, {len(rules)} rules, none missed outside the chip's TopMetal2 rules")


if __name__ == "__main__":
    main()
