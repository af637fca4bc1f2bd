#!/bin/bash
# equivalence of a placed or routed netlist with the RTL: equiv.sh BLOCK NETLIST
set -euo pipefail

block=$1
netlist=$2
root=$(pwd)

# the checker refuses paths through links and inputs in its own folder
work=$(realpath -m build/equiv/$block)
rm -rf "$work"
mkdir -p "$work/in"

libraries=$(tclsh <<'TCL'
source flow/libraries.tcl
puts [join [corner_libraries SS] " "]
TCL
)
files=$(python3 -c "import json, sys; print(' '.join(json.load(open('designs/$block.json'))['files']))")
boxes="fakeram_256x64 fakeregfile_128x64 fakeram7_64x256 fakeram7_256x32"

# reference from the RTL, without the scan outputs that only the netlist drives
gatesyn ref --top "$block" \
  $(for lib in $libraries; do echo --lib "$lib"; done) \
  $(for box in $boxes; do echo --blackbox "$box"; done) \
  --remove-port scan_out --findings "$work/in/findings.txt" -o "$work/in/ref.v" \
  $(for file in $files; do echo "$root/$file"; done) > "$work/ref.log" 2>&1

# the same port list on the netlist side
python3 - "$netlist" "$work/in/net.v" <<'PY'
import sys
text = open(sys.argv[1]).read()
head, rest = text.split(');', 1)
start = head.index('(') + 1
ports = [port.strip() for port in head[start:].split(',')]
if 'scan_out' not in ports:
    sys.exit('the netlist has no scan_out port')
ports.remove('scan_out')
rest = rest.replace(' output [7:0] scan_out;', ' wire [7:0] scan_out;', 1)
open(sys.argv[2], 'w').write(head[:start] + ',\n    '.join(ports) + ');' + rest)
PY

# x in the reference comes from constant defaults of unused case arms, so it may take any value
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$block'"
  echo "verilog_design2_top: '$block'"
  echo "liberty_files: [$(echo $libraries | sed 's/ /, /g')]"
  echo "mode: replace"
  echo "golden_x: dont_care"
  echo "coarse_cells: true"
  echo "clock: ['clk']"
  echo "constants: {scan_en: 0}"
  echo "report_json: 'report.json'"
  echo "log_file: 'equiv.log'"
} > "$work/job.yaml"

cd "$work"
status=0
timeout 1200 eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -m 1 'Verdict' run.log || true
if [ $status -ne 0 ]; then
  echo "equivalence of $netlist with the RTL of $block failed (exit $status), see $work/run.log"
  exit 1
fi
echo "equivalence of $netlist with the RTL of $block: proved"
