"""Antenna check of a GDS with a stricter copy of the kit's antenna deck.

The kit's deck takes a net as protected when a diode of more than 0.16 um2 lies anywhere on it, also
where only a higher metal joins the diode to the gate. The wires of the lower layers are then judged
against the protected ratios although no diode protects the gate while they are made. In the copy
that this script writes, no net counts as protected, and a layer's ratio is taken as zero only where
a diode joins the gate through that layer and the layers below it. Each change must apply exactly
once, so that a changed deck stops the check instead of leaving the kit's rules in place.

Usage: check_antenna.py GDS TOPCELL OUTPUT_FOLDER
Prints one line, ANTENNA PASS or ANTENNA FAIL, and exits 1 on any marker, a missing or unread report,
or a failed run.
"""
import collections
import os
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

KIT_DECK = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc",
                        "rule_decks", "antenna.drc")
CHANGES = [
    ("\"put('has_diode', area(d) > 0.16 ? 1 : 0)\"", "\"put('has_diode', 0)\""),
    ("{ var => eval(layer.to_s) },", "{ \"d\" => diode, var => eval(layer.to_s) },"),
    ("\"put('#{ratio_name}', area(#{var}) / area)\"",
     "\"put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)\""),
    # The copy runs from another folder, so it finds the kit's rule files by an absolute path.
    ("script_dir = File.expand_path(File.dirname(__FILE__))",
     "script_dir = %r" % os.path.dirname(os.path.abspath(KIT_DECK))),
]


def fail(text):
    print("ANTENNA FAIL " + text)
    sys.exit(1)


def main():
    gds, top, folder = sys.argv[1:4]
    os.makedirs(folder, exist_ok=True)
    if not os.path.isfile(gds):
        fail("%s: no GDS" % gds)
    try:
        with open(KIT_DECK) as stream:
            text = stream.read()
    except OSError as error:
        fail("no kit deck: %s" % error)
    for old, new in CHANGES:
        count = text.count(old)
        if count != 1:
            fail("%r found %d times in the kit deck, once expected" % (old, count))
        text = text.replace(old, new)
    deck = os.path.join(folder, "strict_antenna.drc")
    report = os.path.join(folder, "antenna.lyrdb")
    log = os.path.join(folder, "antenna.log")
    with open(deck, "w") as stream:
        stream.write(text)
    if os.path.exists(report):
        os.remove(report)
    with open(log, "w") as stream:
        # The deck resolves a relative report path from the GDS's folder, so both paths are absolute.
        run = subprocess.run(["klayout", "-b", "-r", deck, "-rd", "input=" + os.path.abspath(gds), "-rd",
                              "topcell=" + top, "-rd", "report=" + os.path.abspath(report)],
                             stdout=stream, stderr=subprocess.STDOUT)
    if run.returncode != 0:
        fail("%s: the deck stopped with exit %d, see %s" % (gds, run.returncode, log))
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail("%s: report not read: %s" % (gds, error))
    categories = root.find("categories")
    rules = [] if categories is None else [category.findtext("name") for category in categories.findall("category")]
    if not rules:
        fail("%s: the report names no rule, see %s" % (gds, log))
    markers = collections.Counter(item.findtext("category").strip("'") for item in root.iter("item"))
    total = sum(markers.values())
    summary = ", ".join("%s %d" % (rule, count) for rule, count in sorted(markers.items()))
    if total:
        fail("%s: %d markers (%s) over %d rules, see %s" % (gds, total, summary, len(rules), report))
    print("ANTENNA PASS %s: 0 markers over %d rules" % (gds, len(rules)))


if __name__ == "__main__":
    main()
