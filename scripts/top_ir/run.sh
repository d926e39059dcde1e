#!/bin/bash
set -u -o pipefail

if [ $# -lt 4 ]; then
  echo "usage: run.sh DATABASE WORK SIGNOFF BLOCK_SIGNOFF"
  exit 2
fi
database=$1
work=$2
signoff_run=$3
block_run=$4
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
source "$here/../bist_ir/drop.sh"

fail() {
  echo "FAIL bowerbird: $*"
  echo "TOP IR FAIL: bowerbird"
  exit 1
}

# INPUTS
command -v openroad > /dev/null || fail "no openroad on the path"
[ -f "$database" ] || fail "no database $database"
limits=$root/signoff/bowerbird.limits.toml
settings=$root/signoff/bowerbird.toml
power_list=$signoff_run/power/instances.tsv
block_report=$block_run/report.json
for file in "$limits" "$settings" "$power_list" "$block_report" "$block_run/ir/VDD.current.csv" "$block_run/ir/VSS.current.csv"; do
  [ -f "$file" ] || fail "no $file"
done
rm -rf "$work"
mkdir -p "$work"
cp "$database" "$work/design.odb" || fail "cannot copy $database"
echo "bowerbird: $database ($(date -r "$database" '+%Y-%m-%d %H:%M')), power of $power_list"

# LIMIT, MACRO AND BLOCK FIGURES
limit=$(sed -nE 's/^ir_drop_pct *= *([0-9.]+).*/\1/p' "$limits" | head -1)
[ -n "$limit" ] || fail "no ir_drop_pct in $limits"
macro_power=$(sed -nE 's/^macro_mw\.([A-Za-z0-9_]+) *= *([0-9.]+).*/\1=\2/p' "$limits" | tr '\n' ' ')
[ -n "$macro_power" ] || fail "no macro_mw in $limits"
block=$(python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); print(report["name"], report["figures"]["power_mw"])' \
  "$block_report") || fail "no power figure in $block_report"
read -r block_name block_power <<< "$block"
echo "$block_name draws $block_power mW in its own sign-off run"

# SUPPLY POINTS
awk -v shift=0 -f "$here/../bist_ir/sources.awk" "$settings" > "$work/sources.txt"
! grep -q '^UNREAD' "$work/sources.txt" || fail "cannot read line $(grep -m 1 '^UNREAD' "$work/sources.txt" | cut -d' ' -f2) of $settings"
for net in VDD VSS; do
  grep -q "^$net " "$work/sources.txt" || fail "no supply points of $net in $settings"
done

# POWER
cd "$root"
IR_DATABASE=$work/design.odb IR_WORK=$work IR_POWER_LIST=$power_list IR_MACRO_POWER="$macro_power" \
  IR_BLOCK_POWER="$block_name=$block_power" timeout 1800 openroad -exit -no_init -no_splash -threads 2 "$here/power.tcl" \
  > "$work/power.log" 2>&1
status=$?
grep -E '^(FAIL|[0-9]+ cells|Level power)' "$work/power.log"
[ $status -eq 0 ] || fail "the power session ended with status $status (see $work/power.log)"

# DROP
python3 "$here/../bist_ir/pin_current.py" "$work/block_current.txt" VDD="$block_run/ir/VDD.current.csv" \
  VSS="$block_run/ir/VSS.current.csv" || fail "no current at the block's pins"
IR_LABEL="TOP IR" IR_BLOCK_CURRENT="$block_name=$work/block_current.txt" run_drop "$work" "$limit" || fail "see $work/drop.log"
exit 0
