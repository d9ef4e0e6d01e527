#!/bin/bash
set -euo pipefail
binary=$1
build=$2
jobs=$3
first=$((16#$4))
last=$((16#$5))

# SPLIT THE RANGE OVER THE JOBS
size=$(( (last - first + jobs) / jobs ))
pids=()
for ((job = 0; job < jobs; job++)); do
  start=$((first + job * size))
  end=$((start + size - 1))
  if ((end > last)); then
    end=$last
  fi
  printf -v start_hex '%08x' "$start"
  printf -v end_hex '%08x' "$end"
  "$binary" "$start_hex" "$end_hex" > "$build/recip_$job.log" 2>&1 &
  pids+=($!)
done

# EVERY JOB MUST END RECIP PASS
status=0
for ((job = 0; job < jobs; job++)); do
  wait "${pids[$job]}" || status=1
  cat "$build/recip_$job.log"
  tail -n 1 "$build/recip_$job.log" | grep -qx "RECIP PASS" || status=1
done
if ((status != 0)); then
  echo "RECIP CHECK FAIL"
  exit 1
fi
echo "RECIP CHECK PASS"
