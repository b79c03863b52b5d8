"""Turn output ports of a flat structural netlist into plain wires.

Reads the netlist on standard input and writes it to standard output; the
arguments name the ports. Used to compare a layout netlist with scan
stitched against a reference that has no scan outputs.
"""
import re
import sys


def main():
    ports = set(sys.argv[1:])
    text = sys.stdin.read()
    head, _, body = text.partition(");")
    for port in ports:
        head, count = re.subn(r"(\(|,)\s*\\?%s\s*(?=,|$)" % re.escape(port), r"\1", head, flags=re.S)
        if not count:
            sys.exit("port %s is not in the module header" % port)
        body, count = re.subn(r"^(\s*)output(\s+(\[[^]]*\]\s*)?%s\s*;)" % re.escape(port), r"\1wire\2",
                              body, count=1, flags=re.M)
        if not count:
            sys.exit("port %s has no output declaration" % port)
    head = re.sub(r"\(\s*,", "(", head)
    head = re.sub(r",\s*,", ",", head)
    sys.stdout.write(head + ");" + body)


if __name__ == "__main__":
    main()
