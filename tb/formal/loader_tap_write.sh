#!/usr/bin/env bash
# Loader tap write proof
set -uo pipefail

mode=${1:-proof}
limit=${LOADER_PROOF_TIMEOUT:-1200}
work=build/formal/loader_tap_write/$mode
case $mode in
  proof) original="tap_write <= head_valid & (beat < 8'd8);"; mutated="tap_write <= 1'b1 & (beat < 8'd8);" ;;
  demo)  original="tap_high <= beat[0];"; mutated="tap_high <= 1'b0;" ;;
  *)     echo "loader proof: unknown mode '$mode' (proof or demo)"; exit 1 ;;
esac

# Check the tools
for tool in sby yosys yosys-smtbmc z3 python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "loader proof: FAIL, $tool not found"
    exit 1
  fi
done

# Copy the loader with the one expression changed
echo "loader proof: $mode, writing the mutant copy to $work"
mkdir -p "$work"
ORIGINAL=$original MUTATED=$mutated python3 - rtl/eq_loader.sv "$work/eq_loader_mutant.sv" <<'PY' || exit 1
import os, sys
text = open(sys.argv[1]).read()
original, mutated = os.environ["ORIGINAL"], os.environ["MUTATED"]
header = "module eq_loader ("
if text.count(original) != 1 or text.count(header) != 1:
    sys.exit(f"loader proof: FAIL, '{original}' or '{header}' is not found exactly once in {sys.argv[1]}")
text = text.replace(original, mutated).replace(header, "module eq_loader_mutant (")
open(sys.argv[2], "w").write(text)
print(f"loader proof: mutant has '{mutated}'")
PY

# Run one sby task and echo its progress
run_task() {
  local task=$1
  local start=$SECONDS
  echo "loader proof: sby task $task, time limit $limit s"
  timeout "$limit" sby -f -d "$work/$task" tb/formal/loader_tap_write.sby "$task" 2>&1 \
    | grep --line-buffered -v "Copy '\|Checking assumptions in step" | sed -u 's/^/    /'
  local code=${PIPESTATUS[0]}
  status=$(cut -d' ' -f1 "$work/$task/status" 2>/dev/null || echo NONE)
  if [ "$code" = 124 ]; then
    status=TIMEOUT
  fi
  echo "loader proof: sby task $task ended $status after $((SECONDS - start)) s"
}

if [ "$mode" = demo ]; then
  run_task demo
  if [ "$status" = FAIL ]; then
    echo "loader proof: demo gave a counterexample as it must, trace in $work/demo/engine_0"
    exit 0
  fi
  echo "loader proof: FAIL, the demo mutant changes the tap memory but the check ended $status"
  exit 1
fi

run_task reach
if [ "$status" != PASS ]; then
  echo "loader proof: FAIL, the extra write of the mutant was not reached under the assumptions ($status)"
  exit 1
fi

run_task proof
case $status in
  PASS)
    echo "PROVED: eq_loader with head_valid stuck at 1 in tap_write gives the same loader outputs as eq_loader, and the same tap fields in every half of the current load"
    ;;
  FAIL)
    echo "loader proof: FAIL, a difference is reachable, trace in $work/proof/engine_0"
    exit 1
    ;;
  *)
    echo "loader proof: FAIL, the proof is undecided ($status)"
    exit 1
    ;;
esac
