# Outline, rows, macros and pins of a final layout, as the start of a
# [frozen] check
#
#   python3 scripts/frozen_reference.py FINAL.def OUTPUT.def "TITLE" MACRO...

import sys

KEPT_HEADER = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA")


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: frozen_reference.py FINAL.def OUTPUT.def TITLE MACRO...")
    source_path, output_path, title = sys.argv[1:4]
    macro_masters = set(sys.argv[4:])

    header = []
    rows = []
    pins = []
    macros = []
    section = None
    with open(source_path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in KEPT_HEADER:
                    header.append(line.rstrip())
                elif words[0] == "ROW":
                    rows.append(line.rstrip())
                elif words[0] == "PINS":
                    section = "PINS"
                elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS"):
                    section = words[0]
            elif words[:2] == ["END", section]:
                section = None
            elif section == "PINS":
                pins.append(line.rstrip())
            elif section == "COMPONENTS" and words[0] == "-" and words[2] in macro_masters:
                macros.append(line.rstrip())

    firsts = [line.split() for line in pins if line.lstrip().startswith("- ")]
    names = [words[1] for words in firsts]
    nets = [words[4] for words in firsts]
    supplies = {words[4]: words[words.index("USE") + 1] for words in firsts if "SPECIAL" in words}
    if len(header) != len(KEPT_HEADER) or not rows or not names or len(nets) != len(names) or not macros:
        sys.exit(f"{source_path}: header, rows, macros or pins not found")
    if any(not line.endswith(";") for line in macros):
        sys.exit(f"{source_path}: a macro's entry spans several lines")

    with open(output_path, "w") as output:
        output.write(f"# {title}\n")
        output.write("# Written by scripts/frozen_reference.py: outline, rows, macros and pins only.\n")
        output.write("\n".join(header) + "\n")
        output.write("\n".join(rows) + "\n")
        output.write(f"COMPONENTS {len(macros)} ;\n")
        output.write("\n".join(macros) + "\n")
        output.write("END COMPONENTS\n")
        output.write(f"PINS {len(names)} ;\n")
        output.write("\n".join(pins) + "\n")
        output.write("END PINS\n")
        output.write(f"SPECIALNETS {len(supplies)} ;\n")
        for net, use in supplies.items():
            output.write(f"- {net} ( PIN {net} ) + USE {use} ;\n")
        output.write("END SPECIALNETS\n")
        signals = [net for net in dict.fromkeys(nets) if net not in supplies]
        output.write(f"NETS {len(signals)} ;\n")
        for net in signals:
            connected = " ".join(f"( PIN {name} )" for name, pin_net in zip(names, nets) if pin_net == net)
            output.write(f"- {net} {connected} ;\n")
        output.write("END NETS\n")
        output.write("END DESIGN\n")
    print(f"{output_path}: {len(rows)} rows, {len(macros)} macros, {len(names)} pins")


main()
