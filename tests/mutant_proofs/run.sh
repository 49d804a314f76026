#!/bin/sh
# Equivalence proofs of surviving mutants

set -u
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
HERE=$ROOT/tests/mutant_proofs

# Take the build folder, then the proofs to run, by default all of them
# The mutants named observable are ones that change an output, and their proofs must give a counterexample. The proofs
# window_rate, window_start and ring_bound show rules of one copy that the pair proofs assume, and fit_line_clear shows
# on one copy of release 2.0's fit that no value written into the line in a reset clock is ever read.
OUT=${1:-$ROOT/build/mutants/proofs}
[ $# -gt 0 ] && shift
PROOFS=${*:-window_rate ring_bound data_gate_test_enable phase_select job_read_reset accumulator_active held_position_fit held_position_stats held_position_output fifo_last_entry fifo_head_use observable}
ACC_COUNT=${ACC_COUNT:-8}
LIMIT=${PROOF_SECONDS:-900}
mkdir -p "$OUT"
OUT=$(cd "$OUT" && pwd)

# Take the RTL from a folder that holds rtl/ and design.json, by default the project's own
# The ECO's patched copy is one such folder.
SOURCE=$(cd "${PROOF_SOURCE:-$ROOT}" && pwd)
echo "mutant proofs: RTL of $SOURCE"
RTL_FILES=$(python3 -c 'import json, os, sys; print(" ".join(sys.argv[1] + "/rtl/" + os.path.basename(f) for f in json.load(open(sys.argv[1] + "/design.json"))["files"]))' "$SOURCE")
STATS_FILES="$SOURCE/rtl/pca_clock_gate.sv $SOURCE/rtl/pca_sram_bank.sv $SOURCE/rtl/pca_stats_lane.sv $SOURCE/rtl/pca_stats.sv $SOURCE/rtl/pca_regs.sv"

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
  # The proofs of rules of one copy have a harness of their own and no mutant
  if [ "$proof" = window_rate ]; then
    write_script "$folder" window_rate "" "$HERE/models.sv $RTL_FILES $HERE/window_rate.sv" "cutpoint w:dut.u_regs.cfg_*"
  elif [ "$proof" = window_start ]; then
    write_script "$folder" window_rate "-D START_LEAD" "$HERE/models.sv $RTL_FILES $HERE/window_rate.sv" "cutpoint w:dut.u_regs.cfg_*"
  elif [ "$proof" = fit_line_clear ]; then
    write_script "$folder" fit_line_clear "" "$HERE/models.sv $RTL_FILES $HERE/fit_line_clear.sv" ""
  elif [ "$proof" = ring_bound ]; then
    write_script "$folder" ring_bound "" "$HERE/models.sv $RTL_FILES $HERE/ring_bound.sv" \
      "cutpoint w:u_cdc.ack w:u_cdc.clk_reset_hold w:u_cdc.answer_status w:u_cdc.answer_rdata"
  else
    if ! python3 "$HERE/mutants.py" "$SOURCE" "$folder" "$proof" > "$folder/mutant.txt"; then
      echo "proof $proof: FAIL, the mutant could not be written"
      failed=1
      continue
    fi
    harness=$(sed -n 1p "$folder/mutant.txt")
    copies=$(sed -n 2p "$folder/mutant.txt")
    rules=$(sed -n 3p "$folder/mutant.txt")
    case $harness in
      stats)
        write_script "$folder" stats_equivalence "-D SAME_WRITES" "$HERE/models.sv $STATS_FILES $copies $HERE/stats_equivalence.sv" ""
        ;;
      stats_differing_writes)
        write_script "$folder" stats_equivalence "" "$HERE/models.sv $STATS_FILES $copies $HERE/stats_equivalence.sv" ""
        ;;
      stats_position)
        write_script "$folder" stats_equivalence "-D SAME_WRITES -D POSITION_FREE" "$HERE/models.sv $STATS_FILES $copies $HERE/stats_equivalence.sv" ""
        ;;
      unit:*)
        unit=$(echo "$harness" | cut -d: -f2)
        python3 "$HERE/unit_pair.py" "$SOURCE/rtl/$unit.sv" "$unit" "$folder/unit_equivalence.sv" "$rules" ||
          { echo "proof $proof: FAIL, the harness could not be written"; failed=1; continue; }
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
  # Interpolation proves the window rate sooner than the default sequence. The proofs whose harness states the
  # invariants that carry an induction take a bounded check of the first frames and a k-step induction over all
  # outputs. The window bank pair runs without the merging of equal signals, since its harness names them, and the
  # induction then closes in four frames where it stays open after the merging.
  case $proof in
    observable*)
      engine="scorr; bmc3 -F 60 -T $LIMIT"
      ;;
    window_rate|window_start)
      engine="scorr; int -T $LIMIT"
      ;;
    ring_bound)
      engine="orpos; bmc3 -F 32 -T $LIMIT; ind -F 32 -T $LIMIT"
      ;;
    job_read_reset|fifo_last_entry)
      engine="scorr -F 4; orpos; bmc3 -F 32 -T $LIMIT; ind -F 32 -T $LIMIT"
      ;;
    fit_line_clear)
      engine="scorr; orpos; bmc3 -F 40 -T $LIMIT; ind -F 8 -T $LIMIT"
      ;;
    accumulator_active|accumulator_active_split)
      engine="orpos; bmc3 -F 8 -T $LIMIT; ind -F 8 -T $((LIMIT * 2))"
      ;;
    *)
      engine="scorr; dprove -T $LIMIT"
      ;;
  esac

  # Let the caller try another engine
  engine=${PROOF_ENGINE:-$engine}

  # Run in the proof's folder, where an undecided run leaves its reduced model
  (cd "$folder" && timeout $((LIMIT * 3)) yosys-abc -c "read_aiger $folder/model.aig; fold; strash; $engine" > "$folder/abc.log" 2>&1)

  # Decide at once a model that the merging leaves without flops, which the induction's engines refuse
  combinational=no
  if grep -q "The network is combinational" "$folder/abc.log"; then
    combinational=yes
    (cd "$folder" && timeout $((LIMIT * 3)) yosys-abc -c "read_aiger $folder/model.aig; fold; strash; scorr -F 4; orpos; dprove -T $LIMIT" >> "$folder/abc.log" 2>&1)
  fi
  seconds=$(( $(date +%s) - start ))
  # A counterexample of the first frames, which the induction's engine does not look for, outweighs its proof
  if grep -q "was asserted in frame\|^Networks are NOT EQUIVALENT\|^Networks are not equivalent" "$folder/abc.log"; then
    verdict=counterexample
  elif grep -q "^Property proved\|^Networks are equivalent\|^UNSATISFIABLE" "$folder/abc.log"; then
    verdict=proved
  else
    verdict=undecided
  fi

  # An induction proves nothing unless the bounded check covered all its first frames
  case $engine in
    *"ind -F"*)
      depth=$(echo "$engine" | sed -n 's/.*ind -F \([0-9]*\).*/\1/p')
      frames=$(grep -o "^No output asserted in [0-9]*" "$folder/abc.log" | grep -o "[0-9]*$" | tail -1)
      if [ $verdict = proved ] && [ $combinational = no ] && [ "${frames:-0}" -lt "$depth" ]; then
        verdict=undecided
      fi
      ;;
  esac

  # Judge the outcome, the observable change being the one that must fail
  case $proof in
    observable*)
      expected=counterexample
      ;;
    *)
      expected=proved
      ;;
  esac
  detail=$(grep -h "^Property\|^Networks\|was asserted in frame\|UNDECIDED\|^UNSATISFIABLE\|^SATISFIABLE" "$folder/abc.log" | tail -1)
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
