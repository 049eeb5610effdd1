#!/usr/bin/env bash
# the wide-line spacing of TopMetal2 on the sealed and filled layout
set -euo pipefail
cd "$(dirname "$0")/.."

# KLayout takes a relative report path from the layout's folder
gds=$1
out=$(realpath -m "$2")
if [ ! -f "$gds" ]; then
    echo "FAIL no layout $gds"
    exit 1
fi
gds=$(realpath "$gds")
mkdir -p "$out"
rm -f "$out/wide_space.lyrdb" "$out/wide_space.log"
klayout -b -r scripts/wide_space.drc -rd input="$gds" -rd top_cell=gavdos_dfr \
    -rd report="$out/wide_space.lyrdb" > "$out/wide_space.log" 2>&1
if grep -q "^ERROR" "$out/wide_space.log" || [ ! -f "$out/wide_space.lyrdb" ]; then
    echo "FAIL KLayout stopped, see $out/wide_space.log"
    exit 1
fi

python3 - "$out" <<'PYTHON'
import re
import sys
import xml.etree.ElementTree as tree

out = sys.argv[1]
log = open(out + "/wide_space.log").read()
shapes = re.search(r"wide-line spacing: (\d+) TopMetal2 shapes, (\d+) wide, (\d+) markers", log)
if not shapes or int(shapes.group(1)) == 0:
    print(f"FAIL no TopMetal2 shapes read, see {out}/wide_space.log")
    sys.exit(1)
root = tree.parse(out + "/wide_space.lyrdb").getroot()
markers = []
for item in root.iter("item"):
    found = re.findall(r"-?\d+(?:\.\d+)?", item.findtext("values/value"))
    x = [float(v) for v in found[0::2]]
    y = [float(v) for v in found[1::2]]
    markers.append((sum(x) / len(x), sum(y) / len(y)))
if len(markers) != int(shapes.group(3)):
    print(f"FAIL {len(markers)} markers in the report, {shapes.group(3)} in the log")
    sys.exit(1)
print(f"{shapes.group(1)} TopMetal2 shapes, {shapes.group(2)} wider than 5 um")
for x, y in markers:
    print(f"FAIL TM2.bR at ({x:.2f}, {y:.2f})")
if markers:
    sys.exit(1)
print("TopMetal2 wide-line spacing: clean")
PYTHON
