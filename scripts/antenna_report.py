#!/usr/bin/env python3
"""Markers by rule in the report of the strict antenna deck. Any marker fails the check."""

import argparse
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

METALS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
VIAS = ("Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2")
RULES = (
    ["Ant.a", "Ant.c"]
    + [f"Ant.{rule}_{metal}" for metal in METALS for rule in "be"]
    + [f"Ant.{rule}_{via}" for via in VIAS for rule in "df"]
    + ["Ant.g", "Ant.h", "Ant.i"]
)


class CannotRead(Exception):
    pass


def category_names(element, prefix=""):
    for category in element.findall("category"):
        name = prefix + (category.findtext("name") or "").strip()
        yield name
        children = category.find("categories")
        if children is not None:
            yield from category_names(children, name + ".")


def read_report(path, top):
    if not path.is_file():
        raise CannotRead(f"{path} is missing")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise CannotRead(f"{path} is not a readable report ({error})") from None
    if root.tag != "report-database":
        raise CannotRead(f"{path} is not a marker database")

    report_top = (root.findtext("top-cell") or "").strip()
    if report_top != top:
        raise CannotRead(f"{path} is for top cell '{report_top}', not '{top}'")

    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        raise CannotRead(f"{path} has no categories or no items section")
    names = set(category_names(categories))
    missing = [rule for rule in RULES if rule not in names]
    if missing:
        raise CannotRead(f"{path} lacks the rules {', '.join(missing)}")

    markers = Counter()
    for item in items.findall("item"):
        # A name with a dot in it is quoted in the item's category path.
        rule = (item.findtext("category") or "").strip().replace("'", "")
        if rule not in names:
            raise CannotRead(f"{path} has a marker of an unknown rule '{rule}'")
        markers[rule] += 1
    return names, markers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", type=Path, help="marker database (.lyrdb) of the strict deck")
    parser.add_argument("--top", required=True, help="top cell that the deck ran on")
    args = parser.parse_args()

    try:
        names, markers = read_report(args.report, args.top)
    except (CannotRead, OSError) as error:
        print(f"FAIL: cannot read the antenna report: {error}")
        return 2

    for rule in RULES + sorted(names - set(RULES)):
        print(f"{rule:18} {markers[rule]}")
    total = sum(markers.values())
    if total:
        print(f"FAIL: {total} antenna markers on {args.top}, limit 0")
        return 1
    print(f"antenna, strict reading: 0 markers in {len(names)} rules on {args.top}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
