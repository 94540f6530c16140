#!/bin/sh
# Equivalence of the last netlist of the flow with the RTL, in two proofs:
#   tools/eqcheck.sh RUN_DIR SYNTH_NETLIST STAGES NETLIST RTL..
# The synthesized netlist is proved against the RTL with the synthesis stages as hints, then the
# placed netlist against the synthesized one register by register, since placement keeps every
# register name. One direct proof of the placed netlist against the RTL ran past 35 minutes.
# The checker refuses paths through symbolic links and inputs in its own folder, so the run
# folder is resolved and the inputs go one folder below it.
set -e
run=$(realpath -m "$1")
synth=$2
stages=$3
netlist=$4
shift 4
platform=$FLOW_HOME/platforms/ihp-sg13g2/lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
libs="$platform/sg13g2_stdcell_slow_1p08V_125C.lib"
for macro in RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist; do
  libs="$libs $sram/${macro}_slow_1p08V_125C.lib"
done
lib_list="[$(echo $libs | sed "s/ /', '/g; s/^/'/; s/$/'/")]"

rm -rf "$run"
mkdir -p "$run/rtl/in" "$run/layout/in"
gatesyn ref --top mortirolo_bpc $(for lib in $libs; do printf -- '--lib %s ' "$lib"; done) \
  --remove-port scan_out -o "$run/rtl/in/ref.v" "$@" > "$run/rtl/ref.log" 2>&1
python3 scripts/remove_port.py scan_out "$synth" "$run/rtl/in/net.v"
cp -r "$(realpath "$stages")" "$run/rtl/in/stages"
cp "$run/rtl/in/net.v" "$run/layout/in/synth.v"
python3 scripts/remove_port.py scan_out "$netlist" "$run/layout/in/net.v"

# Scan is held off, both resets are held for a few clocks, and with two clocks the pulse rule is
# left to the crossing check of sign-off.
common="verilog_design1_top: 'mortirolo_bpc'
verilog_design2_top: 'mortirolo_bpc'
liberty_files: $lib_list
clock: ['clk', 'pclk']
constants: {scan_en: 0}
control_rule: off
threads: 8
report_json: 'report.json'
log_file: 'eqcheck.log'"

cat > "$run/rtl/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
$common
mode: replace
golden_x: free
coarse_cells: true
reset: {rst_n: 0, presetn: 0}
reset_cycles: 4
hints: ['in/stages']
budget_wall_s: 1800
JOB

cat > "$run/layout/job.yaml" <<JOB
input_paths:
  - ['in/synth.v']
  - ['in/net.v']
$common
mode: replace
registers: paired
reset: {rst_n: 0, presetn: 0}
reset_cycles: 4
budget_wall_s: 1800
JOB

for step in rtl layout; do
  (cd "$run/$step" && taskset -c "${EQ_CPUS:-0-7}" eqcheck --config job.yaml > run.log 2>&1) || {
    grep -h "Verdict" "$run/$step/run.log" || tail -5 "$run/$step/run.log"
    echo "eqcheck: $step proof failed"
    exit 1
  }
  grep -h "Verdict" "$run/$step/run.log" | sed "s/^.*Verdict/$step: Verdict/"
done
