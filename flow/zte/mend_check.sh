#!/usr/bin/env bash
# Stops the route mend stage on what its antenna rounds leave: any violation in the router's last report, or an
# input over the antenna limit in the rounds' log. A missing file or a log without the rounds' last line fails.
# Usage: flow/zte/mend_check.sh 5_route_drc.rpt 6_0_antenna.log
set -u
report=$1
log=$2
for file in "$report" "$log"; do
  if [ ! -f "$file" ]; then
    echo "mend check: $file is missing"
    exit 1
  fi
done
violations=$(grep -c "^violation type" "$report")
if [ "$violations" -ne 0 ]; then
  echo "mend check: $violations router violations left in $report"
  exit 1
fi
last=$(grep "^antenna rounds: " "$log" | tail -n 1)
if [ -z "$last" ]; then
  echo "mend check: no line 'antenna rounds: ...' in $log"
  exit 1
fi
if ! [[ "$last" =~ ^antenna\ rounds:\ [0-9]+\ run,\ 0\ inputs\ over\ the\ limit\ left$ ]]; then
  echo "mend check: $last ($log)"
  exit 1
fi
echo "mend check: no router violation, $last"
