#!/usr/bin/env bash
# One variant of the gating trial: a clone of this checkout's commit in FOLDER/src with the named patches applied
# (from this folder, in the order given), built through the clock tree and global route, then weighed with the
# idle check's two windows at the typical corner on the global routes' parasitics.
# Usage: run.sh FOLDER LEVEL THREADS [PATCH...]
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
folder=$1
level=$2
threads=$3
shift 3

# SOURCES
rm -rf "$folder/src"
mkdir -p "$folder/build"
git clone -q "$repo" "$folder/src"
git -C "$folder/src" checkout -q "$(git -C "$repo" rev-parse HEAD)"
ln -s "$folder/build" "$folder/src/build"
for patch in "$@"; do
    git -C "$folder/src" apply "$here/$patch"
    echo "patch $patch"
done
cd "$folder/src"
options=(LEVEL="$level" JOBS="$threads" PNR_THREADS="$threads" ROUTE_THREADS="$threads" CHECKS_THREADS="$threads")
pnr=build/pnr
[ "$level" = icr ] || pnr=build/$level/pnr

# LAYOUT
make "${options[@]}" synth
make "${options[@]}" place
make "${options[@]}" global-route
grep -h -E '^(REGION|ROUTE|GATING|BRANCH|BALANCE)' "$pnr/logs/6_cts.log" "$pnr/logs/7_global_route.log" || true
cat "$pnr/7_global_route.timing.txt"

# POWER
spef=$(ls "$pnr"/7_global_route*.spef | grep -m 1 slow || ls "$pnr"/7_global_route*.spef | head -n 1)
checks=(CHECKS_STAGE=7_global_route CHECKS_SPEF="$spef")
checks_dir=build/checks
[ "$level" = icr ] || checks_dir=build/$level/checks

# A variant over the idle limit is still weighed: only a FAIL with its figures lets the run go on.
make "${options[@]}" "${checks[@]}" idle-power || grep -q '^FAIL idle_power: idle [0-9.]* mW is' "$checks_dir/power/power.log"
make "${options[@]}" "${checks[@]}" gate-fit
top=$(python3 -c "import json; print(json.load(open('$( [ "$level" = icr ] && echo design.json || echo designs/$level.json )'))['top'])")
python3 "$here/clock_split.py" "$pnr/7_global_route.v" --top "$top" --figures "$checks_dir/gate_fit/typ.txt" \
    --label "$(basename "$folder")"
