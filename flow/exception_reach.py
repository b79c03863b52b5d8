"""Endpoints that each timing exception reaches, from the TSV files of
flow/exception_reach.tcl (one a mode), as a reStructuredText table.

usage: exception_reach.py [--out RST] [--signoff REPORT_JSON] [--fail-on-flag] TSV...
"""
import json
import re
import sys
import textwrap

COLUMNS = ["mode", "record", "site", "exception", "check", "reason", "endpoints", "either_check", "kinds", "examples"]

# words of a reason that name a kind of endpoint, tried in this order; a match
# is taken out of the text, so that "reset synchronizer" names the reset pins
# and not the data pins of a synchronizer
NAMES = [
    (r"reset synchroni[sz]ers?", {"flop async reset"}),
    (r"clock gat(es?|ing)", {"clock gate enable", "clock gating check"}),
    (r"scan[ _]en\w*", {"flop scan enable"}),
    (r"scan|chains?|shift", {"flop scan input", "flop scan enable"}),
    (r"resets?|rst_\w+|assertion|clears?", {"flop async reset"}),
    (r"synchroni[sz]ers?|pointers?|words?|flags?|toggles?|handshakes?|configuration|registers?|data"
     r"|crossings?|across asynchronous clocks", {"flop data", "latch data"}),
    (r"srams?|memor(y|ies)|macros?", {"macro pin"}),
    (r"outputs?|ports?", {"output port"}),
]

# a delay limit ends its path at a cell input where case analysis cuts the
# cell's arcs; that end carries no check of its own, so no reason need name it
UNCHECKED = {"cell input"}


class Fault(Exception):
    pass


def named_kinds(reason):
    text = reason.lower()
    kinds = set()
    for pattern, names in NAMES:
        text, count = re.subn(r"\b(%s)\b" % pattern, " ", text)
        if count:
            kinds |= names
    return kinds


def counts(field):
    found = {}
    for item in filter(None, field.split(",")):
        kind, _, count = item.rpartition(":")
        if not kind or not count.isdigit():
            raise Fault("kind count %r not understood" % item)
        found[kind] = int(count)
    return found


def examples(field):
    found = {}
    for item in filter(None, field.split(",")):
        kind, _, pin = item.partition(":")
        found[kind] = pin
    return found


def read(path):
    rows, source = [], None
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            line = line.rstrip("\n")
            if line.startswith("# exception_reach.tcl: "):
                source = line[len("# exception_reach.tcl: "):]
                continue
            fields = line.split("\t")
            if fields == COLUMNS:
                continue
            if len(fields) != len(COLUMNS) or fields[1] not in ("exception", "reached", "timed"):
                raise Fault("%s:%d: line not understood" % (path, number))
            row = dict(zip(COLUMNS, fields))
            for key in ("endpoints", "either_check"):
                if row[key] != "-" and not row[key].isdigit():
                    raise Fault("%s:%d: %s is not a count" % (path, number, key))
            row["kinds"] = counts(row["kinds"])
            row["examples"] = examples(row["examples"])
            rows.append(row)
    if source is None:
        raise Fault("%s has no source line; was it written by exception_reach.tcl?" % path)
    modes = {row["mode"] for row in rows}
    if len(modes) != 1:
        raise Fault("%s holds %d modes, expected one" % (path, len(modes)))
    for record in ("reached", "timed"):
        if sum(row["record"] == record for row in rows) != 1:
            raise Fault("%s lacks its %s line" % (path, record))
    return source, rows


def flags(row):
    named = named_kinds(row["reason"])
    return [kind for kind in sorted(row["kinds"]) if kind not in named and kind not in UNCHECKED]


def kinds_text(kinds):
    return ", ".join("%s %s" % (kind, format(count, ",")) for kind, count in sorted(kinds.items())) or "none"


def escape(text):
    return re.sub(r"([\\*`|])", r"\\\1", text).replace("_ ", "\\_ ")


def literal(text):
    return "``%s``" % text.replace("`", "'")


def plural(count, word):
    return "%s %s%s" % (format(count, ","), word, "" if count == 1 else "s")


def list_table(caption, header, rows, widths):
    lines = [".. list-table:: %s" % caption, "   :header-rows: 1", "   :widths: %s" % " ".join(map(str, widths)), ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append("   %s %s" % ("* -" if index == 0 else "  -", cell if cell != "" else ".."))
    return lines


def main(arguments):
    signoff = None
    out_path = None
    fail_on_flag = False
    paths = []
    while arguments:
        word = arguments.pop(0)
        if word == "--signoff" and arguments:
            signoff = arguments.pop(0)
        elif word == "--out" and arguments:
            out_path = arguments.pop(0)
        elif word == "--fail-on-flag":
            fail_on_flag = True
        elif word.startswith("--"):
            raise Fault("unknown option %s" % word)
        else:
            paths.append(word)
    if not paths:
        raise Fault(__doc__.strip().split("\n\n")[-1])

    sources, modes = [], {}
    for path in paths:
        source, rows = read(path)
        sources.append(source)
        mode = rows[0]["mode"]
        if mode in modes:
            raise Fault("mode %s is given twice" % mode)
        modes[mode] = rows
    databases = sorted({source.split(",")[0] for source in sources})

    exceptions = sorted((row for rows in modes.values() for row in rows if row["record"] == "exception"),
                        key=lambda row: (row["site"].split(":")[0], int(row["site"].split(":")[1]), row["mode"]))
    table, flagged, flagged_rows = [], [], 0
    for row in exceptions:
        unnamed = flags(row)
        flagged_rows += bool(unnamed)
        for kind in unnamed:
            flagged.append((row["mode"], row["site"], kind, row["kinds"][kind], row["examples"].get(kind, "?")))
        check = {"setup": "setup", "hold": "hold", "both": "setup and hold"}[row["check"]]
        table.append(["%s %s" % (row["site"], literal(row["exception"])), row["mode"], check,
                      escape(row["reason"]) or "(none)", format(int(row["endpoints"]), ","), format(int(row["either_check"]), ","),
                      kinds_text(row["kinds"]), ", ".join(unnamed) or "none"])

    out = [".. generated by flow/exception_reach.py from %s" % "; ".join(sources), ""]
    out += list_table("Endpoints reached by each exception, from %s" % ", ".join(databases),
                      ["Exception", "Mode", "Check", "Reason", "Endpoints", "Either check", "Kinds", "Not named by the reason"],
                      table, [24, 6, 7, 22, 8, 8, 16, 9])

    totals = {"own": 0, "either": 0, "distinct": 0, "timed": 0}
    summary = []
    for mode, rows in sorted(modes.items()):
        own = sum(int(row["endpoints"]) for row in rows if row["record"] == "exception")
        either = sum(int(row["either_check"]) for row in rows if row["record"] == "exception")
        reached = next(row for row in rows if row["record"] == "reached")
        timed = next(row for row in rows if row["record"] == "timed")
        count = sum(row["record"] == "exception" for row in rows)
        summary.append([mode, str(count), format(own, ","), format(either, ","), format(int(reached["endpoints"]), ","),
                        format(int(timed["endpoints"]), ",")])
        totals["own"] += own
        totals["either"] += either
        totals["distinct"] += int(reached["endpoints"])
        totals["timed"] += int(timed["endpoints"])
    summary.append(["all", "", format(totals["own"], ","), format(totals["either"], ","), format(totals["distinct"], ","),
                    format(totals["timed"], ",")])
    if signoff:
        with open(signoff) as report:
            figures = json.load(report).get("figures", {})
        if "excepted_endpoints" not in figures or "timed_endpoints" not in figures:
            raise Fault("%s has no excepted_endpoints or timed_endpoints figure" % signoff)
        summary.append(["sign-off", str(figures.get("exceptions", "")), "", format(figures["excepted_endpoints"], ","), "",
                        format(figures["timed_endpoints"], ",")])
    out += [""] + list_table("Sums over the exceptions of each mode, from %s" % ", ".join(databases),
                             ["Mode", "Exceptions", "Sum of endpoints", "Sum on either check", "Distinct endpoints",
                              "Timed endpoints"], summary, [10, 10, 12, 12, 12, 12])
    out += [""] + textwrap.wrap(
        "Endpoints are counted on the exception's own check (setup for set_max_delay and -setup, hold for "
        "set_min_delay and -hold, both otherwise). The sign-off command counts setup and hold together, as in the "
        "column on either check, and adds the counts over exceptions and modes, so an endpoint counts once for every "
        "exception and mode that reach it. Distinct endpoints are the union over the exceptions of a mode, on their "
        "own checks, added over the modes. Timed endpoints have a setup path once every exception is in force.", 100)
    if signoff and figures.get("exceptions") != len({row["site"] for row in exceptions}):
        out += [""] + textwrap.wrap(
            "The sign-off command's exception count also takes in set_case_analysis and the other exceptions that "
            "are not path exceptions.", 100)
    if flagged:
        out += ["", "Flagged, with one endpoint of each kind that the reason does not name:", ""]
        out += ["- %s %s reaches %s at %s, such as %s" % (mode, site, kind, plural(count, "endpoint"), literal(pin))
                for mode, site, kind, count, pin in flagged]
    if out_path:
        with open(out_path, "w") as report:
            report.write("\n".join(out) + "\n")
    else:
        print("\n".join(out))
        print()
    for mode, site, kind, count, pin in flagged:
        print("FLAG: %s %s reaches %s at %s (such as %s), a kind its reason does not name"
              % (mode, site, kind, plural(count, "endpoint"), pin))
    print("exception reach: %d of %d exception rows flagged" % (flagged_rows, len(exceptions)))
    if signoff and (totals["either"] != figures["excepted_endpoints"] or totals["timed"] != figures["timed_endpoints"]):
        print("exception reach: the sums differ from the sign-off figures")
    return 1 if fail_on_flag and flagged else 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv[1:]))
    except (Fault, OSError, ValueError) as error:
        print("exception reach: %s" % error, file=sys.stderr)
        sys.exit(2)
