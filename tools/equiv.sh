#!/bin/bash
# proves a layout netlist of orford equal to the RTL with eqcheck, scan held off
set -euo pipefail

netlist=$(realpath "$1")
work=$2
file_list=$(realpath "$3")
hints=$(realpath "$4")
root=$(pwd -P)

threads=${EQUIV_THREADS:-8}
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
  --findings "$here/in/ref.findings" -f "$file_list") > ref.log 2>&1 || { tail -5 ref.log; exit 1; }
python3 "$root/scripts/drop_port.py" "$netlist" scan_out "$here/in/net.v"
cp -r "$hints" in/hints

lib_list=$(printf "'%s', " "${libs[@]}")
lib_list="[${lib_list%, }]"
cat > job.yaml <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'orford'
verilog_design2_top: 'orford'
liberty_files: $lib_list
mode: reset
reset: {core_rst_n: 0, axi_rst_n: 0}
reset_cycles: 20
unset_registers: chosen_after_reset
golden_x: dont_care
coarse_cells: true
clock: ['clk', 'axi_clk']
control_rule: off
constants: {scan_en: 0}
clock_gates: as_enables
hints: ['in/hints']
threads: $threads
budget_wall_s: $wall
report_json: 'report.json'
EOF

status=0
eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$?
echo "equivalence: $(grep -o 'Verdict: [A-Z-]* (exit [0-9])' eqcheck.log | tail -1) in $(realpath --relative-to="$root" "$here")"
exit $status
