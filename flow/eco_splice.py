"""Put the wiring of the touched nets, routed in the scratch session, into the
patched DEF, whose other nets keep the start's wiring."""
import argparse
import re
import sys


def net_entries(text):
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    body = text[text.index("\n", start + 1) + 1:end + 1]
    entries = {}
    order = []
    for match in re.finditer(r"^    - (\S+) .*?;\n", body, re.M | re.S):
        entries[match.group(1)] = match.group(0)
        order.append(match.group(1))
    return start, end, entries, order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--open", required=True, help="patched DEF, the touched nets without wires")
    parser.add_argument("--routed", required=True, help="DEF of the scratch session")
    parser.add_argument("--touched", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    touched = [line.strip() for line in open(args.touched) if line.strip()]
    text = open(args.open).read()
    start, end, entries, order = net_entries(text)
    _, _, routed, _ = net_entries(open(args.routed).read())

    for name in touched:
        key = re.sub(r"([\[\]])", r"\\\1", name) if name not in entries else name
        if key not in entries:
            sys.exit(f"FAIL: touched net {name} is not in {args.open}")
        if key not in routed:
            sys.exit(f"FAIL: touched net {name} is not a regular net of {args.routed}")
        if "+ ROUTED" in entries[key]:
            sys.exit(f"FAIL: touched net {name} still has wires in {args.open}")
        if "+ ROUTED" not in routed[key] and routed[key].count("(") > 2:
            sys.exit(f"FAIL: touched net {name} has no wires in {args.routed}")
        entries[key] = routed[key]

    header = text[start:text.index("\n", start + 1) + 1]
    nets = header + "".join(entries[name] for name in order)
    with open(args.out, "w") as handle:
        handle.write(text[:start] + nets + text[end:])
    print(f"eco splice: {len(touched)} nets take the scratch session's wiring, {len(order) - len(touched)} keep the start's")


if __name__ == "__main__":
    main()
