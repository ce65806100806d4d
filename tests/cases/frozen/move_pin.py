# Bad input of the frozen pins: one pin of a final layout moved along its edge
#
#   python3 tests/cases/frozen/move_pin.py FINAL.def OUTPUT.def PIN DX_UM

import re
import sys

source_path, output_path, pin, shift = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
moved = 0
inside = False
with open(source_path) as source, open(output_path, "w") as output:
    for line in source:
        words = line.split()
        if words[:2] == ["-", pin]:
            inside = True
        elif inside and words[:1] == ["-"]:
            inside = False
        if inside:
            match = re.match(r"(\s*\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \).*)", line, re.S)
            if match:
                x = int(match.group(2)) + round(shift * 1000)
                line = f"{match.group(1)}{x} {match.group(3)}{match.group(4)}"
                moved += 1
                inside = False
        output.write(line)
if moved != 1:
    sys.exit(f"{source_path}: pin {pin} not found")
print(f"{output_path}: {pin} moved by {shift} um")
