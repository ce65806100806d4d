"""The block's parasitics for the flat session, with every coupling capacitance put to ground at the
net's own node.

The timer grounds coupling capacitances itself when it reads a SPEF. Read under the block instance
(read_spef -path), it loses those that touch a node named after a block port: at the grade B0's
l2_req_data[107] these are 1.2 fF of the 3.6 fF that the model gives the pin. Grounded here, at the node
of the net whose D_NET lists them, they are all kept. Ground capacitances and resistances are copied
as they stand, and each net keeps its total."""

import argparse
import re
import sys


def ground(text):
    """The SPEF with each coupling capacitance grounded, and the count of those grounded."""
    names = dict(re.findall(r"^(\*\d+) (\S+)$", text.split("*D_NET")[0], re.M))
    head, *nets = re.split(r"(?m)^(?=\*D_NET )", text)
    out = [head]
    grounded = 0
    for net in nets:
        first = net.split("\n", 1)[0].split()
        if len(first) != 3:
            raise ValueError(f"unparsed D_NET line: {net.split(chr(10), 1)[0]}")
        own = first[1]
        own_names = {own, names.get(own, own)}
        lines = net.split("\n")
        conn = set()
        section = None
        result = []
        for line in lines:
            if line.startswith("*"):
                word = line.split()[0]
                if word in ("*CONN", "*CAP", "*RES", "*END", "*D_NET"):
                    section = word
                elif section == "*CONN" and word in ("*I", "*P"):
                    conn.add(line.split()[1])
                if word not in ("*I", "*P") or section != "*CONN":
                    result.append(line)
                    continue
            parts = line.split()
            if section == "*CAP" and len(parts) == 4:
                a, b = parts[1], parts[2]
                mine = [node for node in (a, b) if node in conn or node.split(":")[0] in own_names]
                if not mine:
                    raise ValueError(f"net {own}: coupling {a} {b} touches none of its nodes")
                result.append(f"{parts[0]} {mine[0]} {parts[3]}")
                grounded += 1
                continue
            result.append(line)
        out.append("\n".join(result))
    return "".join(out), grounded


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--spef", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    try:
        text = open(args.spef).read()
        result, grounded = ground(text)
    except (OSError, ValueError) as error:
        print(f"FAIL  {error}")
        return 1
    if "*D_NET" not in text:
        print(f"FAIL  {args.spef} holds no D_NET")
        return 1
    with open(args.output, "w") as output:
        output.write(result)
    print(f"ground_couplings: {grounded} coupling capacitances grounded")
    return 0


if __name__ == "__main__":
    sys.exit(main())
