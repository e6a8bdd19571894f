#!/bin/sh
# Fault case of flow/report_leakage.py: a master in no Liberty file must make the report fail

set -u

if [ $# -lt 1 ]; then
  echo "usage: $0 NETLIST [REPORT OPTIONS]" >&2
  exit 1
fi
netlist=$1
shift
report="$(dirname "$0")/../../flow/report_leakage.py"

scratch=$(mktemp -d) || exit 1
trap 'rm -rf "$scratch"' EXIT

# Rename the master of the first standard-cell instance
awk '!renamed && sub(/^[ \t]*[A-Za-z0-9_]+_ASAP7_75t_[A-Z]+[ \t]/, " NOSUCHCELL_ASAP7_75t_SL ") {
       renamed = 1
     }
     { print }' "$netlist" > "$scratch/faulty.v" || exit 1
if ! grep -q '^ NOSUCHCELL_ASAP7_75t_SL ' "$scratch/faulty.v"; then
  echo "FAIL no standard-cell instance to rename in $netlist"
  exit 1
fi

python3 "$report" --netlist "$scratch/faulty.v" "$@" > "$scratch/report.txt"
status=$?
if [ "$status" -ne 0 ] && grep -q '^FAIL .*NOSUCHCELL_ASAP7_75t_SL' "$scratch/report.txt"; then
  echo "PASS the report failed on the renamed master: $(grep '^FAIL' "$scratch/report.txt" | head -n 1)"
  exit 0
fi
sed 's/^/  /' "$scratch/report.txt"
echo "FAIL the report exited $status without a FAIL line for NOSUCHCELL_ASAP7_75t_SL"
exit 1
