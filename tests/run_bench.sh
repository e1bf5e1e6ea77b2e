#!/bin/sh
# Run testbench runs side by side and report each one's verdict and time.
# Usage: run_bench.sh LOG_DIR JOBS "COMMAND" NAME:SEED ...
set -u
log_dir=$1
jobs=$2
command=$3
shift 3
mkdir -p "$log_dir"

for run in "$@"; do
  echo "$run"
done | xargs -P "$jobs" -I RUN sh -c '
  name=${1%%:*}
  seed=${1#*:}
  start=$(date +%s.%N)
  $2 +test=$name +seed=$seed +period_ns=12.35 > "$3/$name.log" 2>&1
  echo "$? $(date +%s.%N) $start" > "$3/$name.time"
' run RUN "$command" "$log_dir"

failed=0
total=0
for run in "$@"; do
  name=${run%%:*}
  log="$log_dir/$name.log"
  seconds=$(awk '{printf "%.1f", $2 - $3}' "$log_dir/$name.time")
  total=$(awk -v a="$total" -v b="$seconds" 'BEGIN {printf "%.1f", a + b}')
  status=$(cut -d' ' -f1 "$log_dir/$name.time")
  # the bench's verdict; simulators may add closing lines and warnings after it
  last=$(grep -E '^BENCH ' "$log" | tail -1)
  if [ "$status" = 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    verdict=pass
  else
    verdict=FAIL
    failed=1
  fi
  printf '%-12s %-5s %6s s  %s\n' "$name" "$verdict" "$seconds" "${last:-no verdict}"
done
echo "total run time $total s"
exit $failed
