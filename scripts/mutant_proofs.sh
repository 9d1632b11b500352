#!/usr/bin/env bash
# Equivalence proofs of the surviving mutants

set -uo pipefail
cd "$(dirname "$0")/.."

cases=tests/cases/mutant_proofs
out=build/mutant_proofs
job_timeout=${MUTANT_PROOF_TIMEOUT:-900}
only=${1:-}
mutant_patch=${2:-}

say() {
  echo "mutant_proofs: $*"
}

usage() {
  say "usage: scripts/mutant_proofs.sh [94|110 [PATCH]]"
  exit 2
}

case "$only" in
  '' | 94 | 110) ;;
  *) usage ;;
esac
[ -z "$mutant_patch" ] || [ -n "$only" ] || usage

# Check the tools
missing=""
for tool in sby yosys yosys-abc yosys-smtbmc yices-smt2 patch timeout; do
  command -v "$tool" >/dev/null || missing="$missing $tool"
done
if [ -z "$missing" ]; then
  say "$(sby --version), $(yosys -V | cut -d' ' -f1-2), $(yices-smt2 --version | head -n 1)"
fi

mkdir -p "$out"
rm -f "$out/results.txt"
passed=0
failed=0

result() {
  local outcome=$1
  shift
  say "$outcome $*" | tee -a "$out/results.txt"
  if [ "$outcome" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
}

# Settings of one proof
# SymbiYosys runs ABC's pdr with the anytime schedule (-l), whose time limit per output makes the
# counterexample and the runtime vary from run to run. A second -l in the engine line turns it off.
# Mutant 110 is checked to depth 12, although its induction closes at 1, because its control differs
# first in step 11 and a control must end in a counterexample.
settings() {
  case "$1" in
    94)
      design=(rtl/array/corr_tile_scheduler.sv)
      miter=$cases/scheduler_miter.sv
      engine="abc pdr -l"
      depth=""
      ;;
    110)
      design=(rtl/array/corr_lane_fifo.sv rtl/array/corr_lane_deskew.sv)
      miter=$cases/deskew_miter.sv
      engine="smtbmc yices"
      depth=12
      ;;
  esac
}

# Build one miter from the RTL and a patch, prove it, and judge the outcome
# The third argument is "equivalent" for a proof and "different" for a control.
run_job() {
  local name=$1 patch=$2 expect=$3 label=$4
  local dir=$out/$name
  local start=$SECONDS
  rm -rf "$dir"
  mkdir -p "$dir/mutant"

  if [ -n "$missing" ]; then
    result FAIL "$label, missing tool$missing"
    return
  fi
  say "$label: $patch, $engine${depth:+ to depth $depth}, started"

  # Write the mutant into a copy of the design files
  cp --parents "${design[@]}" "$dir/mutant/"
  if ! patch -p1 -F0 --batch --no-backup-if-mismatch -d "$dir/mutant" <"$patch" >"$dir/patch.log" 2>&1; then
    result FAIL "$label, $patch does not apply (log $dir/patch.log)"
    return
  fi
  local file changed=0
  for file in "${design[@]}"; do
    cmp -s "$file" "$dir/mutant/$file" || changed=1
  done
  if [ $changed -eq 0 ]; then
    result FAIL "$label, $patch changes none of ${design[*]}"
    return
  fi

  # Rename the mutant's modules so that both copies elaborate together
  local names
  names=$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' "${design[@]/#/$dir/mutant/}" | paste -sd '|')
  sed -i -E "s/\\b($names)\\b/\\1_m/g" "${design[@]/#/$dir/mutant/}"

  # Write the SymbiYosys job
  local sources=(rtl/common/corr_pkg.sv "$cases/icg_model.sv" rtl/common/corr_clock_gate.sv "${design[@]}"
    "$cases/miter_start.sv")
  local mutants=()
  for file in "${design[@]}"; do
    mutants+=("mutant_$(basename "$file")")
  done
  {
    echo "[options]"
    echo "mode prove"
    [ -z "$depth" ] || echo "depth $depth"
    echo "multiclock on"
    echo "timeout $job_timeout"
    echo
    echo "[engines]"
    echo "$engine"
    echo
    echo "[script]"
    echo "read_slang --top miter ${sources[*]##*/} ${mutants[*]} ${miter##*/}"
    echo "prep -top miter"
    echo "setundef -zero -init"
    echo
    echo "[files]"
    for file in "${sources[@]}" "$miter"; do
      echo "$PWD/$file"
    done
    for file in "${design[@]}"; do
      echo "mutant_$(basename "$file") $PWD/$dir/mutant/$file"
    done
  } >"$dir/miter.sby"

  # Run SymbiYosys
  # The outer limit only catches a hung run, because the job's own timeout reports TIMEOUT.
  timeout $((job_timeout + 120)) sby -f -d "$dir/job" "$dir/miter.sby" >"$dir/sby.log" 2>&1
  local code=$?
  local elapsed=$((SECONDS - start))
  local status
  status=$(sed -n 's/.*\] DONE (\([A-Z]*\), rc=[0-9]*).*/\1/p' "$dir/sby.log" | tail -n 1)

  # Read the first failed check of a counterexample
  local failure step line check counterexample=""
  failure=$(grep -E 'summary: +failed assertion .* step [0-9]+$' "$dir/sby.log" | head -n 1)
  if [ -n "$failure" ]; then
    step=${failure##* step }
    line=$(echo "$failure" | sed -E 's/.* at [^:]+:([0-9]+)\..*/\1/')
    check=$(sed -n "${line}p" "$miter" | sed -E 's/^ +//; s/;$//')
    counterexample="counterexample in step $step, $check"
  fi

  # Judge a proof, or a control, which must end in a counterexample
  if [ "$expect" = equivalent ] && [ "$status" = PASS ] && [ $code -eq 0 ]; then
    result PASS "$label, equivalent, $elapsed s"
  elif [ "$expect" = different ] && [ "$status" = FAIL ] && [ $code -eq 2 ] && [ -n "$counterexample" ]; then
    result PASS "$label, not equivalent, $counterexample, $elapsed s"
  else
    result FAIL "$label, expected $expect, sby ${status:-gave no verdict} (exit $code)${counterexample:+, $counterexample}, $elapsed s (log $dir/sby.log)"
  fi
}

# Run each proof and its control
total_start=$SECONDS
for id in 94 110; do
  [ -z "$only" ] || [ "$only" = "$id" ] || continue
  settings "$id"
  run_job "proof$id" "${mutant_patch:-$cases/top$id.patch}" equivalent "proof $id"
  run_job "control$id" "$cases/top${id}_control.patch" different "control $id"
done

say "finished in $((SECONDS - total_start)) s, results in $out/results.txt"
say "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
