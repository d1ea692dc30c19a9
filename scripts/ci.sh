#!/usr/bin/env bash
# Integration checks
set -u
cd "$(dirname "$0")/.."
out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

# run one step, keeping its log
step() {
  local name=$1
  shift
  echo "ci: $name: $*"
  local start=$SECONDS
  if "$@" >"$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name: passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name: FAILED in $((SECONDS - start)) s, last lines of $out/$name.log:"
    tail -n 25 "$out/$name.log"
  fi
}

# function checks of both levels
step tile-function signoff run signoff/xbar_tile.toml --only lock,design,bench,coverage,mutants --out "$out/signoff-tile-function" -j 4
step fabric-function signoff run signoff/xbar_fabric.toml --only lock,design,bench,coverage,mutants --out "$out/signoff-fabric-function" -j 4

# the bench against the reference model
step reference-model make sim-model

# hand-made mutants of INGRESS_ENABLE
step enable-mutants make enable-mutants

# tile flow through global placement and its targets
step tile-flow make tile-ci THREADS=8

# scan chains of the placed tile
step tile-scan make scan-sim-tile SCAN_TILE_NETLIST=build/xbar_tile/2_place.v

# equivalence of the placed tile netlist
step tile-equivalence make equiv-tile EQUIV_NETLIST=build/xbar_tile/2_place.v

# constraints and taps before routing
step tile-early signoff run signoff/xbar_tile.toml --early build/xbar_tile/2_place.def --out "$out/signoff-tile-early"
step fabric-synthesis make synth-fabric
step fabric-early signoff run signoff/xbar_fabric.toml --early build/xbar_fabric/synth/netlist.v --out "$out/signoff-fabric-early"

# summary
for name in "${failures[@]}"; do
  echo "ci: failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
