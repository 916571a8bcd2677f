#!/bin/bash
# Four-state reset run of plr_top on Icarus: fourstate.sh BUILD_DIR "RTL FILES" "OTHER FILES"
#
# When Icarus cannot elaborate the RTL as written, the run is repeated on a copy with every whole
# unpacked-array assignment written as a loop, to show what the RTL would give. The check still fails.

build=$1
rtl=$2
others=$3
here=$(dirname "$(readlink -f "$0")")
bench=$here/plr_fourstate_tb.sv

mkdir -p "$build"

elaborate() {
  iverilog -g2012 -s plr_fourstate_tb -o "$1/sim.vvp" "$bench" $2 $others > "$1/elaborate.log" 2>&1
}

simulate() {
  timeout 120 vvp -n "$1/sim.vvp" > "$1/run.log" 2>&1
  status=$?
  test $status -eq 0 && grep '^FOURSTATE ' "$1/run.log" | tail -1 | grep -qx 'FOURSTATE PASS'
}

if elaborate "$build" "$rtl"; then
  simulate "$build"
  status=$?
  grep -v '^VCD' "$build/run.log"
  exit $status
fi

errors=$(grep -c ': error:' "$build/elaborate.log")
sorry=$(grep -c ': sorry:' "$build/elaborate.log")
echo "FOURSTATE the RTL does not elaborate in Icarus: $errors errors and $sorry sorry messages, errors at"
grep ': error:' "$build/elaborate.log" | sed 's/: error: / /' | sort -u | sed 's/^/  /'

mkdir -p "$build/unrolled"
python3 "$here/unroll_arrays.py" "$build/unrolled/rtl" $rtl 2> "$build/unrolled/unroll.log"
sed 's/^/  /' "$build/unrolled/unroll.log"
if elaborate "$build/unrolled" "$build/unrolled/rtl/*.sv"; then
  simulate "$build/unrolled"
  echo "FOURSTATE run on a copy of the RTL with those assignments unrolled, for information:"
  grep -v '^VCD' "$build/unrolled/run.log" | sed 's/^FOURSTATE /UNROLLED /; s/^/  /'
else
  echo "FOURSTATE the unrolled copy does not elaborate either:"
  grep ': error:' "$build/unrolled/elaborate.log" | sed 's/^/  /'
fi
echo "FOURSTATE FAIL"
exit 1
