#!/bin/sh
# Bench runs with two adder lanes per bank, on a copy of the top with that default
set -e
root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/tb/two_lanes
mkdir -p "$out"
cd "$root"

sed 's/parameter int ADDER_LANES = 4/parameter int ADDER_LANES = 2/' rtl/rcb.sv > "$out/rcb.sv"
if ! grep -q 'parameter int ADDER_LANES = 2' "$out/rcb.sv"; then
  echo "rtl/rcb.sv has no default ADDER_LANES = 4 to change" >&2
  exit 1
fi

# Design and bench files of design.json, with the copied top and the simulation models
python3 - "$out" <<'EOF' > "$out/files.f"
import json, sys
design = json.load(open("design.json"))
for name in design["files"]:
    print(sys.argv[1] + "/rcb.sv" if name == "rtl/rcb.sv" else name)
for name in ["macros/fakeregfile_128x64.sv", "macros/fakeregfile_64x64.sv", "sim/cells/ICGx1_ASAP7_75t_L.sv"]:
    print(name)
for name in design["bench"]["files"]:
    print(name)
EOF
python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > "$out/runs"

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-ZERODLY \
  --x-initial unique --x-assign unique --build-jobs 3 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  -Itb -f "$out/files.f" --top-module rcb_tb -Mdir "$out/obj" > "$out/build.log" 2>&1

# The replayed case was written for four lanes, so it is left out here
failed=0
while read -r run; do
  case "$run" in
    *test=vectors*) echo "skipped  $run"; continue ;;
  esac
  name=$(echo "$run" | tr -c 'a-z0-9=\n' '_')
  "$out/obj/Vrcb_tb" +verilator+seed+1 $run +adder_lanes=2 +period_ns=1.176 > "$out/$name.log" 2>&1 || true
  if [ "$(grep -v '^- ' "$out/$name.log" | grep -v '^FIGURE' | tail -1)" = "BENCH PASS" ]; then
    echo "pass     $run"
  else
    echo "FAIL     $run"
    failed=1
  fi
  grep '^FIGURE' "$out/$name.log" || true
done < "$out/runs"
exit $failed
