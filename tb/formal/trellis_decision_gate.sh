#!/usr/bin/env bash
# Decision gate mutant proof

set -u -o pipefail

mode=${1:-survivor}
work=${TRELLIS_PROOF_DIR:-build/formal/trellis_decision_gate}/$mode
timeout_seconds=${TRELLIS_PROOF_TIMEOUT:-1800}
states=${TRELLIS_PROOF_STATES:-4}
solver=${TRELLIS_PROOF_SOLVER:-yices}
root=$(pwd)
formal=$root/tb/formal

say() {
  echo "trellis gate proof ($mode): $*"
}

fail() {
  say "FAILED: $*"
  exit 1
}

# Pick the expression and its mutation
case $mode in
  survivor)
    depth=${TRELLIS_PROOF_DEPTH:-1}
    expression="(token_valid[LOOP_STAGE] && !token_backward[LOOP_STAGE]) || (token_valid[TABLE_STAGE] && (token_backward[TABLE_STAGE] || token_step[TABLE_STAGE] == 8'd0))"
    mutated="(token_valid[LOOP_STAGE] && 1'b1) || (token_valid[TABLE_STAGE] && (token_backward[TABLE_STAGE] || token_step[TABLE_STAGE] == 8'd0))"
    ;;
  killed)
    # The tap request first differs two cycles after the reset, so a base
    # case of three steps reaches it.
    depth=${TRELLIS_PROOF_DEPTH:-3}
    expression="tap_rd <= count + 9'd1 >= TAP_FIRST && count + 9'd1 <= TAP_LAST;"
    mutated="tap_rd <= 1'b0 && count + 9'd1 <= TAP_LAST;"
    ;;
  *) fail "unknown mode $mode, use survivor or killed" ;;
esac

for tool in sed yosys sby yosys-smtbmc $solver python3 timeout; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done

rm -rf "$work"
mkdir -p "$work"

# Copy the trellis with the one expression changed
say "copying rtl/eq_trellis.sv with one expression mutated"
pattern=$(printf '%s' "$expression" | sed 's/[][\.*^$/]/\\&/g')
replacement=$(printf '%s' "$mutated" | sed 's/[\/&]/\\&/g')
found=$(grep -c -F -- "$expression" rtl/eq_trellis.sv)
[ "$found" = 1 ] || fail "the expression occurs $found times in rtl/eq_trellis.sv, not once"
sed -E 's/^(\s*module\s+)eq_trellis\b/\1eq_trellis_mutant/' rtl/eq_trellis.sv | sed "s/$pattern/$replacement/" > "$work/eq_trellis_mutant.sv"
changed=$(diff rtl/eq_trellis.sv "$work/eq_trellis_mutant.sv" | grep -c '^>')
[ "$changed" = 2 ] || fail "the copy differs in $changed lines, not in the module line and the expression"
grep -q -F -- "$mutated" "$work/eq_trellis_mutant.sv" || fail "the mutated expression is missing from the copy"
diff rtl/eq_trellis.sv "$work/eq_trellis_mutant.sv" | grep '^>' | sed 's/^>\s*/    /'

# Flatten the miter and turn the gated clocks into enables. The latch
# samples its input only while the clock is low, so the unknown value that
# proc gives it for the high phase is dropped, and the enable is the gate
# input itself, without the clock as data. The unit gate's
# latch stays behind with no reader, so no latch may stay once unused logic
# is purged. The pass
# runs twice, since the window and group gates sit behind the unit gate.
say "flattening the miter of the original and the mutant, STATES=$states"
files="$formal/trellis_clock_gate_cell.sv"
for file in $TRELLIS_PROOF_RTL; do
  files="$files $root/$file"
done
cat > "$work/prepare.ys" <<EOF
read_slang $files $work/eq_trellis_mutant.sv $formal/trellis_decision_gate.sv --top trellis_decision_gate -G STATES=$states
hierarchy -top trellis_decision_gate
proc
opt_expr -mux_undef t:\$mux a:src=*trellis_clock_gate_cell.sv* %i
flatten
memory_map
opt_expr
opt_clean
formalff -declockgate
opt_clean
formalff -declockgate
opt_clean
design -save miter
opt_clean -purge
select -assert-none t:\$dlatch
design -load miter
chformal -lower
write_json $work/miter.json
EOF
yosys -q -l "$work/prepare.log" "$work/prepare.ys" > /dev/null 2>&1 || { grep -m 5 -i 'error' "$work/prepare.log"; fail "yosys could not prepare the miter, see $work/prepare.log"; }

# Share the start state and hold the rest of the copies equal. Each free
# group is named with the original's bit under which it must match.
say "pairing the flops of both copies"
python3 "$formal/trellis_decision_gate_pair.py" "$work/miter.json" "$work/paired.json" trellis_decision_gate \
  "u_compare_select\.(decision|g_four_state\.(symbol_high|previous_))=token_valid[10]" \
  "decision_delay\[0\]=token_valid[11]" \
  "decision_delay\[1\]=fwd_wr[0]" || fail "the flops of both copies do not pair"

# Refuse Yices on a sum of 64 bits or more, where the installed version can
# pass a false property
widest=$(python3 -c "
import json, sys
cells = json.load(open(sys.argv[1]))['modules']['trellis_decision_gate']['cells'].values()
print(max(int(c['parameters']['Y_WIDTH'], 2) for c in cells if c['type'] in ('\$add', '\$sub', '\$neg', '\$macc', '\$alu')))
" "$work/paired.json") || fail "the widest sum could not be read"
say "widest sum $widest bits"
[ "$solver" = yices ] && [ "$widest" -ge 64 ] && fail "a sum of $widest bits needs z3, set TRELLIS_PROOF_SOLVER=z3"

cat > "$work/proof.sby" <<EOF
[options]
mode prove
depth $depth

[engines]
smtbmc $solver

[script]
read_json paired.json
prep -top trellis_decision_gate

[files]
paired.json
EOF

# Prove by k-induction on smtbmc
say "running sby, smtbmc $solver, k-induction depth $depth, limit $timeout_seconds s"
start=$(date +%s)
(cd "$work" && timeout "$timeout_seconds" sby -f proof.sby > sby.log 2>&1)
status=$?
seconds=$(( $(date +%s) - start ))
grep -E 'summary|Status|failed|PASS|FAIL|Assert failed|induction|basecase.*step' "$work/sby.log" | grep -v 'Checking' | tail -12 | sed 's/^/    /'
[ $status = 124 ] && fail "sby ran out of its $timeout_seconds s after $seconds s, undecided"
result=$(grep -o 'DONE ([A-Z]*' "$work/sby.log" | tail -1 | sed 's/DONE (//')
case $result in
  PASS)
    say "PROVED: original and mutant give the same outputs in every cycle from reset (sby PASS, $seconds s)"
    ;;
  FAIL)
    grep -h 'Assert failed in\|failed assertion' "$work/sby.log" | head -5 | sed 's/^/    /'
    trace=$(ls "$work"/proof/engine_0/trace*.vcd 2>/dev/null | head -1)
    fail "counterexample after $seconds s${trace:+, trace $trace}"
    ;;
  *)
    fail "sby ended with ${result:-no result} after $seconds s, undecided"
    ;;
esac
