#!/usr/bin/env python3
"""Read the antenna report of the stricter deck and hold each cumulative ratio to a limit."""
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

# the cumulative ratio that each metal's rule compares
CUMULATIVE = {
    "Metal1": "m1_ratio",
    "Metal2": "sum_m1_m2",
    "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5",
    "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
}


def fail(message):
    print(f"antenna: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--limit", type=float, required=True)
    args = parser.parse_args()

    try:
        root = ElementTree.parse(args.report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read {args.report}: {error}")

    categories = {name.text.strip("'") for name in root.findall("./categories/category/name")}
    missing = [f"Ant.b_{metal}" for metal in CUMULATIVE if f"Ant.b_{metal}" not in categories]
    if missing:
        fail(f"the report has no rule {', '.join(missing)}, so the deck did not run to its end")

    worst = {}
    other = []
    for item in root.findall("./items/item"):
        category = item.findtext("category", "").strip("'")
        values = [value.text or "" for value in item.findall("./values/value")]
        shape = next((value for value in values if value.startswith(("polygon", "box"))), "no shape")
        match = re.fullmatch(r"Ant\.b_(\w+)", category)
        if not match or match.group(1) not in CUMULATIVE:
            other.append((category, shape))
            continue
        key = CUMULATIVE[match.group(1)]
        ratios = [float(found.group(1)) for value in values
                  if (found := re.fullmatch(rf"\[#{key}\] float: ([-0-9.eE+]+)", value.strip()))]
        if len(ratios) != 1:
            fail(f"an item of {category} at {shape} gives no single {key}")
        if category not in worst or ratios[0] > worst[category][0]:
            worst[category] = (ratios[0], item.findtext("cell", ""), shape)

    for category in sorted(worst):
        ratio, cell, shape = worst[category]
        print(f"{category:18s} worst {ratio:8.1f} in {cell} at {shape}")
    over = [category for category, (ratio, _, _) in worst.items() if ratio > args.limit]
    if other:
        for category, shape in other:
            print(f"{category:18s} at {shape}")
        fail(f"{len(other)} items of other antenna rules")
    if over:
        fail(f"cumulative ratio above {args.limit:g} on {', '.join(sorted(over))}")
    highest = max((ratio for ratio, _, _ in worst.values()), default=0.0)
    print(f"antenna: pass, highest cumulative ratio {highest:.1f}, limit {args.limit:g}")


if __name__ == "__main__":
    main()
