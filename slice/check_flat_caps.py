"""Check that the flat session keeps every parasitic capacitance of the nets at the block's pins: the
wire capacitance it gives each such net must equal the slice's D_NET total plus the block's (with
coupling, which the timer grounds)."""

import argparse
import re
import sys

TOLERANCE = 0.002  # fF: the session prints four decimals


def totals(path):
    """D_NET totals in fF by net name, the nets that list each instance pin, and those that list each
    port."""
    text = open(path).read()
    names = dict(re.findall(r"^(\*\d+) (\S+)$", text.split("*D_NET")[0], re.M))
    found = {}
    pins = {}
    ports = {}
    for block in text.split("*D_NET ")[1:]:
        head = block.split("\n", 1)[0].split()
        net = names.get(head[0], head[0])
        found[net] = float(head[1]) * 1000.0
        conn = block.split("*CONN", 1)[1].split("*CAP", 1)[0] if "*CONN" in block else ""
        for kind, node in re.findall(r"^\*([IP]) (\S+)", conn, re.M):
            if kind == "I":
                instance, _, term = node.rpartition(":")
                pins[names.get(instance, instance) + ":" + term] = net
            else:
                ports[names.get(node, node)] = net
    return found, pins, ports


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--caps", required=True, help="flat_caps.tcl's output")
    parser.add_argument("--slice-spef", required=True)
    parser.add_argument("--block-spef", required=True, help="the block's SPEF as handed off")
    parser.add_argument("--instance", default="u_rcb")
    args = parser.parse_args()
    try:
        lines = open(args.caps).read().split("\n")
        slice_totals, slice_pins, _ = totals(args.slice_spef)
        block_totals, _, block_ports = totals(args.block_spef)
    except OSError as error:
        print(f"FAIL  cannot read: {error}")
        return 1
    checked = 0
    unconnected = 0
    failures = []
    for line in lines:
        if not line or line.startswith("#"):
            continue
        found = re.fullmatch(r"pin (\S+) net (\S+) wire (-?[\d.]+)", line)
        if not found:
            print(f"FAIL  unparsed line: {line}")
            return 1
        pin, net, wire = found.group(1), found.group(2), float(found.group(3))
        outer = slice_pins.get(f"{args.instance}:{pin}")
        if outer is None:
            failures.append(f"{pin}: no D_NET in the slice")
            continue
        # A pin that drives nothing inside the block has no D_NET there
        inner = block_ports.get(pin)
        unconnected += inner is None
        expected = slice_totals[outer] + (block_totals[inner] if inner else 0.0)
        checked += 1
        if abs(wire - expected) > TOLERANCE:
            failures.append(f"{pin}: flat {wire:.4f} fF, SPEFs {expected:.4f} fF, {wire - expected:+.4f}")
    if checked == 0:
        print("FAIL  no pin checked")
        return 1
    for failure in failures[:20]:
        print(f"FAIL  capacitance {failure}")
    if len(failures) > 20:
        print(f"FAIL  capacitance ... and {len(failures) - 20} more")
    print(f"{'FLAT CAPACITANCE FAIL' if failures else 'FLAT CAPACITANCE PASS'}: {checked} pins, "
          f"{len(failures)} off by more than {TOLERANCE} fF ({unconnected} with no net inside the block)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
