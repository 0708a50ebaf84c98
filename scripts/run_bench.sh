#!/usr/bin/env bash
# Runs the built testbench once for each run of design.json: run_bench.sh BINARY LOG_DIR
set -euo pipefail

binary=$1
log_dir=$2
mkdir -p "$log_dir"

# Runs and the core clock period, as sign-off applies them
mapfile -t runs < <(python3 -c 'import json; [print(p) for p in json.load(open("design.json"))["bench"]["plusargs"]]')
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

passed=0
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  log=$log_dir/$name.log
  status=0
  # shellcheck disable=SC2086
  "$binary" $run "+period_ns=$period" > "$log" 2>&1 || status=$?
  if [ "$status" -eq 0 ] && [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" "$log"; then
    passed=$((passed + 1))
    echo "pass  $name"
  else
    failed=$((failed + 1))
    echo "FAIL  $name (exit $status, see $log)"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
