# The drop of each rail and its verdict, for a level whose power session wrote instances.txt and
# 'Level power' to WORK/power.log. IR_LABEL names the verdict and IR_BLOCK_CURRENT gives each block
# master's current at its pins.
run_drop() {
  local work=$1 limit=$2 here
  here=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)
  if [ -n "${IR_BLOCK_CURRENT:-}" ]; then
    IR_DATABASE=$work/design.odb IR_WORK=$work timeout 1800 openroad -exit -no_init -no_splash -threads 2 "$here/taps.tcl" \
      > "$work/taps.log" 2>&1
    local tap_status=$?
    grep -E "^(FAIL|Block vias|u_[a-z_]+: )" "$work/taps.log"
    [ $tap_status -eq 0 ] || { echo "FAIL the tap session ended with status $tap_status"; return 1; }
  fi
  IR_DATABASE=$work/design.odb IR_WORK=$work IR_LIMIT=$limit IR_SOURCES=$work/sources.txt \
    timeout 1800 openroad -exit -no_init -no_splash -threads 2 "$here/drop.tcl" > "$work/drop.log" 2>&1
  local status=$?
  grep -E "^(FAIL|$IR_LABEL|[A-Z]+ fed|VDD:|VSS:)|Total power|Reading location of sources" "$work/drop.log"

  # DRAWN POWER
  # The solver drops the power of any instance that it finds no place for on the grid, without a
  # warning, so each rail must draw the level's power to 1%.
  local level_power drawn watts
  level_power=$(sed -nE 's/^Level power ([0-9.]+) mW$/\1/p' "$work/power.log")
  [ -n "$level_power" ] || { echo "FAIL no level power in $work/power.log"; return 1; }
  drawn=$(sed -nE 's/^Total power *: *([0-9.eE+-]+) W$/\1/p' "$work/drop.log")
  for watts in $drawn; do
    awk -v watts="$watts" -v level="$level_power" 'BEGIN { exit !(watts * 1e3 > 0.99 * level && watts * 1e3 < 1.01 * level) }' \
      || { echo "FAIL the solver drew $watts W on a rail, against the level's $level_power mW"; return 1; }
  done
  [ $status -eq 0 ] || { echo "FAIL the drop session ended with status $status"; return 1; }
  [ $(echo $drawn | wc -w) -eq 2 ] || { echo "FAIL the solver reported the power of $(echo $drawn | wc -w) rails, not 2"; return 1; }
  grep -q "^$IR_LABEL PASS" "$work/drop.log" || { echo "FAIL no verdict"; return 1; }
}
