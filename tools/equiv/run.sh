#!/bin/bash
# Proves a netlist equal to the RTL with eqcheck, scan held off.
# run.sh WORK_DIR TOP NETLIST STAGES_DIR [NAME=VALUE ..] -- RTL_FILES
set -euo pipefail

tools_dir=$(cd "$(dirname "$0")" && pwd)
work=$1
top=$2
netlist=$(realpath "$3")
stages=$4
shift 4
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
: "${EQUIV_WALL:=3600}"
: "${FLOW_HOME:=/opt/orfs/flow}"

# The checker refuses paths through a link and inputs in its own folder, so it runs in the real folder and
# its inputs lie one folder below.
mkdir -p "$work/in"
work=$(realpath "$work")
rm -rf "$work/in"/* "$work/report.json" "$work/eqcheck.log"

# Libraries as in synthesis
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

# Reference without the scan outputs, which the RTL ties low and the chains drive
$EQUIV_REF --top "$top" "${library_options[@]}" --threads "$EQUIV_THREADS" "${parameters[@]}" \
  --remove-port scan_out --findings "$work/in/findings.txt" -o "$work/in/reference.v" "${sources[@]}" \
  > "$work/reference.log" 2>&1

# The netlist without the scan outputs: the port becomes a plain wire of the top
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

# golden_x is dont_care only where the reference leaves values open
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)[[:space:]]' "$work/in/findings.txt"; then
  golden_x=dont_care
fi

hints=""
if [ -d "$stages" ]; then
  cp -r "$stages" "$work/in/stages"
  hints="'in/stages'"
fi
liberty=$(printf "'%s', " "${libraries[@]}")
sed -e "s|@TOP@|$top|g" -e "s|@LIBERTY@|${liberty%, }|" -e "s|@HINTS@|$hints|" \
    -e "s|@THREADS@|$EQUIV_THREADS|" -e "s|@WALL@|$EQUIV_WALL|" -e "s|@GOLDEN_X@|$golden_x|" \
    "$tools_dir/job.yaml.in" > "$work/job.yaml"

cd "$work"
status=0
$EQUIV --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
exit $status
