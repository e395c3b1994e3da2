#!/usr/bin/env python3
# ============================================================================
# remove_port.py : turn an output port of a netlist into a wire
# ============================================================================

import re
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: remove_port.py MODULE PORT NETLIST OUTPUT")
    module, port, source, target = sys.argv[1:]
    text = open(source).read()

    header = re.search(r"\bmodule\s+%s\s*\((.*?)\);" % re.escape(module), text, re.S)
    if not header:
        sys.exit("remove_port.py: module %s not found in %s" % (module, source))
    ports = [name.strip() for name in header.group(1).split(",")]
    if port not in ports:
        sys.exit("remove_port.py: %s has no port %s" % (module, port))
    kept = ", ".join(name for name in ports if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    # The declaration stays as a wire, so the nets behind the port keep a name.
    declaration = re.compile(r"\boutput\s+(wire\s+)?(\[[^\]]*\]\s*)?%s\s*;" % re.escape(port))
    text, count = declaration.subn(lambda match: "wire " + (match.group(2) or "") + port + ";", text)
    if count != 1:
        sys.exit("remove_port.py: expected one output declaration of %s, found %d" % (port, count))

    open(target, "w").write(text)


if __name__ == "__main__":
    main()
