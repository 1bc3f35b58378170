import re
import sys


def drop_outputs(text, top, names):
    header = re.compile(r"\bmodule\s+\\?" + re.escape(top) + r"\s*(#\s*\(.*?\)\s*)?\((.*?)\)\s*;", re.S)
    match = header.search(text)
    if not match:
        sys.exit(f"drop_outputs: no module {top}")
    body_end = text.find("endmodule", match.end())
    ports = [port.strip() for port in match.group(2).split(",")]
    kept = [port for port in ports if port not in names]
    if len(ports) - len(kept) != len(names):
        missing = sorted(set(names) - set(ports))
        sys.exit(f"drop_outputs: {top} has no port {' '.join(missing)}")

    body = text[match.end():body_end]
    for name in names:
        declaration = re.compile(r"^(\s*)output(\s+wire)?(\s*\[[^\]]+\])?\s+\\?" + re.escape(name) + r"\s*;", re.M)
        body, count = declaration.subn(lambda found: f"{found.group(1)}wire{found.group(3) or ''} {name};", body)
        if count != 1:
            sys.exit(f"drop_outputs: no single output declaration of {name}")

    head = text[:match.start()] + f"module {top}(" + ", ".join(kept) + ");"
    return head + body + text[body_end:]


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: drop_outputs.py NETLIST COPY TOP PORT..")
    source, copy, top, names = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    with open(source) as netlist:
        text = netlist.read()
    with open(copy, "w") as netlist:
        netlist.write(drop_outputs(text, top, names))


if __name__ == "__main__":
    main()
