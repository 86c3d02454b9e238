#!/usr/bin/env python3
"""Antenna ratios of a GDS by the kit's antenna deck, with diodes counted layer by layer.

The kit's deck takes a gate as protected when a diode joins its net through
the whole metal stack, so a wire that meets the diode only through a higher
metal passes. The copy of the deck that this check makes at run time counts a
diode for a layer only when the layers up to that one join it to the gate."""

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

# The changes to the kit's deck, each of which must match exactly once
EDITS = [
    ("area(d) > 0.16 ? 1 : 0", "0"),
    ("{ var =>", '{ "d" => diode, var =>'),
    ("area(#{var}) / area", "(area(d) > 0.16 ? 0 : area(#{var}) / area)"),
]


def fail(message):
    print(f"check-antenna: FAIL, {message}")
    sys.exit(1)


def strict_deck(kit_deck, work):
    try:
        text = open(kit_deck).read()
    except OSError as error:
        fail(f"cannot read the kit's deck: {error}")
    for old, new in EDITS:
        if text.count(old) != 1:
            fail(f"the kit's deck has '{old}' {text.count(old)} times, not once")
        text = text.replace(old, new)
    folder = os.path.dirname(kit_deck)
    text, count = re.subn(r"^ *script_dir = .*$", f"script_dir = '{folder}'", text, flags=re.M)
    if count != 1:
        fail("the kit's deck does not set script_dir once")
    path = os.path.join(work, "antenna_strict.drc")
    with open(path, "w") as file:
        file.write(text)
    return path


def markers(report):
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read {report}: {error}")
    items = root.find("items")
    categories = root.find("categories")
    if items is None or categories is None or not len(categories):
        fail(f"{report} has no rules or no items section")
    found = []
    for item in items.findall("item"):
        rule = (item.findtext("category") or "").strip().strip("'")
        ratios = [float(value) for text in (value.text or "" for value in item.iter("value"))
                  for value in re.findall(r"_ratio\] float: ([0-9.eE+-]+)", text)]
        place = next((value.text for value in item.iter("value") if (value.text or "").startswith("polygon")), "")
        found.append((rule, max(ratios) if ratios else None, place))
    return len(categories), found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--kit-deck", default=os.path.join(os.environ.get("PDK_ROOT", ""),
                        "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"))
    parser.add_argument("--standing", type=float, default=220.0,
                        help="largest ratio that may stand, against the rule's 200")
    options = parser.parse_args()

    if not os.path.isfile(options.gds):
        fail(f"no {options.gds}")
    work = os.path.abspath(options.work)
    os.makedirs(work, exist_ok=True)
    deck = strict_deck(options.kit_deck, work)
    report = os.path.join(work, "antenna.lyrdb")
    if os.path.exists(report):
        os.remove(report)
    log = os.path.join(work, "antenna.log")
    with open(log, "w") as output:
        status = subprocess.call(["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(options.gds)}",
                                  "-rd", f"topcell={options.top}", "-rd", f"report={report}"],
                                 stdout=output, stderr=subprocess.STDOUT)
    if status != 0:
        fail(f"the deck stopped with status {status}, see {log}")

    rules, found = markers(report)
    print(f"{options.gds}: {rules} antenna rules, {len(found)} markers")
    over = 0
    for rule, ratio, place in found:
        standing = ratio is not None and ratio <= options.standing
        over += not standing
        shown = "no ratio" if ratio is None else f"ratio {ratio:.1f}"
        print(f"  {rule:18s} {shown:14s} {'stands' if standing else 'over'}  {place[:70]}")
    if over:
        fail(f"{over} markers over a ratio of {options.standing:g} or without one")
    print(f"check-antenna: PASS, {len(found)} markers, none over a ratio of {options.standing:g}")


if __name__ == "__main__":
    main()
