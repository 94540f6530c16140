#!/bin/sh
# Equivalence proofs of the mutants 4, 32 and 92 that the testbench cannot catch.
# Run from the project's root: tb/formal/prove_mutants.sh [OUT], default build/formal.
set -e

ROOT=$(pwd)
FORMAL=$ROOT/tb/formal
RTL=$ROOT/rtl
OUT=$(mkdir -p "${1:-build/formal}" && cd "${1:-build/formal}" && pwd)
cd "$OUT"

# modules as the mutant check reads them, and their mutants
yosys -q -l byte_out.log -p "read_slang --top bpc_mq_byte_out $RTL/bpc_mq_byte_out.sv; proc; opt_clean; write_rtlil byte_out.il"
yosys -q -l summary.log -p "read_slang --top bpc_lane_summary $RTL/bpc_lane_summary.sv; proc; opt_clean; write_rtlil summary.il"
python3 "$FORMAL/mutate.py" 4 byte_out.il byte_out_4.il byte_out_4
python3 "$FORMAL/mutate.py" 4-control byte_out.il byte_out_4c.il byte_out_4
python3 "$FORMAL/mutate.py" 32 byte_out.il byte_out_32.il byte_out_32
python3 "$FORMAL/mutate.py" 32-control byte_out.il byte_out_32c.il byte_out_32
python3 "$FORMAL/mutate.py" 92 summary.il summary_92.il summary_92

# Mutant 32 changes logic only, so the registers are matched by name and every
# matched signal is proved equal.
for variant in 32 32c; do
  yosys -l "equiv_$variant.log" -p "read_rtlil byte_out.il; read_rtlil byte_out_$variant.il
    async2sync; equiv_make bpc_mq_byte_out byte_out_32 equiv; hierarchy -top equiv
    equiv_simple -undef; equiv_induct -undef; equiv_status" > /dev/null
done

# The lane property of mutant 92, then the miters. Each control task must fail.
LANE_FILES="$RTL/bpc_pkg.sv $FORMAL/macros.sv $RTL/bpc_sram_1p512x64.sv $RTL/bpc_sram_2p256x16.sv
  $RTL/bpc_mq_qe_table.sv $RTL/bpc_mq_byte_out.sv $RTL/bpc_mq_coder.sv $RTL/bpc_lane_summary.sv
  $RTL/bpc_lane_column.sv $RTL/bpc_lane_scan.sv $RTL/bpc_lane_coder.sv $RTL/bpc_lane_op_fifo.sv
  $RTL/bpc_lane_output.sv $RTL/bpc_lane.sv $FORMAL/lane_checks.sv"
LANE_FILES=$(echo $LANE_FILES)

cat > lane.sby <<SBY
[tasks]
proof
control

[options]
mode prove
control: expect fail

[engines]
abc pdr

[script]
proof: read_slang --top bpc_lane $LANE_FILES
control: read_slang -D CONTROL --top bpc_lane $LANE_FILES
prep -top bpc_lane
flatten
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
  else
    proof="read_rtlil $OUT/byte_out.il; read_rtlil $OUT/byte_out_4.il"
    control="read_rtlil $OUT/byte_out.il; read_rtlil $OUT/byte_out_4c.il"
    define=""
  fi
  cat > $pair.sby <<SBY
[tasks]
proof
control

[options]
mode prove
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
printf '%-28s %s\n' "mutant 32, matched signals" "$(grep -o 'Equivalence successfully proven!\|Found a total of [0-9]* unproven' equiv_32.log)"
printf '%-28s %s\n' "control 32" "$(grep -o 'Equivalence successfully proven!\|Found a total of [0-9]* unproven' equiv_32c.log)"
grep -q 'Equivalence successfully proven!' equiv_32.log || status=1
grep -q 'unproven \$equiv cells' equiv_32c.log || status=1
for task in lane_proof lane_control summary_proof summary_control byte_out_proof byte_out_control; do
  printf '%-28s %s\n' "$task" "$(grep -o 'DONE (.*' $task/logfile.txt 2>/dev/null || echo 'did not run')"
done
exit $status
