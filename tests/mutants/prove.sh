#!/bin/sh
# Prove a demod_ctrl mutant equivalent at the core's ports
set -eu

number=$1
out=$(mkdir -p "$2" && cd "$2" && pwd)
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=$out/mutant_$number

rm -rf "$work"
mkdir -p "$work/rtl"

# Sources of the release under test, release 1.0 unless DESIGN names
# another description (eco/dither_reset/design.json for 1.1)
design=${DESIGN:-design.json}
files=$(cd "$root" && python3 -c "import json; print(' '.join('$root/' + f for f in json.load(open('$design'))['files']))")
control=$(printf '%s\n' $files | grep '/demod_ctrl\.sv$')

# Mutated copy of the control, renamed
cp "$control" "$work/rtl/demod_ctrl.sv"
(cd "$work" && patch -s -p1 < "$here/mutant_$number.patch")
sed 's/^module demod_ctrl (/module demod_ctrl_mutant (/' "$work/rtl/demod_ctrl.sv" > "$work/demod_ctrl_mutant.sv"

# Mutant 23 only reaches the bin averager, so its proof can leave the
# frontend's valid bits free, which covers every sequence the frontend makes.
# Mutants 102 and 108 need their own invariants in the harness, and their
# proofs leave out a core reset in the cycle after a write that only the
# mutant deferred (see README.rst).
options=""
scope=""
case "$number" in
  23) options="-G FREE_FRONTEND=1" ;;
  102|108)
    options="-G INVARIANTS=$number -G RESET_GUARD=1"
    scope=", with no core reset in a cycle that only the mutant defers a write into"
    ;;
  902) options="-G INVARIANTS=108 -G RESET_GUARD=1" ;;
esac

# Flat netlist without the RTL's own assertions
yosys -q -l "$work/prepare.log" -p "
  read_slang --empty-blackboxes --top mutant_miter $options $files $work/demod_ctrl_mutant.sv $here/sram_models.sv $here/miter.sv
  hierarchy -top mutant_miter
  proc
  chformal -remove t:\$check a:src=*miter.sv:* %d
  flatten
  opt_expr
  opt_clean
  write_json $work/flat.json
"
python3 "$here/gates_to_enables.py" "$work/flat.json" "$work/enabled.json"

# Unreset state starts at zero in both copies. A register that the mutant
# leaves without reset starts anywhere instead.
initial="zinit -all"
if [ "$number" = 23 ]; then
  initial="$initial; abstract -init w:mutant.g_mutant.u_ctrl.bin_first_pipe"
fi

# Same model preparation as SymbiYosys uses for its AIGER engines
yosys -q -l "$work/model.log" -p "
  read_json $work/enabled.json
  hierarchy -top mutant_miter
  $initial
  prep -top mutant_miter
  memory_nordff
  async2sync
  chformal -assume -early
  opt_clean
  formalff -setundef -clk2ff -ff2anyinit
  chformal -live -fair -cover -remove
  opt_clean
  setundef -undriven -anyseq
  opt -fast
  opt -full
  techmap
  opt -fast
  memory_map -formal
  formalff -clk2ff -ff2anyinit
  simplemap
  dffunmap
  aigmap
  opt_clean
  stat
  write_aiger -I -B -zinit -no-startoffset -map $work/miter.aim $work/miter.aig
"

# Merge the registers that both copies share, then prove every property.
# Signal correspondence is proved by induction, so the reduced model has the
# same properties as the full one. When it leaves registers behind, property
# directed reachability gets the rest.
reduce="read_aiger $work/miter.aig; fold; strash; print_stats; scorr; dc2; scorr; print_stats"
(cd "$work" && yosys-abc -c "$reduce; dprove") | tee "$work/dprove.log"
if grep -q "^UNSATISFIABLE" "$work/dprove.log"; then
  echo "mutant $number: equivalent at the ports$scope"
  exit 0
fi
if grep -q "was asserted" "$work/dprove.log"; then
  echo "mutant $number: differs from demod_ctrl"
  exit 1
fi
(cd "$work" && yosys-abc -c "$reduce; pdr -v") | tee "$work/pdr.log"
grep -q "^Property proved" "$work/pdr.log"
echo "mutant $number: equivalent at the ports$scope"
