root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
scripts=$root/scripts/flat_timing
flow_home=${FLOW_HOME:-/opt/orfs/flow}
slice_dir=${FLAT_SLICE_DIR:-$root/build/snoop_slice}
top_dir=${FLAT_TOP_DIR:-$root/build/bowerbird}
sources=$(mkdir -p "${FLAT_SOURCES:-$root/build/flat/sources}" && cd "${FLAT_SOURCES:-$root/build/flat/sources}" && pwd)
instances="u_slice_nw u_slice_sw u_slice_ne u_slice_se"

fail() {
  echo "FAIL $*"
  echo "$verdict_name FAIL"
  exit 1
}

# LIBERTY
# The cell lists of each corner are the platform's, as each level's flow settings select them, with
# SLVT beside LVT for the cells that the top's final stage swaps (TOP_VT_SWAP), and the macros are the
# flows' own. The slice's abstract stays out, since its netlist stands in every copy.
# In the clock gates' copies, the arcs from CLK to GCLK lose their condition on ENA and SE, because
# OpenSTA passes no edge through a gate held open by a constant and would leave its registers untimed.
prepare_liberty() {
  local corner=$1 out=$2 config list file name
  mkdir -p "$out"
  : > "$out/files.txt"
  for config in flow/snoop_slice/config.mk flow/bowerbird/config.mk; do
    list=$(cd "$root" && make --no-print-directory -f "$flow_home/Makefile" DESIGN_CONFIG="$root/$config" \
      WORK_HOME="$out/orfs" FLOW_HOME="$flow_home" ASAP7_USE_VT='LVT SLVT' \
      print-$(case $corner in slow) echo WC ;; fast) echo BC ;; esac)_NLDM_LIB_FILES print-ADDITIONAL_LIBS 2> /dev/null \
      | sed -nE 's/^[A-Z_]+: //p') || return 1
    [ -n "$list" ] || return 1
    for file in $list; do
      case $(basename "$file") in snoop_slice*) continue ;; esac
      [ -f "$file" ] || { echo "no Liberty file $file"; return 1; }
      grep -qxF "$file" "$out/files.txt" || echo "$file" >> "$out/files.txt"
    done
  done
  rm -rf "$out/orfs"
  : > "$out/liberty.txt"
  while read -r file; do
    name=$(basename "$file" .gz)
    if zgrep -q 'when : "(ENA) + (!ENA \* SE)";' "$file"; then
      zcat -f "$file" | sed 's/^ *when : "(ENA) + (!ENA \* SE)";$//' > "$out/$name"
      echo "$out/$name" >> "$out/liberty.txt"
    else
      echo "$file" >> "$out/liberty.txt"
    fi
  done < "$out/files.txt"
}

# SOURCES
# A level is routed once its flow has written the final netlist and SPEF, and placed until then.
# FLAT_STAGE names another database of both flows instead (4_cts, say). A database is written out
# from a copy, with the flow's placement estimates. The origin file records what each copy came
# from, so an unchanged level is not prepared again.
prepare_level() {
  local level=$1 dir=$2 wire_rc=$3 out=$sources/$1 origin stage database
  mkdir -p "$out"
  if [ -n "${FLAT_STAGE:-}" ]; then
    stage=$FLAT_STAGE
    database=$dir/results/$FLAT_STAGE.odb
    [ -f "$database" ] || { echo "no database $database"; return 1; }
    origin=$(stat -c '%n %s %Y' "$database")
  elif [ -f "$dir/results/6_final.v" ]; then
    stage=routed
    [ -f "$dir/results/6_final.spef" ] || { echo "$dir/results has a final netlist but no 6_final.spef"; return 1; }
    origin=$(stat -c '%n %s %Y' "$dir/results/6_final.v" "$dir/results/6_final.spef")
  elif [ -f "$dir/results/3_place.odb" ]; then
    stage=placed
    database=$dir/results/3_place.odb
    origin=$(stat -c '%n %s %Y' "$database")
  else
    echo "no final netlist and SPEF and no placed database in $dir/results"
    return 1
  fi
  if [ -f "$out/origin.txt" ] && [ "$(cat "$out/origin.txt")" = "$stage $origin" ] \
     && [ -f "$out/netlist.v" ] && [ -f "$out/parasitics.spef" ]; then
    echo "$stage" > "$out/stage.txt"
    return 0
  fi
  rm -f "$out/origin.txt" "$out/netlist.v" "$out/parasitics.spef"
  if [ $stage = routed ]; then
    cp "$dir/results/6_final.v" "$out/netlist.v" && cp "$dir/results/6_final.spef" "$out/parasitics.spef" || return 1
  else
    cp "$database" "$out/design.odb" || return 1
    PLATFORM_DIR=$flow_home/platforms/asap7 FLAT_DATABASE=$out/design.odb FLAT_WIRE_RC=$wire_rc FLAT_OUT=$out \
      FLAT_LIBERTY="$(tr '\n' ' ' < "$sources/liberty/slow/liberty.txt")" \
      timeout 1800 openroad -exit -no_init -no_splash -threads 1 "$scripts/prepare.tcl" > "$out/prepare.log" 2>&1
    local status=$?
    rm -f "$out/design.odb"
    [ $status -eq 0 ] || { grep '^FAIL' "$out/prepare.log"; echo "preparing $level ended with status $status (see $out/prepare.log)"; return 1; }
  fi
  echo "$stage $origin" > "$out/origin.txt"
  echo "$stage" > "$out/stage.txt"
}

# The stage, first file and date of a level's copy.
origin_of() {
  local stage file size date rest
  read -r stage file size date rest < "$sources/$1/origin.txt"
  echo "$stage, $(basename "$file") of $(date -d @"$date" '+%Y-%m-%d %H:%M')"
}

prepare_sources() {
  for corner in slow fast; do
    prepare_liberty $corner "$sources/liberty/$corner" || fail "cannot list the $corner Liberty files from the flow settings"
  done
  prepare_level snoop_slice "$slice_dir" "$root/flow/snoop_slice/wire_rc.tcl" || fail "snoop_slice: cannot prepare its netlist and parasitics"
  prepare_level bowerbird "$top_dir" "$root/flow/bowerbird/wire_rc.tcl" || fail "bowerbird: cannot prepare its netlist and parasitics"
  slice_stage=$(cat "$sources/snoop_slice/stage.txt")
  top_stage=$(cat "$sources/bowerbird/stage.txt")

  # The clocks are propagated only when both levels have their trees (both routed, or both from
  # FLAT_STAGE at or after the tree). Otherwise they are ideal at both, so that neither level's
  # latency is counted against the other's zero.
  clocks=ideal
  case "$slice_stage $top_stage" in
    "routed routed"|[456]_*" "[456]_*) clocks=propagated ;;
  esac
  describe="snoop_slice $(origin_of snoop_slice), bowerbird $(origin_of bowerbird), clocks $clocks"
  caveat=""
  local unrouted=""
  [ $slice_stage = routed ] || unrouted="snoop_slice"
  [ $top_stage = routed ] || unrouted="${unrouted:+$unrouted and }bowerbird"
  if [ -n "$unrouted" ]; then
    caveat="placement estimates stand in for extracted parasitics of $unrouted"
    [ $clocks = ideal ] && caveat+=", and clocks are ideal"
    caveat+=", so these are no sign-off figures"
  fi
  stamp="$(cat "$sources/snoop_slice/origin.txt" "$sources/bowerbird/origin.txt") $clocks"
}

# Runs each queued command line in the background, at most $threads at once, and waits for all.
run_queue() {
  local line
  for line in "$@"; do
    while [ "$(jobs -rp | wc -l)" -ge "$threads" ]; do wait -n; done
    bash -c "$line" &
  done
  wait
}
