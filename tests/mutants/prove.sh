#!/bin/sh
# tests/mutants/prove.sh CHANGE [FOLDER] [SECONDS]
set -e
change=$1
folder=${2:-build/mutants/$change}
seconds=${3:-900}
root=$(cd "$(dirname "$0")/../.." && pwd)
mkdir -p "$folder"

# CHANGED COPY
# queued_hold_B: bank B's copy of the slice queue keeps its value through a reset.
# rival_M_L: lane M's head_valid is taken as 1 in the rival term of lane L.
# credit_hold: the credit pulse keeps its value through a reset, which shows
# at the credit output and must fail the proof.
# The queue copy is proved with every compactor input free but the grant, and
# the rival terms only with the slices and the top that the interface note
# describes, since a result pulse for a row never sent ends a pass early.
top=sce_merge_compactor_pair
case $change in
  queued_hold_*)
    bank=$(echo "$change" | cut -d_ -f3)
    edit="s/^        queued\[b\] <= 2'd0;/        queued[b] <= (b == $bank) ? queued[b] : 2'd0;/"
    ;;
  credit_hold)
    edit="s/^      credit <= 1'b0;/      credit <= credit;/"
    ;;
  rival_*)
    older=$(echo "$change" | cut -d_ -f2)
    lane=$(echo "$change" | cut -d_ -f3)
    edit="s/assign rivals\[m\] = head_valid\[m\] \&\& /assign rivals[m] = (head_valid[m] || (m == $older \&\& l == $lane)) \&\& /"
    top=sce_merge_compactor_contract
    ;;
  *)
    echo "prove: unknown change $change" >&2
    exit 2
    ;;
esac
sed -e "$edit" -e 's/^module sce_merge_compactor$/module sce_merge_compactor_changed/' \
  "$root/rtl/sce_merge_compactor.sv" > "$folder/changed.sv"
if cmp -s "$root/rtl/sce_merge_compactor.sv" "$folder/changed.sv" || [ "$(diff "$root/rtl/sce_merge_compactor.sv" "$folder/changed.sv" | grep -c '^>')" != 2 ]; then
  echo "prove: $change did not apply as one line and the module name" >&2
  exit 2
fi

# MITER
# Every flop starts at zero, as for the sign-off command's own proofs, and the
# output is 1 in any cycle in which the two copies differ at any output.
yosys -q -w "Treating undriven bit" -l "$folder/yosys.log" -p "
  read_slang --ignore-assertions $root/rtl/sce_pkg.sv $root/rtl/sce_merge_queue.sv $root/rtl/sce_merge_compactor.sv \
    $folder/changed.sv $root/tests/mutants/compactor_pair.sv $root/tests/mutants/compactor_contract.sv --top $top
  proc
  flatten
  delete -port o:* w:differ %d
  memory -nomap
  memory_map
  opt
  techmap
  opt -fast
  setundef -zero -init
  async2sync
  dffunmap
  aigmap
  write_aiger -zinit $folder/pair.aig
"

# PROOF
# Signal correspondence merges what the change leaves equal. When that removes
# every flop, a combinational check of the output ends the proof, and otherwise
# property-directed reachability looks for an inductive invariant.
yosys-abc -c "read_aiger $folder/pair.aig; strash; scorr; dc2; print_stats; write_aiger $folder/reduced.aig" \
  > "$folder/reduce.log" 2>&1
if grep -q "lat = *0 " "$folder/reduce.log"; then
  yosys-abc -c "read_aiger $folder/reduced.aig; iprove" > "$folder/proof.log" 2>&1 || true
else
  yosys-abc -c "read_aiger $folder/reduced.aig; pdr -T $seconds; write_cex $folder/trace.cex" > "$folder/proof.log" 2>&1 || true
fi
if grep -q "Property proved\|^UNSATISFIABLE" "$folder/proof.log"; then
  echo "$change: proved equivalent"
elif grep -q "asserted in frame\|^SATISFIABLE" "$folder/proof.log"; then
  echo "$change: differs ($(grep -m1 'asserted in frame\|^SATISFIABLE' "$folder/proof.log"))"
  exit 1
else
  echo "$change: undecided after $seconds s"
  exit 3
fi
