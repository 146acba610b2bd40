#!/bin/bash
set -euo pipefail

top=$1
work=$2
record_list=$(realpath "$3")
rtl_list=$(realpath "$4")
root=$(pwd -P)

clock=${LOOP_CLOCK:-clk}
reset=${LOOP_RESET:-rst_n}
reset_cycles=${LOOP_RESET_CYCLES:-2}
threads=${LOOP_THREADS:-4}
wall=${LOOP_WALL_S:-900}
period=${LOOP_PERIOD_PS:-847}
lib_dir=${LOOP_LIB_DIR:-$FLOW_HOME/platforms/asap7/lib/NLDM}
libs=(
  "$lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz"
  "$lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz"
  "$lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz"
  "$lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz"
  "$lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib"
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
rm -rf in/* job_*.yaml report_*.json *.log

# references and the netlist
(cd "$root" && gatesyn ref --top "$top" "${lib_flags[@]}" -o "$here/in/record.v" \
  --findings "$here/in/record.findings" -f "$record_list") > ref_record.log 2>&1 \
  || { tail -5 ref_record.log; echo "$top: FAIL, the record's reference could not be written"; exit 1; }
(cd "$root" && gatesyn ref --top "$top" "${lib_flags[@]}" -o "$here/in/rtl.v" \
  --findings "$here/in/rtl.findings" -f "$rtl_list") > ref_rtl.log 2>&1 \
  || { tail -5 ref_rtl.log; echo "$top: FAIL, the reference of rtl/ could not be written"; exit 1; }
(cd "$root" && gatesyn --top "$top" "${lib_flags[@]}" --period "$period" --same-polarity \
  --threads "$threads" --stages "$here/in/st" -o "$here/in/net.v" -f "$rtl_list") > synth.log 2>&1 \
  || { tail -5 synth.log; echo "$top: FAIL, rtl/ could not be synthesized"; exit 1; }

lib_list=$(printf "'%s', " "${libs[@]}")
lib_list="[${lib_list%, }]"

# record against the netlist of rtl/, then rtl/ against the same netlist
# Exit 1 on a difference, a crash or a missing report, else 2 if either job
# had no answer or ran past its budget. Only 2 lets the caller try another route.
limit=$((wall + 120))
status=0
for golden in record rtl; do
  cat > "job_$golden.yaml" <<EOF
input_paths:
  - ['in/$golden.v', 'in/$golden.v.boxes']
  - ['in/net.v', 'in/$golden.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: $lib_list
golden_x: free
coarse_cells: true
hints: ['in/st']
threads: $threads
budget_wall_s: $wall
report_json: 'report_$golden.json'
EOF
  # a module without the clock is compared as logic alone
  if grep -qE "^ *input $clock;" "in/$golden.v"; then
    cat >> "job_$golden.yaml" <<EOF
mode: reset
reset: {$reset: 0}
reset_cycles: $reset_cycles
unset_registers: chosen_after_reset
clock: ['$clock']
EOF
  else
    echo "mode: strict" >> "job_$golden.yaml"
  fi
  result=0
  timeout --kill-after=30 "$limit" eqcheck --config "job_$golden.yaml" > "eqcheck_$golden.log" 2>&1 || result=$?
  verdict=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' "report_$golden.json" 2>/dev/null || true)
  case $result:$verdict in
    0:EQUIVALENT) outcome="EQUIVALENT" ;;
    0:*) outcome="FAIL, exit 0 without an EQUIVALENT report"; result=1 ;;
    1:*) outcome="NOT-EQUIVALENT" ;;
    2:*) outcome="no answer within ${wall} s" ;;
    124:* | 137:*) outcome="no answer, stopped after ${limit} s"; result=2 ;;
    *) outcome="FAIL, eqcheck stopped with exit $result and no verdict"; result=1 ;;
  esac
  echo "$top: $golden = netlist: $outcome (eqcheck_$golden.log)"
  if [ $result -eq 1 ]; then
    status=1
  elif [ $result -eq 2 ] && [ $status -eq 0 ]; then
    status=2
  fi
done
exit $status
