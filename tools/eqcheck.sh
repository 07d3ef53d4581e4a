#!/usr/bin/env bash
set -euo pipefail

if [ $# -ne 4 ]; then
  echo "usage: eqcheck.sh rtl NETLIST STAGE_DIR OUT_DIR, or eqcheck.sh netlist GOLDEN_NETLIST NETLIST OUT_DIR"
  echo "with TOP, LANES, RTL_FILES, THREADS and PDK_ROOT in the environment"
  exit 2
fi
kind=$1
tools=$(dirname "$(realpath "$0")")
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libs=(
  "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib"
)

# The checker refuses paths through links and inputs in its own folder, so it runs in the
# real folder with every input copied one level down.
out=$4
rm -rf "$out"
mkdir -p "$out/in"
work=$(realpath "$out")

# scan_out is tied low in the RTL and driven by the chains once they are stitched, so it
# leaves both designs. scan_en is held at 0 below, which takes the scan path out of the flops.
case $kind in
  rtl)
    lib_flags=()
    for lib in "${libs[@]}"; do
      lib_flags+=(--lib "$lib")
    done
    rtl=()
    for file in $RTL_FILES; do
      rtl+=("$(realpath "$file")")
    done
    gatesyn ref --top "$TOP" "${lib_flags[@]}" -G "LANES=$LANES" --remove-port scan_out \
      --findings "$work/in/findings.txt" -o "$work/in/golden.v" "${rtl[@]}" > "$work/ref.log" 2>&1 \
      || { tail -20 "$work/ref.log"; exit 1; }
    python3 "$tools/remove_outputs.py" "$2" "$work/in/netlist.v" scan_out
    cp -r "$3" "$work/in/stages"
    ;;
  netlist)
    python3 "$tools/remove_outputs.py" "$2" "$work/in/golden.v" scan_out
    python3 "$tools/remove_outputs.py" "$3" "$work/in/netlist.v" scan_out
    ;;
  *)
    echo "eqcheck.sh: the first word is rtl or netlist, not $kind"
    exit 2
    ;;
esac

# JOB
# Against the RTL, registers are free and the synthesis stages guide the search. Where the
# RTL leaves a value open (an x, an undriven net, a full_case or parallel_case), the netlist
# may take any value there, so an x of the reference is a don't-care. Between two netlists the
# registers keep their names, so they are paired one to one.
# Two clocks need control_rule off, so glitches on clocks and resets are not looked for here.
{
  if [ "$kind" = rtl ]; then
    echo "input_paths:"
    echo "  - ['in/golden.v', 'in/golden.v.boxes']"
    echo "  - ['in/netlist.v', 'in/golden.v.boxes']"
    echo "mode: replace"
    echo "coarse_cells: true"
    echo "hints: ['in/stages']"
    if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt"; then
      echo "golden_x: dont_care"
    else
      echo "golden_x: free"
    fi
  else
    echo "input_paths:"
    echo "  - ['in/golden.v']"
    echo "  - ['in/netlist.v']"
    echo "registers: paired"
  fi
  echo "verilog_design1_top: '$TOP'"
  echo "verilog_design2_top: '$TOP'"
  printf "liberty_files: ['%s', '%s', '%s']\n" "${libs[@]}"
  echo "clock: ['clk_core', 'clk_cfg']"
  echo "control_rule: off"
  echo "constants: {scan_en: 0}"
  echo "threads: $THREADS"
  echo "budget_wall_s: 900"
  echo "report_json: report.json"
} > "$work/job.yaml"
grep -h '^golden_x' "$work/job.yaml" || true

# Only exit 0 is a proof. 1 is a difference, 2 no answer, and 3 to 5 a refused input.
cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$?
grep -h 'Verdict:' eqcheck.log || tail -5 eqcheck.log
exit $status
