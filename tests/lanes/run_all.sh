#!/bin/sh
set -e
cd "$(dirname "$0")/../.."

python3 model/schedule.py --check
python3 tests/lanes/test_model.py
for lanes in 2 3 4; do
  python3 tests/lanes/run_lanes.py --lanes $lanes --seed $((lanes + 20))
  python3 tests/lanes/run_lanes.py --lanes $lanes --throughput
done
python3 tests/lanes/run_lanes.py --without-dd --packet-gap 37 --free-gap 50 --seed 3
python3 tests/lanes/run_lanes.py --packet-gap 37 --seed 3 --work build/lanes/sim_r7 --pace --expect-error "PACE FAIL"
python3 tests/lanes/run_sequencer.py
python3 tests/lanes/test_schedule.py
