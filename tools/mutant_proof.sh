#!/usr/bin/env bash
set -euo pipefail

if [ $# -ne 3 ]; then
  echo "usage: mutant_proof.sh PATCH HARNESS OUT_DIR"
  echo "with RTL_FILES, LANES, THREADS and PDK_ROOT in the environment"
  exit 6
fi
patch_file=$(realpath "$1")
harness=$(realpath "$2")
top=$(basename "$harness" .sv)
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libs=(
  "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib"
)
lib_flags=()
for lib in "${libs[@]}"; do
  lib_flags+=(--lib "$lib")
done
params=()
if grep -q 'parameter int LANES' "$harness"; then
  params=(-G "LANES=$LANES")
fi

# The checker refuses paths through links and inputs in its own folder, so each job runs in
# the real folder with every input one level down.
out=$3
rm -rf "$out"
mkdir -p "$out/original" "$out/mutated" "$out/in"
work=$(realpath "$out")

# MUTATED COPY
# With no fuzz a hunk whose context has moved fails instead of landing on a neighbouring line.
cp $RTL_FILES "$work/original/"
cp $RTL_FILES "$work/mutated/"
patch --directory="$work/mutated" --strip=2 --fuzz=0 --batch --no-backup-if-mismatch < "$patch_file" \
  > "$work/patch.log" 2>&1 || { cat "$work/patch.log"; exit 6; }
if diff -rq "$work/original" "$work/mutated" > /dev/null; then
  echo "mutant_proof.sh: $1 changes nothing"
  exit 6
fi

# REFERENCES AND NETLIST
# Both versions are written as references, and the unchanged harness is synthesized once. The
# netlist is proved against each reference from a reset, so the two proofs together say that
# the harness outputs of the mutated RTL equal those of the unchanged RTL.
for version in original mutated; do
  gatesyn ref --top "$top" "${params[@]}" "${lib_flags[@]}" --findings "$work/in/$version.findings" \
    -o "$work/in/$version.v" "$harness" "$work/$version"/*.sv > "$work/ref_$version.log" 2>&1 \
    || { tail -20 "$work/ref_$version.log"; exit 6; }
done
gatesyn --top "$top" "${params[@]}" "${lib_flags[@]}" --period 7272 --same-polarity --registers keep \
  --provable --threads "$THREADS" --dont-use 'sg13g2_dl*' --dont-use 'sg13g2_sdf*' \
  --dont-use sg13g2_lgcp_1 --stages "$work/in/stages" -o "$work/in/netlist.v" \
  "$harness" "$work/original"/*.sv > "$work/synth.log" 2>&1 \
  || { tail -20 "$work/synth.log"; exit 6; }

# JOBS
# Every harness input named rst_*_n is held low for the first ticks, so the claim is about runs
# from a reset. scan_en and scan_mode are held at 0, the functional mode. The harness derives
# its clocks from the one input clk.
resets=$(grep -oE '^\s*input\s+logic\s+rst_[a-z_]+_n\b' "$harness" | awk '{print $NF ": 0"}' | paste -sd, - | sed 's/,/, /g')
if [ -z "$resets" ]; then
  echo "mutant_proof.sh: $top has no reset input"
  exit 6
fi
for version in original mutated; do
  job=$work/job_$version
  mkdir -p "$job/in"
  cp "$work/in/$version.v" "$work/in/$version.v.boxes" "$work/in/netlist.v" "$job/in/"
  cp -r "$work/in/stages" "$job/in/stages"
  {
    echo "input_paths:"
    echo "  - ['in/$version.v', 'in/$version.v.boxes']"
    echo "  - ['in/netlist.v', 'in/$version.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    printf "liberty_files: ['%s', '%s', '%s']\n" "${libs[@]}"
    echo "coarse_cells: true"
    echo "mode: reset"
    echo "hints: ['in/stages']"
    echo "reset: {$resets}"
    echo "reset_cycles: 4"
    echo "constants: {scan_en: 0, scan_mode: 0}"
    echo "clock: ['clk']"
    echo "control_rule: off"
    echo "threads: $THREADS"
    echo "budget_wall_s: ${PROOF_WALL_S:-900}"
    echo "report_json: report.json"
    echo "trace_vcd: difference.vcd"
  } > "$job/job.yaml"
done

# Only exit 0 is a proof. 1 is a difference, 2 no answer, and 3 to 5 a refused input. The
# unchanged RTL goes first, because without its proof the second says nothing, and its failure
# ends the run with 6 like a failed set-up, so that 1 always means a difference of the mutant.
for version in original mutated; do
  status=0
  (cd "$work/job_$version" && eqcheck --config job.yaml > eqcheck.log 2>&1) || status=$?
  echo "$version RTL against the netlist:"
  grep -h 'Verdict:' "$work/job_$version/eqcheck.log" || tail -5 "$work/job_$version/eqcheck.log"
  grep -h 'Found difference' "$work/job_$version/eqcheck.log" || true
  if [ $status -ne 0 ] && [ $version = original ]; then
    echo "mutant_proof.sh: the netlist was not proved against the unchanged RTL (exit $status)"
    exit 6
  fi
  if [ $status -ne 0 ]; then
    exit $status
  fi
done
