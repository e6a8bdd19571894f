#!/bin/bash
# Sequential comparison of a golden RTL with a netlist by eqcheck, clock gates taken as enables
# seq_run.sh WORK_DIR TOP NETLIST [NAME=VALUE ..] -- GOLDEN_RTL_FILES
set -uo pipefail

tools_dir=$(cd "$(dirname "$0")" && pwd)
work=$1
top=$2
netlist=$(realpath "$3")
shift 3
parameters=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  parameters+=(-G "$1")
  shift
done
shift
sources=()
for file in "$@"; do
  sources+=("$(realpath "$file")")
done

: "${EQUIV:=eqcheck}"
: "${EQUIV_REF:=gatesyn ref}"
: "${EQUIV_THREADS:=4}"
: "${EQUIV_VT:=RVT LVT}"
: "${EQUIV_WALL:=1800}"
: "${FLOW_HOME:?the platforms of the flow are found through FLOW_HOME, which is not set}"

command -v "${EQUIV%% *}" > /dev/null || { echo "FAIL: $EQUIV is not installed"; exit 5; }

# The checker refuses paths through a link and inputs in its own folder.
mkdir -p "$work/in"
work=$(realpath "$work")
rm -rf "$work/in"/* "$work/report.json" "$work/eqcheck.log" "$work/trace.vcd"

library_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libraries=()
for vt in $EQUIV_VT; do
  libraries+=("$library_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz")
  libraries+=("$library_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz")
  libraries+=("$library_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz")
  libraries+=("$library_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz")
  libraries+=("$library_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
libraries+=("$library_dir/fakeram7_64x256.lib")
library_options=()
for library in "${libraries[@]}"; do
  library_options+=(--lib "$library")
done

# Reference of the golden RTL, without the scan outputs
$EQUIV_REF --top "$top" "${library_options[@]}" --threads "$EQUIV_THREADS" "${parameters[@]}" \
  --remove-port scan_out --findings "$work/in/findings.txt" -o "$work/in/golden.v" "${sources[@]}" \
  > "$work/reference.log" 2>&1 || { echo "FAIL: no reference of the golden RTL, see $work/reference.log"; exit 4; }

# The netlist without the scan outputs, which become a wire of the top
awk -v top="$top" '
  !in_top && ($0 ~ "^ *module +" top " *\\(" || $0 ~ "^ *module +" top " *$") { in_top = 1; in_header = 1; header = "" }
  in_header {
    header = header $0 "\n"
    if (index($0, ");")) {
      gsub(/,[ \n]*scan_out[ \n]*\)/, ")", header)
      gsub(/,[ \n]*scan_out[ \n]*,/, ",", header)
      gsub(/\([ \n]*scan_out[ \n]*,/, "(", header)
      printf "%s", header
      in_header = 0
    }
    next
  }
  in_top && /^ *output .* scan_out *;/ { sub(/output/, "wire") }
  /^ *endmodule/ { in_top = 0 }
  { print }
' "$netlist" > "$work/in/netlist.v"

liberty=$(printf "'%s', " "${libraries[@]}")
sed -e "s|@TOP@|$top|g" -e "s|@LIBERTY@|${liberty%, }|" -e "s|@THREADS@|$EQUIV_THREADS|" -e "s|@WALL@|$EQUIV_WALL|" \
    "$tools_dir/seq_job.yaml.in" > "$work/job.yaml"

cd "$work"
start=$(date +%s)
status=0
$EQUIV --config job.yaml > run.log 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))

# Verdict, what the pass rests on, and how far the search got. The checker's exit code is the script's,
# and only 0 prints PASS.
python3 - "$status" "$seconds" <<'PYTHON'
import json
import sys

status, seconds = int(sys.argv[1]), int(sys.argv[2])
try:
    report = json.load(open("report.json"))
except (OSError, ValueError) as error:
    print(f"FAIL: the checker ended with exit {status} after {seconds} s and wrote no report ({error})")
    sys.exit(0)
print(f"checker: {report.get('verdict')} (exit {status}) after {seconds} s: {report.get('why', '')}")
for assumption in report.get("assumes", []):
    print(f"checker: assumes {assumption}")
comparison = report.get("comparison", {})
print("checker: compare points compared %s of %s" %
      (comparison.get("compare_points_compared"), comparison.get("compare_points_comparable")))
for difference in comparison.get("differences", [])[:4]:
    print(f"checker: difference at {difference.get('golden')} in frame {difference.get('frames')}")
hints = report.get("hints", "")
if hints:
    print(f"checker: hints: {hints[:300]}")
if status == 0:
    print(f"PASS: the checker proved the netlist equal to the golden RTL ({report.get('claim', '')})")
elif status == 1:
    print("FAIL: the checker found the designs different")
elif status == 2:
    print("NO ANSWER: the checker neither proved nor refuted the claim, which is not a pass")
else:
    print(f"FAIL: the checker refused the job or could not run (exit {status})")
PYTHON
exit $status
