#!/bin/sh
# Respin netlist against the patched RTL: tools/eco_equiv.sh RUN_DIR NETLIST STAGES RTL..
# eqcheck refuses symbolic links and inputs in its own folder, so the run folder is resolved and the
# inputs go one folder below it. Scan is held off and scan_out is taken off both sides, because the
# chains exist only in the layout.
set -e
run=$(realpath -m "$1")
netlist=$2
stages=$3
shift 3
threads=${ECO_THREADS:-4}
cpus=${ECO_CPUS:-12-15}
platform=$FLOW_HOME/platforms/ihp-sg13g2/lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
libs="$platform/sg13g2_stdcell_slow_1p08V_125C.lib"
for macro in RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist; do
  libs="$libs $sram/${macro}_slow_1p08V_125C.lib"
done

rm -rf "$run"
mkdir -p "$run/in"
gatesyn ref --top mortirolo_bpc $(for lib in $libs; do printf -- '--lib %s ' "$lib"; done) \
  --remove-port scan_out -o "$run/in/ref.v" "$@" > "$run/ref.log" 2>&1
python3 scripts/remove_port.py scan_out "$netlist" "$run/in/net.v"
cp -r "$(realpath "$stages")" "$run/in/stages"

cat > "$run/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'mortirolo_bpc'
verilog_design2_top: 'mortirolo_bpc'
liberty_files: [$(echo $libs | sed "s/ /', '/g; s/^/'/; s/$/'/")]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'pclk']
constants: {scan_en: 0}
reset: {rst_n: 0, presetn: 0}
reset_cycles: 4
control_rule: off
hints: ['in/stages']
budget_wall_s: 3600
threads: $threads
report_json: 'report.json'
log_file: 'equivalence.log'
JOB
cd "$run"
taskset -c "$cpus" eqcheck --config job.yaml
grep -m1 Verdict equivalence.log
