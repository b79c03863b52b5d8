"""The kit's extra DRC rules on a GDS, in KLayout's hierarchical mode.

The sign-off command runs the kit's extra rules (its maximal deck) in flat
mode with one thread a part; on this block's layout its front-end part has
not ended within its time-out. This script runs the same deck of the kit,
unchanged, in deep (hierarchical) mode with several threads, and fails on any
marker, on a missing or unreadable report, and on a KLayout run that fails.
It stands in for the sign-off command's result only where that did not end;
see the README.

    extra_rules.py GDS TOPCELL WORK_DIR THREADS
"""
import os
import subprocess
import sys
import time
import xml.etree.ElementTree as ET

DECK = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc"


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    gds, topcell, work, threads = sys.argv[1:]
    work = os.path.abspath(work)
    if not os.path.isfile(gds):
        sys.exit(f"extra_rules: no GDS {gds}")
    os.makedirs(work, exist_ok=True)
    deck = os.path.join(os.environ["PDK_ROOT"], DECK)
    report = os.path.join(work, "extra.lyrdb")
    log = os.path.join(work, "extra.log")
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", deck,
               "-rd", f"input={os.path.abspath(gds)}", "-rd", f"topcell={topcell}",
               "-rd", f"report={report}", "-rd", "run_mode=deep",
               "-rd", f"threads={int(threads)}", "-rd", f"log={log}",
               "-rd", "no_recommended=false"]
    start = time.time()
    with open(os.path.join(work, "klayout.out"), "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT)
    minutes = (time.time() - start) / 60
    print(f"extra_rules: the kit's maximal deck, deep mode, {threads} threads: "
          f"exit {result.returncode} after {minutes:.1f} minutes")
    if result.returncode != 0:
        sys.exit(f"extra_rules: KLayout failed (exit {result.returncode}); see {work}/klayout.out")
    if not os.path.isfile(report):
        sys.exit(f"extra_rules: KLayout wrote no report {report}")
    try:
        root = ET.parse(report).getroot()
    except ET.ParseError as error:
        sys.exit(f"extra_rules: unreadable report {report}: {error}")
    rules = [category.findtext("name", "").strip("'")
             for category in root.iter("category") if category.findtext("name")]
    counts = {}
    for item in root.iter("item"):
        rule = item.findtext("category", "").strip("'")
        if not rule:
            sys.exit(f"extra_rules: a marker without a rule in {report}")
        counts[rule] = counts.get(rule, 0) + 1
    print(f"extra_rules: {len(rules)} rules in the report")
    for rule, count in sorted(counts.items()):
        print(f"extra_rules: {rule} {count} markers")
    if counts:
        print(f"EXTRA RULES FAIL: {sum(counts.values())} markers")
        sys.exit(1)
    if not rules:
        sys.exit(f"extra_rules: the report names no rule: the deck did not run")
    print("EXTRA RULES PASS: no marker")


if __name__ == "__main__":
    main()
