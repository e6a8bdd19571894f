#!/bin/bash
# Sequential proof of one RTL against another with Yosys and ABC, every clock gate taken as its enable
# prove.sh WORK_DIR QUEUE_DEPTH "GOLDEN_FILES" "REVISED_FILES"
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
work=$1
queue_depth=$2
golden_files=$3
revised_files=$4
: "${SEQ_THREADS:=4}"
: "${SEQ_PDR_SECONDS:=1500}"

# ABC can stall under a long TMPDIR where TERM is unset or dumb, so it takes the system's default.
unset TMPDIR
[ "${TERM:-dumb}" = dumb ] && export TERM=xterm

mkdir -p "$work"
rm -f "$work"/*.il "$work"/*.aig "$work"/*.log

fail() {
  echo "FAIL: $*"
  exit 1
}

stamp() {
  echo "$(date +%T) $*"
}

# Elaboration of each design, flattened, with plain flip-flops only
for side in golden revised; do
  if [ $side = golden ]; then files=$golden_files; else files=$revised_files; fi
  stamp "reading the $side design"
  yosys -q -l "$work/read_$side.log" -p "
    read_verilog -sv $here/cells.v
    read_slang -j $SEQ_THREADS --ignore-assertions --top larkana_uoc -G QUEUE_DEPTH=$queue_depth $files
    hierarchy -top larkana_uoc
    proc
    setundef -zero
    flatten
    memory
    opt_clean
    delete t:\$scopeinfo
    dffunmap
    opt_clean
    write_rtlil $work/read_$side.il" > /dev/null || fail "the $side design did not elaborate, see $work/read_$side.log"

  SEQ_IN=$work/read_$side.il SEQ_OUT=$work/$side.il SEQ_NAME=$side SEQ_CLOCK=clk SEQ_HOLD=scan_en \
    yosys -q -l "$work/prepare_$side.log" -y "$here/seq_prepare.py" > "$work/prepare_$side.out" 2>&1
  grep -q "^FAIL" "$work/prepare_$side.out" && fail "$(grep -m 1 '^FAIL' "$work/prepare_$side.out" | cut -c7-)"
  grep -q "clock gates" "$work/prepare_$side.out" || fail "the $side design was not prepared, see $work/prepare_$side.log"
  stamp "$(grep "clock gates" "$work/prepare_$side.out")"
done

# Miter of every output, as an AIG from a common state of all zeros
stamp "building the miter"
yosys -q -l "$work/miter.log" -p "
  read_rtlil $work/golden.il
  read_rtlil $work/revised.il
  miter -equiv -flatten golden revised miter
  hierarchy -top miter
  delete t:\$scopeinfo
  setundef -zero -init
  techmap
  opt -fast -nodffe -nosdff
  dffunmap
  aigmap
  opt_clean
  setundef -zero -init
  stat
  write_aiger -miter -map $work/miter.aim $work/miter.aig" > /dev/null 2>&1 || fail "no miter, see $work/miter.log"
outputs=$(grep -c "^output" "$work/miter.aim")
[ "$outputs" -eq 1 ] || fail "the miter has $outputs outputs, expected one"

# Register correspondence, then PDR on what is left
stamp "proving"
timeout $((SEQ_PDR_SECONDS + 600)) yosys-abc -c "read_aiger $work/miter.aig; strash; print_stats; &get -n; &scorr; \
  &put; print_stats; pdr -v -T $SEQ_PDR_SECONDS" > "$work/abc.log" 2>&1
status=$?
sed 's/\x1b\[[0-9;]*m//g' "$work/abc.log" | grep -E "i/o =|Property proved|asserted|^Invariant|[Tt]imeout|undecided"
frames=$(grep -E "^ *[0-9]+ :" "$work/abc.log" | tail -n 1 | awk '{print $1}')
if grep -q "^Property proved" "$work/abc.log"; then
  echo "PASS: ABC proved that every output and every macro pin of the two designs agree in every cycle"
  exit 0
fi
if grep -q "asserted in frame" "$work/abc.log"; then
  fail "the designs differ: $(grep -m 1 'asserted in frame' "$work/abc.log")"
fi
[ $status -eq 124 ] && fail "ABC ran out of time in PDR frame ${frames:-0}, see $work/abc.log"
fail "ABC gave no answer (status $status) in PDR frame ${frames:-0}, see $work/abc.log"
