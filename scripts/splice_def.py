"""Splice the nets of a metal-only change into the DEF that it was made on.

Usage: splice_def.py BASE.def ROUTED.def NETS.txt OUT.def

Every section of BASE.def is kept as it is, apart from NETS: there the nets named in
NETS.txt take their entries (connections and wiring) from ROUTED.def, and nets that only
ROUTED.def has are added at the end. Every other net keeps its text from BASE.def.
"""
import re
import sys


def split_def(path):
    """Text before NETS, the entries of NETS by name in order, and the text after."""
    text = open(path).read()
    match = re.search(r"^NETS (\d+) ;\n", text, re.M)
    end = text.index("\nEND NETS", match.end())
    head, body, tail = text[:match.start()], text[match.end():end + 1], text[end + 1:]
    entries = {}
    order = []
    for entry in re.split(r"^(?=\s*- )", body, flags=re.M):
        if not entry.strip():
            continue
        name = entry.split()[1]
        if name in entries:
            sys.exit(f"splice: net {name} twice in {path}")
        if not entry.rstrip().endswith(";"):
            sys.exit(f"splice: net {name} in {path} does not end with ';'")
        entries[name] = entry
        order.append(name)
    if len(order) != int(match.group(1)):
        sys.exit(f"splice: {path} says {match.group(1)} nets and holds {len(order)}")
    return head, entries, order, tail


def via_names(text):
    section = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", text, re.M | re.S)
    return set(re.findall(r"^\s*- (\S+)", section.group(1), re.M)) if section else set()


def main():
    base_path, routed_path, nets_path, out_path = sys.argv[1:5]
    head, base, base_order, tail = split_def(base_path)
    routed_head, routed, routed_order, _ = split_def(routed_path)
    changed = [line.strip() for line in open(nets_path) if line.strip()]

    # The change may use only vias that the base DEF or the technology defines.
    base_vias = via_names(head)
    if via_names(routed_head) - base_vias:
        sys.exit(f"splice: new vias {sorted(via_names(routed_head) - base_vias)}")

    missing = [name for name in changed if name not in routed]
    if missing:
        sys.exit(f"splice: changed nets missing from {routed_path}: {missing[:5]}")
    new_nets = [name for name in routed_order if name not in base]
    unlisted = [name for name in new_nets if name not in changed]
    if unlisted:
        sys.exit(f"splice: nets new in {routed_path} but not listed: {unlisted[:5]}")

    changed_set = set(changed)
    entries = [routed[name] if name in changed_set else base[name] for name in base_order]
    entries += [routed[name] for name in new_nets]
    with open(out_path, "w") as out:
        out.write(head)
        out.write(f"NETS {len(entries)} ;\n")
        out.write("".join(entries))
        out.write(tail)
    kept = len(base_order) - len(changed_set & set(base_order))
    print(f"splice: {len(changed_set & set(base_order))} nets rewired, {len(new_nets)} new, {kept} kept as they were")


if __name__ == "__main__":
    main()
