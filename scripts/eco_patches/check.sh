#!/bin/bash
# Usage: check.sh SOURCE.odb RESULT.odb ECO_LOG
# The eco stage's result must hold the router's patches: all of the source's when the stage repaired
# nothing and copied it on, or as many as the stage's log counted in its own route after a repair.
set -u
source_db=$1
result_db=$2
log=$3
here=$(cd "$(dirname "$0")" && pwd)
export FLOW_COMMON=$(cd "$here/../../flow/common" && pwd)

count() {
    PATCH_DB=$1 openroad -no_init -exit "$here/count.tcl" 2>&1 | awk '/^PATCHES /{print $2}'
}

for file in "$source_db" "$result_db" "$log"; do
    [ -f "$file" ] || { echo "FAIL: $file is missing"; exit 1; }
done
result=$(count "$result_db")
[ -n "$result" ] || { echo "FAIL: the patches of $result_db could not be counted"; exit 1; }

if grep -q "nothing to repair" "$log"; then
    expected=$(count "$source_db")
    [ -n "$expected" ] || { echo "FAIL: the patches of $source_db could not be counted"; exit 1; }
    what="the routed source"
else
    expected=$(awk '/router patches in the database written/{print $2}' "$log" | tail -n 1)
    [ -n "$expected" ] || { echo "FAIL: $log names no repaired route's patch count"; exit 1; }
    what="the stage's own route"
fi

echo "eco patches: $result in the result, $expected in $what"
if [ "$result" -ne "$expected" ] || [ "$expected" -eq 0 ]; then
    echo "FAIL: the result does not hold the router's patches"
    exit 1
fi
echo "PASS"
