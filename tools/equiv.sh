#!/bin/bash
# proves a layout netlist of orford equal to the RTL with eqcheck, scan held off
set -euo pipefail

netlist=$(realpath "$1")
work=$2
file_list=$(realpath "$3")
hint_dirs=()
IFS=: read -ra hint_paths <<< "$4"
for path in "${hint_paths[@]}"; do
  hint_dirs+=("$(realpath "$path")")
done
root=$(pwd -P)

threads=${EQUIV_THREADS:-8}
# free: registers may be merged, copied or moved (mode reset); paired: register by register from
# the first cycle (eqcheck's strict claim), for two netlists whose registers carry the same names
registers=${EQUIV_REGISTERS:-free}
wall=${EQUIV_WALL_S:-1800}
lib_dir=${EQUIV_LIB_DIR:-$FLOW_HOME/platforms/asap7/lib/NLDM}
libs=()
for vt in LVT SLVT; do
  libs+=(
    "$lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
    "$lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
    "$lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
    "$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
    "$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
  )
done
libs+=(
  "$lib_dir/fakeram_256x128.lib"
  "$lib_dir/fakeram_256x64.lib"
  "$lib_dir/fakeram7_256x32.lib"
)
lib_flags=()
for lib in "${libs[@]}"; do
  lib_flags+=(--lib "$lib")
done

# eqcheck refuses inputs in its working folder and paths through links
mkdir -p "$work/in"
cd "$(realpath "$work")"
here=$(pwd -P)
rm -rf in/* job.yaml report.json ./*.log

# the rtl ties scan_out low, so both sides leave it out. reads past the end of
# an array give x in the reference (its findings list them), so an x there may
# take any value
(cd "$root" && gatesyn ref --top orford "${lib_flags[@]}" --remove-port scan_out -o "$here/in/ref.v" \
  --findings "$here/in/ref.findings" -f "$file_list") > ref.log 2>&1 \
  || { tail -5 ref.log; echo "equivalence: FAIL, the reference could not be written (ref.log)"; exit 1; }
python3 "$root/scripts/drop_port.py" "$netlist" scan_out "$here/in/net.v" \
  || { echo "equivalence: FAIL, scan_out could not be taken off $netlist"; exit 1; }
hint_list=""
for index in "${!hint_dirs[@]}"; do
  cp -r "${hint_dirs[$index]}" "in/hints$index"
  hint_list+="'in/hints$index', "
done

lib_list=$(printf "'%s', " "${libs[@]}")
lib_list="[${lib_list%, }]"
case $registers in
  free)
    claim="mode: reset
reset: {core_rst_n: 0, axi_rst_n: 0}
reset_cycles: 20
unset_registers: chosen_after_reset
golden_x: dont_care" ;;
  paired)
    claim="registers: paired" ;;
  *)
    echo "equivalence: FAIL, EQUIV_REGISTERS is $registers, not free or paired"
    exit 1 ;;
esac
cat > job.yaml <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'orford'
verilog_design2_top: 'orford'
liberty_files: $lib_list
$claim
coarse_cells: true
clock: ['clk', 'axi_clk']
control_rule: off
constants: {scan_en: 0}
clock_gates: as_enables
hints: [${hint_list%, }]
threads: $threads
budget_wall_s: $wall
report_json: 'report.json'
EOF

# Only exit 0 with an EQUIVALENT report passes. No answer (exit 2), a run past
# its budget, a crash or a missing report all fail, each with its own line.
limit=$((wall + 300))
status=0
timeout --kill-after=30 "$limit" eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$?
verdict=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' report.json 2>/dev/null || true)
where=$work
grep -o 'Verdict: .*' eqcheck.log | tail -1 | cut -c1-160 || true
case $status:$verdict in
  0:EQUIVALENT)
    echo "equivalence: PASS, netlist equal to the reference, registers $registers ($where)"
    exit 0 ;;
  0:*)
    echo "equivalence: FAIL, eqcheck ended 0 without an EQUIVALENT report ($where)" ;;
  1:*)
    echo "equivalence: FAIL, the netlist differs from the reference ($where)" ;;
  2:*)
    echo "equivalence: FAIL, no answer within the ${wall} s budget, which counts as a failure ($where)" ;;
  124:* | 137:*)
    echo "equivalence: FAIL, eqcheck still running after ${limit} s and stopped ($where)"
    status=2 ;;
  *)
    echo "equivalence: FAIL, eqcheck stopped with exit $status and no verdict ($where)" ;;
esac
[ "$status" -ne 0 ] || status=1
exit "$status"
