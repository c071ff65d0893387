#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# sim_verdict.sh  Pass or fail of a self-checking simulation log
# ------------------------------------------------------------------------------

# Arguments: name, log, exit status of the simulator, the pass line that the
# harness prints last, the prefix of its check lines, and the checks that
# must each report "ok".
if [ $# -lt 6 ]; then
  echo "usage: sim_verdict.sh NAME LOG STATUS PASS_LINE PREFIX CHECK..." >&2
  exit 2
fi
name=$1
log=$2
status=$3
pass_line=$4
prefix=$5
shift 5

problems=()

if [ ! -s "$log" ]; then
  echo "$name FAIL: no simulation log $log"
  exit 1
fi

grep -E "^($prefix |unknown |mismatch )" "$log"

if [ "$status" != "0" ]; then
  problems+=("simulator exit status $status")
fi

for check in "$@"; do
  count=$(grep -cE "^$prefix $check +ok( |$)" "$log")
  if [ "$count" -ne 1 ]; then
    problems+=("no single '$prefix $check ok' line")
  fi
done

if grep -qE "^$prefix .* FAIL( |$)" "$log"; then
  problems+=("a check line reports FAIL")
fi

pass_count=$(grep -cxF "$pass_line" "$log")
if [ "$pass_count" -ne 1 ]; then
  problems+=("no single '$pass_line' line")
fi

if [ ${#problems[@]} -gt 0 ]; then
  tail -5 "$log" | sed 's/^/  log: /'
  for problem in "${problems[@]}"; do
    echo "  $problem"
  done
  echo "$name FAIL"
  exit 1
fi
echo "$name PASS"
