#!/usr/bin/env python3
# Markers of a KLayout report database

import argparse
import collections
import sys
import xml.etree.ElementTree as ElementTree


def main():
    parser = argparse.ArgumentParser(description="Count the markers of a KLayout report database by rule")
    parser.add_argument("report", help="report database (.lyrdb)")
    args = parser.parse_args()

    try:
        root = ElementTree.parse(args.report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        sys.exit(f"FAIL cannot read {args.report}: {error}")

    # List the rules, so that an empty report from a deck that ran no rule fails
    rules = [category.findtext("name") for category in root.findall("./categories/category")]
    if not rules:
        sys.exit(f"FAIL {args.report} holds no rule")
    markers = collections.Counter(item.findtext("category", "").strip("'") for item in root.iter("item"))

    for rule, count in sorted(markers.items()):
        print(f"{rule}: {count} markers")
    total = sum(markers.values())
    verdict = "PASS" if total == 0 else "FAIL"
    print(f"{verdict} markers: {total} in {args.report} over {len(rules)} rules")
    return 0 if total == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
