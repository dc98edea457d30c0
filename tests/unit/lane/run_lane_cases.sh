#!/bin/sh
# Run the lane smoke cases
# Usage: run_lane_cases.sh LOG_DIR "COMMAND" CASE...
# COMMAND runs the lane testbench and takes plusargs; each case runs with steady
# and random channel timing, and the run fails unless every case passes.

log_dir=$1
command=$2
shift 2
mkdir -p "$log_dir"

passed=0
failed=0
missed=""
for case_file in "$@"; do
  name=$(basename "$case_file" .case)
  for timing in steady random; do
    random=0
    [ "$timing" = random ] && random=1
    log="$log_dir/$name.$timing.log"
    if $command +case="$case_file" +random=$random +seed=5 > "$log" 2>&1 && grep -q "lane_tb: PASS" "$log"; then
      passed=$((passed + 1))
      echo "lane $name $timing: PASS ($(grep -o 'worst lane latency [0-9]*' "$log" | sort -k4 -n | tail -1))"
    else
      failed=$((failed + 1))
      missed="$missed $name.$timing"
      echo "lane $name $timing: FAIL, see $log"
      grep -m 4 -i "error\|fail\|timed out\|not idle\|not raised\|unexpected\|expected row" "$log" | sed 's/^/  /'
    fi
  done
done

[ -n "$missed" ] && echo "missed:$missed"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
