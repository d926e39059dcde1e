#!/bin/bash
set -u -o pipefail

if [ $# -lt 3 ]; then
  echo "usage: run.sh LEVEL DATABASE WORK [BLOCK_WORK]"
  exit 2
fi
level=$1
database=$2
work=$3
block_work=${4:-}
here=$(cd "$(dirname "$0")" && pwd)
source "$here/drop.sh"
root=$(cd "$here/../.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
libraries=$flow_home/platforms/asap7/lib/NLDM

fail() {
  echo "FAIL $level: $*"
  echo "BIST IR FAIL: $level"
  exit 1
}

# INPUTS
command -v openroad > /dev/null || fail "no openroad on the path"
[ -f "$database" ] || fail "no database $database"
limits=$root/signoff/$level.limits.toml
settings=$root/signoff/$level.toml
sdc=$root/constraints/$level/bist.sdc
for file in "$limits" "$settings" "$sdc"; do
  [ -f "$file" ] || fail "no $file"
done
rm -rf "$work"
mkdir -p "$work"
cp "$database" "$work/design.odb" || fail "cannot copy $database"
spef=${database%.odb}.spef
[ -f "$spef" ] && cp "$spef" "$work/design.spef"
echo "$level: $database ($(date -r "$database" '+%Y-%m-%d %H:%M'))"

# LIMIT AND MACRO FIGURES
# Both come from the level's locked limits, the figures being those that sign-off adds to each macro.
limit=$(sed -nE 's/^ir_drop_pct *= *([0-9.]+).*/\1/p' "$limits" | head -1)
[ -n "$limit" ] || fail "no ir_drop_pct in $limits"
macro_power=$(sed -nE 's/^macro_mw\.([A-Za-z0-9_]+) *= *([0-9.]+).*/\1=\2/p' "$limits" | tr '\n' ' ')
[ -n "$macro_power" ] || fail "no macro_mw in $limits"

# LIBERTY
# Power is read at the typical corner, as sign-off reads it.
liberty=()
for file in $libraries/asap7sc7p5t_{AO,OA,SIMPLE,INVBUF}_{LVT,RVT,SLVT}_TT_nldm_*.lib.gz \
  $libraries/asap7sc7p5t_SEQ_{LVT,RVT,SLVT}_TT_nldm_220123.lib; do
  [ -f "$file" ] || fail "no Liberty file $file"
  liberty+=("$file")
done
for entry in $macro_power; do
  file=$libraries/${entry%%=*}.lib
  [ -f "$file" ] || fail "no Liberty file $file"
  liberty+=("$file")
done

# SUPPLY POINTS
# A level whose sign-off settings give supply points (its bumps, as ["LAYER", x, y] under sources.VDD
# and sources.VSS) is fed there and not over its pins. Every line of such a list must be read whole.
# The bad case moves every point by IR_SOURCE_SHIFT um in x.
source_shift=${IR_SOURCE_SHIFT:-0}
awk -v shift="$source_shift" -f "$here/sources.awk" "$settings" > "$work/sources.txt"
unread=$(grep -m 1 '^UNREAD' "$work/sources.txt")
[ -z "$unread" ] || fail "cannot read line $(echo "$unread" | cut -d' ' -f2) of $settings"
if [ -s "$work/sources.txt" ]; then
  for net in $(cut -d' ' -f1 "$work/sources.txt" | sort -u); do
    echo "$net has $(grep -c "^$net " "$work/sources.txt") supply points in $settings (shift $source_shift um)"
  done
fi

# BLOCKS
# A hardened block draws the BIST power that its own run measured.
block_power=
if [ -n "$block_work" ]; then
  [ -f "$block_work/power.txt" ] || fail "no block result $block_work/power.txt; run the block's check first"
  block_power=$(cat "$block_work/power.txt")
fi

# POWER
cd "$root"
IR_DATABASE=$work/design.odb IR_SPEF=$work/design.spef IR_SDC=$sdc IR_WORK=$work \
  IR_LIBERTY="${liberty[*]}" IR_MACRO_POWER="$macro_power" IR_BLOCK_POWER="$block_power" \
  timeout 1800 openroad -exit -no_init -no_splash -threads 2 "$here/power.tcl" > "$work/power.log" 2>&1
status=$?
grep -E '^(FAIL|[0-9]+ macros|[0-9]+ blocks|Level power)' "$work/power.log"
[ $status -eq 0 ] || fail "the power session ended with status $status (see $work/power.log)"

# BLOCK CURRENT
# A hardened block's current enters the top at the block's pins as its own run spread it.
block_current=
if [ -n "$block_work" ]; then
  python3 "$here/pin_current.py" "$work/block_current.txt" VDD="$block_work/VDD.current.csv" VSS="$block_work/VSS.current.csv" \
    || fail "no current at the block's pins"
  block_current=$(sed -E 's/=.*//' "$block_work/power.txt")=$work/block_current.txt
fi

# DROP
IR_LABEL="BIST IR" IR_BLOCK_CURRENT="$block_current" run_drop "$work" "$limit" || fail "see $work/drop.log"
exit 0
