#!/bin/sh
# Equivalence proofs of the mutants 4, 30 and 92 that the testbench cannot catch.
# Run from the project's root: tb/formal/prove_mutants.sh [OUT], default build/formal.
set -e

ROOT=$(pwd)
FORMAL=$ROOT/tb/formal
RTL=$ROOT/rtl
OUT=$(mkdir -p "${1:-build/formal}" && cd "${1:-build/formal}" && pwd)
cd "$OUT"

# Every proof ends within this many seconds, and one that does not is a failure.
TIMEOUT=1800

# Clock gates are read with our latch-and-AND model of the kit's cell.
GATE_FILES="$RTL/bpc_clock_gate.sv $FORMAL/clock_gate_cell.sv"

# modules as the mutant check reads them, and their mutants
yosys -q -l byte_out.log -p "read_slang --top bpc_mq_byte_out $RTL/bpc_mq_byte_out.sv; proc; opt_clean; write_rtlil byte_out.il"
yosys -q -l summary.log -p "read_slang --top bpc_lane_summary $GATE_FILES $RTL/bpc_lane_summary.sv
  proc; flatten; opt_clean; write_rtlil summary.il"
python3 "$FORMAL/mutate.py" 4 byte_out.il byte_out_4.il byte_out_4
python3 "$FORMAL/mutate.py" 4-control byte_out.il byte_out_4c.il byte_out_4
python3 "$FORMAL/mutate.py" 30 byte_out.il byte_out_30.il byte_out_30
python3 "$FORMAL/mutate.py" 30-control byte_out.il byte_out_30c.il byte_out_30
python3 "$FORMAL/mutate.py" 92 summary.il summary_92.il summary_92

# Mutant 30 changes logic only, so the registers are matched by name and every
# matched signal is proved equal.
for variant in 30 30c; do
  start=$(date +%s)
  yosys -l "equiv_$variant.log" -p "read_rtlil byte_out.il; read_rtlil byte_out_$variant.il
    async2sync; equiv_make bpc_mq_byte_out byte_out_30 equiv; hierarchy -top equiv
    equiv_simple -undef; equiv_induct -undef; equiv_status" > /dev/null || true
  echo $(( $(date +%s) - start )) > "equiv_$variant.seconds"
done

# The lane property of mutant 92, then the miters. Each control task must fail.
# The lane and the summary run on gated clocks, so their tasks model every clock edge
# (multiclock). The lane's SRAM clock is tied to its clock, as both come from gates with
# the same enable at the top, and scan_en is held low as in the testbench.
LANE_FILES="$RTL/bpc_pkg.sv $FORMAL/macros.sv $GATE_FILES $RTL/bpc_sram_1p512x64.sv
  $RTL/bpc_sram_2p256x16.sv $(ls $RTL/bpc_mq_*.sv $RTL/bpc_lane*.sv) $FORMAL/lane_checks.sv"
LANE_FILES=$(echo $LANE_FILES)

cat > lane.sby <<SBY
[tasks]
proof
control

[options]
mode prove
multiclock on
timeout $TIMEOUT
control: expect fail

[engines]
abc pdr

[script]
proof: read_slang --top bpc_lane $LANE_FILES
control: read_slang -D CONTROL --top bpc_lane $LANE_FILES
prep -top bpc_lane
flatten
delete -input bpc_lane/sram_clk bpc_lane/scan_en
cd bpc_lane
connect -set sram_clk clk
connect -set scan_en 1'b0
cd ..
memory_map
techmap
opt -fast
setundef -undriven -anyseq
setundef -anyseq
SBY

for pair in summary byte_out; do
  if [ $pair = summary ]; then
    proof="read_rtlil $OUT/summary.il; read_rtlil $OUT/summary_92.il"
    control="$proof"
    define="-D CONTROL"
    clocks="multiclock on"
  else
    proof="read_rtlil $OUT/byte_out.il; read_rtlil $OUT/byte_out_4.il"
    control="read_rtlil $OUT/byte_out.il; read_rtlil $OUT/byte_out_4c.il"
    define=""
    clocks="multiclock off"
  fi
  cat > $pair.sby <<SBY
[tasks]
proof
control

[options]
mode prove
$clocks
timeout $TIMEOUT
control: expect fail

[engines]
abc pdr

[script]
proof: $proof
control: $control
proof: read_slang --top ${pair}_pair --extern-modules $FORMAL/mutant_pairs.sv
control: read_slang $define --top ${pair}_pair --extern-modules $FORMAL/mutant_pairs.sv
prep -top ${pair}_pair
flatten
memory_map
techmap
opt -fast
setundef -undriven -anyseq
setundef -anyseq
SBY
done

status=0
# one task at a time
for task in lane:proof lane:control summary:proof summary:control byte_out:proof byte_out:control; do
  sby -f ${task%%:*}.sby ${task##*:} > ${task%%:*}_${task##*:}.log 2>&1 || status=1
done

# verdicts
for variant in 30 30c; do
  verdict=$(grep -o '[0-9]* are proven and [0-9]* are unproven' equiv_$variant.log || echo 'did not finish')
  printf '%-28s %s, %s s\n' "equiv_$variant" "$verdict" "$(cat equiv_$variant.seconds)"
done
grep -q 'Equivalence successfully proven!' equiv_30.log || status=1
grep -q 'unproven \$equiv cells' equiv_30c.log || status=1
for task in lane_proof lane_control summary_proof summary_control byte_out_proof byte_out_control; do
  verdict=$(grep -o 'DONE (.*' $task/logfile.txt 2>/dev/null || echo 'did not run')
  seconds=$(grep -o 'Elapsed clock time.*(\([0-9]*\))' $task/logfile.txt 2>/dev/null | grep -o '([0-9]*)' | tr -d '()')
  printf '%-28s %s, %s s\n' "$task" "$verdict" "${seconds:-?}"
done
exit $status
