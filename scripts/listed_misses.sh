#!/bin/bash
# Passes a failed floorplan check only when every FAIL line is a miss that signoff/pending lists by its key.
# Usage: listed_misses.sh LOG PENDING
set -uo pipefail
log=$1
pending=$2
declare -A keys=(["starting utilization"]="starting_utilization")

fails=$(grep -E "^FAIL " "$log" | grep -v "^FAIL check_floorplan:")
if [ -z "$fails" ]; then
  echo "ci-flow: the floorplan check failed with no FAIL line"
  exit 1
fi

status=0
while IFS= read -r line; do
  listed=0
  for text in "${!keys[@]}"; do
    if [[ $line == "FAIL $text "* ]] && grep -q "^${keys[$text]} " "$pending"; then
      listed=1
    fi
  done
  if [ $listed = 1 ]; then
    echo "ci-flow: listed miss ($pending): $line"
  else
    echo "ci-flow: unlisted miss: $line"
    status=1
  fi
done <<< "$fails"
exit $status
