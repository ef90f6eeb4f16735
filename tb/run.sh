#!/usr/bin/env bash
# Runs every bench run with one simulator: tb/run.sh LOG_DIR COMMAND [ARGUMENTS...]
# Each run's plusargs follow the command, then +period_ns as sign-off appends it. A run passes when it
# exits with 0 and its last line, after the simulator's own closing report, is BENCH PASS.
set -u

runs=${BENCH_RUNS:-"case=workload case=absent case=reload case=saturation case=jump case=config test=late_race test=readback_stall test=reset_core test=reset_rx test=reset_min"}
period=${BENCH_PERIOD_NS:-6.25}
log_dir=$1
shift
mkdir -p "$log_dir"

failed=0
total=0
printf '%-22s %-6s %8s  %s\n' run result seconds figures
for run in $runs; do
  plusargs=()
  for word in ${run//,/ }; do plusargs+=("+$word"); done
  log=$log_dir/${run//[=,]/_}.log
  start=$(date +%s%N)
  "$@" "${plusargs[@]}" "+period_ns=$period" > "$log" 2>&1
  status=$?
  elapsed=$(( $(date +%s%N) - start ))
  total=$(( total + elapsed ))

  # Verilator closes with report lines that start with "- "
  last=$(grep -v -E '^- |^$' "$log" | tail -n 1)
  figures=$(grep -h '^FIGURE' "$log" | sed 's/^FIGURE //' | tr '\n' ' ')
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|ERROR:' "$log"; then
    result=PASS
  else
    result=FAIL
    failed=$(( failed + 1 ))
  fi
  printf '%-22s %-6s %8.2f  %s\n' "$run" "$result" "$(echo "$elapsed / 1000000000" | bc -l)" "$figures"
done
printf '%-22s %-6s %8.2f\n' total "$([ $failed -eq 0 ] && echo PASS || echo FAIL)" "$(echo "$total / 1000000000" | bc -l)"
[ "$failed" -eq 0 ]
