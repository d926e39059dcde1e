#!/bin/bash
set -u -o pipefail

if [ $# -lt 2 ] || [ $# -gt 5 ]; then
  echo "usage: run.sh BENCH WORK [TEST [LAST_SEED [PARALLEL_RUNS]]]"
  exit 2
fi
bench=$1
work=$2
test=${3:-workload}
first_seed=1
last_seed=${4:-40}
parallel_runs=${5:-8}

fail() {
  echo "$test seeds: FAIL, $*"
  exit 1
}

# INPUTS
[ -x "$bench" ] || fail "no bench binary $bench; run make bench first"
rm -rf "$work"
mkdir -p "$work" || fail "cannot make $work"

# RUNS
# For the workload run the command line is the one sign-off uses, with the seed added.
run_seed() {
  prlimit --fsize=50000000 --core=0 --stack=1000000000 \
    timeout 300 "$bench" +verilator+seed+1 +test="$test" +period_ns=1 +seed="$1" > "$work/seed_$1.log" 2>&1
  echo $? > "$work/seed_$1.status"
}

for seed in $(seq $first_seed $last_seed); do
  while [ "$(jobs -rp | wc -l)" -ge $parallel_runs ]; do
    wait -n
  done
  run_seed "$seed" &
done
wait

# FIGURES
# A run that fails its own checks, such as more than 64 snoops awaiting answers, gives no figure
# worth counting, so it fails the script as a missing figure does. The lowest 1000-cycle window and
# the longest stall are shown where the test reports them.
missing=""
: > "$work/figures.txt"
for seed in $(seq $first_seed $last_seed); do
  log="$work/seed_$seed.log"
  figure=$(awk '$1 == "FIGURE" && $2 == "fragments_per_kcycle" { print $3 }' "$log")
  lowest=$(awk '/^INFO lowest 1000-cycle window:/ { print $5 }' "$log")
  stall=$(awk '/^INFO longest mesh port stall in the window:/ { print $9 }' "$log")
  extra=""
  [ -z "$lowest" ] || extra="$extra, lowest window $lowest"
  [ -z "$stall" ] || extra="$extra, longest stall $stall"
  status=$(cat "$work/seed_$seed.status" 2> /dev/null || echo missing)
  if [ -z "$figure" ]; then
    missing="$missing $seed"
    echo "seed $seed: no figure (exit $status, log in $log)"
  elif [ "$status" != 0 ] || ! grep -q '^BENCH PASS' "$log"; then
    missing="$missing $seed"
    echo "seed $seed: $figure$extra, but the run failed (exit $status, log in $log)"
  else
    echo "seed $seed: $figure$extra"
    line="$seed $figure"
    [ -z "$lowest$stall" ] || line="$line ${lowest:--} ${stall:--}"
    echo "$line" >> "$work/figures.txt"
  fi
done
[ -z "$missing" ] || fail "no valid figure from seeds$missing"

# SUMMARY
awk '
  { sum += $2; count++ }
  count == 1 || $2 < lowest { lowest = $2; lowest_seed = $1 }
  $2 < 1000 { below = below (below_count ? ", " : "") sprintf("%d (%d)", $1, $2); below_count++ }
  NF > 2 && $3 != "-" && (!window_seed || $3 < window) { window = $3; window_seed = $1 }
  NF > 3 && $4 != "-" && (!stall_seed || $4 > stall) { stall = $4; stall_seed = $1 }
  END {
    printf "mean %.2f over %d seeds\n", sum / count, count
    printf "lowest %d (seed %d)\n", lowest, lowest_seed
    if (below_count) printf "seeds below 1000: %d, %s\n", below_count, below
    else print "seeds below 1000: none"
    if (window_seed) printf "lowest 1000-cycle window %d (seed %d)\n", window, window_seed
    if (stall_seed) printf "longest stall %d cycles (seed %d)\n", stall, stall_seed
  }' "$work/figures.txt"
