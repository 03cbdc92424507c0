#!/usr/bin/env python3
# Antenna report reader

import math
import re
import sys
import xml.etree.ElementTree as ElementTree

METALS = {"Metal1": "m1", "Metal2": "m2", "Metal3": "m3", "Metal4": "m4", "Metal5": "m5",
          "TopMetal1": "tm1", "TopMetal2": "tm2"}
VIAS = {"Via1": "v1", "Via2": "v2", "Via3": "v3", "Via4": "v4", "TopVia1": "tv1", "TopVia2": "tv2"}
RULES = (["Ant.a", "Ant.c"]
         + [f"Ant.{kind}_{layer}" for layer in METALS for kind in "be"]
         + [f"Ant.{kind}_{layer}" for layer in VIAS for kind in "df"]
         + ["Ant.g", "Ant.h", "Ant.i"])
NUMBER = r"-?\d+(?:\.\d*)?(?:e[-+]?\d+)?"


def fail(message):
    print(f"antenna-check: FAIL, {message}")
    sys.exit(1)


def ratio_tag(rule):
    layer = rule.partition("_")[2]
    if layer == "Metal1":
        return "m1_ratio"
    if layer in METALS:
        return f"sum_m1_{METALS[layer]}"
    if layer == "Via1":
        return "sum_v1"
    if layer in VIAS:
        return f"sum_v1_{VIAS[layer]}"
    return None


def parse_trans(text):
    # Read a KLayout transformation such as "r90 *1 500,20" into a function on points
    angle, mirror, scale, dx, dy = 0.0, False, 1.0, 0.0, 0.0
    for word in text.split():
        if word[0] in "rm" and re.fullmatch(NUMBER, word[1:]):
            angle, mirror = float(word[1:]), word[0] == "m"
        elif word[0] == "*":
            scale = float(word[1:])
        elif re.fullmatch(f"{NUMBER},{NUMBER}", word):
            dx, dy = (float(value) for value in word.split(","))
        else:
            raise ValueError(f"transformation {text!r}")
    if mirror:
        cos, sin = math.cos(math.radians(2 * angle)), math.sin(math.radians(2 * angle))
        return lambda x, y: (scale * (x * cos + y * sin) + dx, scale * (x * sin - y * cos) + dy)
    cos, sin = math.cos(math.radians(angle)), math.sin(math.radians(angle))
    return lambda x, y: (scale * (x * cos - y * sin) + dx, scale * (x * sin + y * cos) + dy)


def main():
    path = sys.argv[1]
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"{path} can't be read ({error})")
    top = root.findtext("top-cell", "")

    # Collect the rules and their limits
    limits = {}
    for category in root.iterfind("categories/category"):
        name = category.findtext("name", "")
        found = re.search(r"[:=] *(\d+(?:\.\d+)?)\.? *$", category.findtext("description", ""))
        limits[name] = float(found.group(1)) if found else None
    missing = [rule for rule in RULES if rule not in limits]
    if missing:
        fail(f"{path} lacks {len(missing)} of the deck's rules ({', '.join(missing[:4])}), so the deck did not finish")
    print(f"antenna-check: {len(limits)} rules in {path}, top cell {top}")

    # Find one placement of every cell that holds markers
    parents = {}
    for cell in root.iterfind("cells/cell"):
        reference = cell.find("references/ref")
        if reference is not None:
            parents[cell.findtext("name")] = (reference.findtext("parent"), parse_trans(reference.findtext("trans", "")))

    # Read the markers
    violations = []
    for item in root.iterfind("items/item"):
        rule = item.findtext("category", "").strip("'")
        if rule not in limits:
            fail(f"a marker of rule {rule!r}, which the report does not list")
        cell = item.findtext("cell", "")
        points, values = [], {}
        for value in item.iterfind("values/value"):
            text = value.text or ""
            tagged = re.fullmatch(rf"\[#(\w+)\] \w+: ({NUMBER})", text.strip())
            if tagged:
                values[tagged.group(1)] = float(tagged.group(2))
            elif not points:
                points = [(float(x), float(y)) for x, y in re.findall(rf"({NUMBER}),({NUMBER})", text)]
        if not points:
            fail(f"a marker of {rule} without a shape")
        x = (min(point[0] for point in points) + max(point[0] for point in points)) / 2
        y = (min(point[1] for point in points) + max(point[1] for point in points)) / 2
        name = cell
        while name != top and name in parents:
            name, transform = parents[name]
            x, y = transform(x, y)
        place = f"({x:.3f}, {y:.3f}) um"
        if name != top:
            place += f" in cell {name}"
        elif cell != top:
            place += f" in an instance of {cell}"
        ratio = values.get(ratio_tag(rule))
        violations.append((rule, place, ratio, limits[rule]))

    # List every marker
    for rule, place, ratio, limit in violations:
        figure = f", ratio {ratio:.1f}" if ratio is not None else ""
        bound = f", limit {limit:g}" if limit is not None else ""
        print(f"antenna-check: {rule} at {place}{figure}{bound}")

    # Judge
    if not violations:
        print(f"antenna-check: PASS, no antenna marker in {len(limits)} rules of the strict deck")
        return
    rules = list(dict.fromkeys(violation[0] for violation in violations))
    worst = None
    for rule, place, ratio, limit in violations:
        if ratio is not None and limit and (worst is None or ratio / limit > worst[2] / worst[3]):
            worst = (rule, place, ratio, limit)
    summary = (f"{len(violations)} violation{'s' if len(violations) > 1 else ''} in {len(rules)} "
               f"rule{'s' if len(rules) > 1 else ''} ({', '.join(rules)})")
    if worst:
        rule, place, ratio, limit = worst
        summary += f", worst ratio {ratio:.1f} on {rule.partition('_')[2]} ({rule}, limit {limit:g}) at {place}"
    print(f"antenna-check: FAIL, {summary}")
    sys.exit(1)


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        fail(f"the report can't be read ({error})")
