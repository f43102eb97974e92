#!/bin/bash
# continuous integration steps, each counted as one test; every step runs even after a failure
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "== $name: $*"
  if "$@"; then
    passed=$((passed + 1))
    echo "-- $name: pass"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "-- $name: FAIL"
  fi
}

design=peafowl_smbd
config=signoff/$design.toml
placed=build/$design/place/$design.def

# every tool that the steps below run is installed
step tools make tools-present

# function: lock, design, bench, coverage and mutants, on the base's sources with the core-reset fix
step fix-sources make fix-src
step function signoff run $config --only lock,design,bench,coverage,mutants -j 8 --out build/ci/function

# the flow through placement, and what must hold of it
step placement make place
step flow-gates make flow-gates
step equivalence make equiv
step early signoff run $config --early $placed --out build/ci/early
step floorplan make check

# the project's own checks on the RTL and the placed netlist
step xcheck make xcheck
step slvt make slvt
step scan-shift make scan-sim

# each own check fails on its bad input
step check-cases make check-cases
step spare-case make check-spare-case
step checks-cases make checks-cases
step pin-order-case make pin-order-case
step eco-share-case make eco-share-case
step correlation-case make correlation-case
step stage-reads-case make stage-reads-case
step ir-reading-case tests/ir_reading/cases.sh

# the late change: its patches and the fix's apply to a copy of the sources, whose bench passes every run
step eco-sources make eco-fix-src
step eco-function signoff run signoff/${design}_eco.toml --only lock,design,bench -j 8 --out build/ci/eco_function

# the metal-only change: its mapping stops where the spares cannot carry a cone, and its sources' bench
# passes every run
step metal-stop-case make metal-stop-case
step metal-sources make metal-fix-src
step metal-function signoff run signoff/${design}_metal.toml --only lock,design,bench -j 8 --out build/ci/metal_function

# the derivative at 32 read slots: its sources' bench passes every run with the pull-rate phase, and
# its placed layout holds the derivative's own starting utilization, which the 16-slot netlist fails
step r32-sources make r32-fix-src
step r32-function signoff run signoff/${design}_r32.toml --only lock,design,bench -j 8 --out build/ci/r32_function
step r32-utilization-case make r32-utilization-case

# revision B: its sources' bench passes every run with the memory-test phase, the fault bench finds
# every injected fault, and misses the one whose March element is taken out
step revb-sources make revb-fix-src
step revb-function signoff run signoff/${design}_revb.toml --only lock,design,bench -j 8 --out build/ci/revb_function
step mbist-faults make mbist-faults
step mbist-faults-case make mbist-faults-case

# the core-reset fix: the bench's cases fail on sources that clear the register file's answer, or
# revision B's memory-test result, in the core reset again
step core-reset-case make core-reset-case
step mbist-reset-case make mbist-reset-case

if [ ${#failures[@]} -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
test $failed -eq 0
