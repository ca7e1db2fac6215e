#!/usr/bin/env python3
"""Writes a copy of a DEF in which two pad instances trade places, a fault that the pad order comparison must find.

usage: pad_order_swap.py IN.def OUT.def FIRST SECOND  (instance names, as in the DEF)"""

import re
import sys


def main():
    if len(sys.argv) != 5:
        print(__doc__, file=sys.stderr)
        return 2
    source, target, first, second = sys.argv[1:]
    text = open(source).read()
    places = {}
    for name in (first, second):
        match = re.search(rf"^ *- {re.escape(name)} \S+ \+ (?:PLACED|FIXED) \( -?\d+ -?\d+ \) \w+", text, re.M)
        if not match:
            print(f"FAIL: no placed component {name} in {source}")
            return 1
        places[name] = match
    one, two = places[first], places[second]
    place = re.compile(r"\+ (PLACED|FIXED) \( -?\d+ -?\d+ \) \w+")
    new_one = place.sub(place.search(two.group(0)).group(0), one.group(0))
    new_two = place.sub(place.search(one.group(0)).group(0), two.group(0))
    edits = sorted([(one.start(), one.end(), new_one), (two.start(), two.end(), new_two)], reverse=True)
    for start, end, replacement in edits:
        text = text[:start] + replacement + text[end:]
    open(target, "w").write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
