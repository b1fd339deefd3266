#!/bin/bash
# Landing checks: bench, mutants and coverage at both levels, the flow at full size, early sign-off on the
# placed designs, the floorplan rules, the project's own checks, flow slack and overflow against
# the open items, and the sign-off's equivalence checks
set -u
cd "$(dirname "$0")/.."

REV=${REV:-base}
JOBS=${JOBS:-8}
FUNCTION_JOBS=${FUNCTION_JOBS:-6}
LOGS=build/ci
mkdir -p "$LOGS"

passed=0
failed=0
failures=()

# step NAME COMMAND...: runs one check, keeps its log, and counts it
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" > "$LOGS/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "pass $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $LOGS/$name.log:"
    tail -n 30 "$LOGS/$name.log" | sed 's/^/  /'
  fi
}

# Beside the flow: the step runs in the background, and collect counts it once it ends
background() {
  local name=$1
  shift
  echo "== $name (beside the flow): $*"
  ( SIGNOFF_JOBS=$FUNCTION_JOBS; start=$SECONDS; "$@" > "$LOGS/$name.background.log" 2>&1; echo "$? $((SECONDS - start))" > "$LOGS/$name.status" ) &
}

collect() {
  local name=$1
  step "$name" collect_status "$name"
}

collect_status() {
  local name=$1
  while [ ! -f "$LOGS/$name.status" ]; do
    sleep 10
  done
  read -r status seconds < "$LOGS/$name.status"
  cat "$LOGS/$name.background.log"
  echo "ran $seconds s beside the flow, exit $status"
  return "$status"
}

# signoff_only LEVEL WHAT CHECKS [EXTRA...]: a partial sign-off run in a folder of its own
signoff_only() {
  local level=$1 what=$2 checks=$3
  shift 3
  signoff run "signoff/$level.toml" -D rev="$REV" -j "${SIGNOFF_JOBS:-$JOBS}" --only "$checks" \
    --out "build/signoff/ci-$level-$what" "$@"
}

signoff_early() {
  local level=$1 database=$2
  signoff run "signoff/$level.toml" -D rev="$REV" -j "$JOBS" --early "$database" \
    --out "build/signoff/ci-$level-early"
}

command -v signoff > /dev/null || { echo "signoff is not installed"; echo "0 passed, 1 failed"; exit 1; }

# Function: bench at each level, and coverage since RTL freeze; the mutants draw over every module from the top,
# where each bank is tested as it stands. The top's run takes about 40 minutes, most of it mutants, so it
# runs beside the flow on cores of its own.
rm -f "$LOGS"/*.status
step bench-kvf_bank signoff_only kvf_bank function lock,design,bench,coverage
background bench-kvf_top signoff_only kvf_top function lock,design,bench,mutants,coverage

# Four-state simulation: no control output unknown after reset
step reset-check make reset-check

# Flow at full size
step synth make synth REV="$REV"
step flow-kvf_bank make bank-route bank-abstract bank-gds REV="$REV" THREADS="$JOBS"
step check-kvf_bank make bank-check REV="$REV"
step early-kvf_bank signoff_early kvf_bank "build/kvf_bank-$REV/3_3_place.def"
step checks-kvf_bank make checks-bank REV="$REV"
step flow-kvf_top make top-final REV="$REV" THREADS="$JOBS"
step check-kvf_top make top-check REV="$REV"
step early-kvf_top signoff_early kvf_top "build/kvf_top-$REV/3_3_place.def"
step checks-kvf_top make checks-top REV="$REV"
# The base top's last stage is the rail stage
top_last=()
[ "$REV" = base ] && top_last=("build/kvf_top-$REV:5_4_rails")
step flow-gate python3 scripts/flow_gate.py signoff/pending \
  "build/kvf_bank-$REV:5_3_eco" "build/kvf_bank-$REV:6_final" "build/kvf_top-$REV:4_cts" "build/kvf_top-$REV:5_1_grt" "build/kvf_top-$REV:5_1_patch" "build/kvf_top-$REV:5_2_route" "build/kvf_top-$REV:5_3_eco" "${top_last[@]}"

# Equivalence of each level's last netlist with its synthesis netlist and RTL, by the sign-off's own checks
step equiv-kvf_bank signoff_only kvf_bank equiv equiv,rtl
step equiv-kvf_top signoff_only kvf_top equiv equiv,rtl

collect bench-kvf_top

echo
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
