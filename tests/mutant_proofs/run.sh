#!/bin/sh
# Equivalence proofs of surviving mutants

set -u
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
HERE=$ROOT/tests/mutant_proofs

# Take the build folder, then the proofs to run, by default all of them
# The mutant named observable is one that the bench catches, and its proof must give a counterexample.
OUT=${1:-$ROOT/build/mutants/proofs}
[ $# -gt 0 ] && shift
PROOFS=${*:-window_rate data_gate_test_enable job_read_reset phase_select accumulator_active held_position_bit6 fifo_last_entry observable}
ACC_COUNT=${ACC_COUNT:-8}
LIMIT=${PROOF_SECONDS:-900}
mkdir -p "$OUT"
OUT=$(cd "$OUT" && pwd)

RTL_FILES=$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + f for f in json.load(open(sys.argv[1] + "/design.json"))["files"]))' "$ROOT")
STATS_FILES="$ROOT/rtl/pca_clock_gate.sv $ROOT/rtl/pca_sram_bank.sv $ROOT/rtl/pca_stats_lane.sv $ROOT/rtl/pca_stats.sv $ROOT/rtl/pca_regs.sv"

# Write the model script of one proof
# Both sides start with every register at zero, and undriven signals become free inputs of the model. The design's
# own assertion in the output unit is left to the bench. Flops behind clock gates, and the ring clock's flops, which
# the harness clocks by a gate on the sample clock, become flops on the sample clock with an enable, so that the model
# takes one step a sample clock.
write_script() {
  folder=$1
  top=$2
  defines=$3
  files=$4
  cut=$5
  cat > "$folder/model.ys" <<EOF
read_slang $defines -G ACC_COUNT=$ACC_COUNT $files --top $top
hierarchy -top $top
$cut
setundef -undriven -anyseq $top
proc
flatten
opt_clean -purge
write_json $folder/gated.json
!python3 $HERE/ungate.py $folder/gated.json $folder/ungated.json > $folder/ungate.log
design -reset
read_json $folder/ungated.json
hierarchy -top $top
chformal -remove a:src=*pca_result_out*
prep -top $top
memory_map
opt -fast
async2sync
formalff -clk2ff
zinit -all
chformal -lower
setundef -undriven -anyseq
opt -fast
techmap
opt -fast
dffunmap
aigmap
opt_clean
stat
write_aiger -I -B -zinit -map $folder/model.aim $folder/model.aig
EOF
}

failed=0
for proof in $PROOFS; do
  folder=$OUT/$proof
  rm -rf "$folder"
  mkdir -p "$folder"
  echo "proof $proof: starting in $folder"

  # Choose the harness and write the mutant's copy of the source
  if [ "$proof" = window_rate ]; then
    write_script "$folder" window_rate "" "$HERE/models.sv $RTL_FILES $HERE/window_rate.sv" "cutpoint w:dut.u_regs.cfg_*"
  else
    if ! python3 "$HERE/mutants.py" "$ROOT" "$folder" "$proof" > "$folder/mutant.txt"; then
      echo "proof $proof: FAIL, the mutant could not be written"
      failed=1
      continue
    fi
    harness=$(sed -n 1p "$folder/mutant.txt")
    copies=$(sed -n 2p "$folder/mutant.txt")
    case $harness in
      stats)
        write_script "$folder" stats_equivalence "-D SAME_WRITES" "$HERE/models.sv $STATS_FILES $copies $HERE/stats_equivalence.sv" ""
        ;;
      stats_differing_writes)
        write_script "$folder" stats_equivalence "" "$HERE/models.sv $STATS_FILES $copies $HERE/stats_equivalence.sv" ""
        ;;
      block)
        write_script "$folder" block_equivalence "" "$HERE/models.sv $RTL_FILES $copies $HERE/block_equivalence.sv" ""
        ;;
      unit:*)
        unit=$(echo "$harness" | cut -d: -f2)
        rule=$(echo "$harness" | cut -d: -f3-)
        python3 "$HERE/unit_pair.py" "$ROOT/rtl/$unit.sv" "$unit" "$folder/unit_equivalence.sv" ${rule:+"$rule"} ||
          { failed=1; continue; }
        write_script "$folder" unit_equivalence "" "$HERE/models.sv $RTL_FILES $copies $folder/unit_equivalence.sv" ""
        ;;
    esac
  fi

  # Build the model, merge the equal signals of both sides and prove the rest
  # A time-out, an error or an undecided property counts as a failure.
  start=$(date +%s)
  if ! yosys -q -l "$folder/model.log" -s "$folder/model.ys" > /dev/null 2>&1; then
    echo "proof $proof: FAIL, the model did not build, see $folder/model.log"
    failed=1
    continue
  fi
  echo "proof $proof: model built, $(yosys-abc -c "read_aiger $folder/model.aig; print_stats" 2>&1 | grep -o 'lat = *[0-9]*') latches"

  # Search the observable change by bounded model checking, which reaches deep counterexamples faster
  # Interpolation proves the window rate sooner than the default sequence. The mutant that writes differently has
  # equal signals that a four-clock induction finds.
  case $proof in
    observable)
      engine="scorr; bmc3 -F 60 -T $LIMIT"
      ;;
    window_rate)
      engine="scorr; int -T $LIMIT"
      ;;
    job_read_reset)
      engine="scorr -F 4; dprove -T $LIMIT"
      ;;
    *)
      engine="scorr; dprove -T $LIMIT"
      ;;
  esac

  # Run in the proof's folder, where an undecided run leaves its reduced model
  (cd "$folder" && timeout $((LIMIT * 3)) yosys-abc -c "read_aiger $folder/model.aig; fold; strash; $engine" > "$folder/abc.log" 2>&1)
  seconds=$(( $(date +%s) - start ))
  if grep -q "^Property proved\|^Networks are equivalent" "$folder/abc.log"; then
    verdict=proved
  elif grep -q "was asserted in frame\|^Networks are NOT EQUIVALENT" "$folder/abc.log"; then
    verdict=counterexample
  else
    verdict=undecided
  fi

  # Judge the outcome, the observable change being the one that must fail
  if [ "$proof" = observable ]; then
    expected=counterexample
  else
    expected=proved
  fi
  detail=$(grep -h "^Property\|^Networks\|was asserted in frame\|UNDECIDED" "$folder/abc.log" | tail -1)
  if [ $verdict = $expected ]; then
    echo "proof $proof: PASS, $verdict in $seconds s ($detail)"
  else
    echo "proof $proof: FAIL, $verdict in $seconds s where $expected was expected ($detail), see $folder/abc.log"
    failed=1
  fi
done

if [ $failed -eq 0 ]; then
  echo "MUTANT PROOFS PASS"
else
  echo "MUTANT PROOFS FAIL"
fi
exit $failed
