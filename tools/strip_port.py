"""Copy a structural netlist with one output port of the top module turned into a plain wire."""

import re
import sys


def strip_port(port, top, text):
    header = re.compile(r"(module\s+\\?%s\s*\()(.*?)(\)\s*;)" % re.escape(top), re.S)
    match = header.search(text)
    if not match:
        raise SystemExit(f"strip_port: no module {top}")
    ports = [name.strip() for name in match.group(2).split(",")]
    if port not in ports:
        raise SystemExit(f"strip_port: {top} has no port {port}")
    kept = ", ".join(name for name in ports if name != port)
    text = text[: match.start()] + match.group(1) + kept + match.group(3) + text[match.end() :]
    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?%s\s*;)" % re.escape(port), re.M)
    text, count = declaration.subn(r"\1wire\2", text, count=1)
    if count != 1:
        raise SystemExit(f"strip_port: no output declaration of {port}")
    return text


def main():
    port, top, source, target = sys.argv[1:5]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(strip_port(port, top, text))


if __name__ == "__main__":
    main()
