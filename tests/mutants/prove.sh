#!/bin/sh
# tests/mutants/prove.sh CHANGE [FOLDER] [SECONDS]; RTL_DIR picks another copy of rtl/
set -e
change=$1
folder=${2:-build/mutants/$change}
seconds=${3:-900}
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
mkdir -p "$folder"

# CHANGED COPY
# queued_hold_B: bank B's copy of the slice queue keeps its value through a reset.
# rival_M_L: lane M's head_valid is taken as 1 in the rival term of lane L.
# credit_hold: the credit pulse keeps its value through a reset, which shows
# at the credit output and must fail the proof.
# write_reset: each write enable of the partial-output banks takes a free value
# at every edge that samples rst_n low (top mutant 31 sets bank 6's).
# write_reset_hit: the same, with bank 5 also written on filter results as in
# top mutant 0, which must fail.
# The queue copy is proved with every compactor input free but the grant. The
# rival terms hold only with the slices and the top that the interface note
# describes, since a result pulse for a row never sent ends a pass early, and
# order.py proves them by the compactor's row order instead of a miter.
module=sce_merge_compactor
top=sce_merge_compactor_pair
lines=2
free_reset="s/^        write_valid\[b\] <= 1'b0;/        write_valid[b] <= reset_choice[b];/"
free_declare="s/^  logic             write_valid \[BANKS\];/&\n  logic [BANKS-1:0] reset_choice;/"
case $change in
  queued_hold_*)
    bank=$(echo "$change" | cut -d_ -f3)
    edit="s/^        queued\[b\] <= 2'd0;/        queued[b] <= (b == $bank) ? queued[b] : 2'd0;/"
    ;;
  credit_hold)
    edit="s/^      credit <= 1'b0;/      credit <= credit;/"
    ;;
  rival_*)
    "$root/tests/mutants/order.py" --out "$folder" --seconds "$seconds" || exit $?
    echo "$change: proved equivalent"
    exit 0
    ;;
  write_reset)
    module=sce_merge
    top=sce_merge_pair
    lines=3
    edit="$free_reset;$free_declare"
    ;;
  write_reset_hit)
    module=sce_merge
    top=sce_merge_pair
    lines=4
    edit="$free_reset;$free_declare;s/= slice_pass_proj \&\& res_valid_q/= (slice_pass_proj ^ (b == 5)) \&\& res_valid_q/"
    ;;
  *)
    echo "prove: unknown change $change" >&2
    exit 2
    ;;
esac
sed -e "$edit" -e "s/^module $module\$/module ${module}_changed/" "$rtl/$module.sv" > "$folder/changed.sv"
if [ "$(diff "$rtl/$module.sv" "$folder/changed.sv" | grep -c '^>' || true)" != "$lines" ]; then
  echo "prove: $change did not apply as $lines changed lines" >&2
  exit 2
fi

# MITER
# Every flop starts at zero, as for the sign-off command's own proofs, and the
# output is 1 in any cycle in which the two copies differ at any output.
# The merge pair cuts out the bank SRAMs and compares their pins instead.
sources="$rtl/sce_pkg.sv $rtl/sce_merge_queue.sv $rtl/sce_merge_compactor.sv"
harness=$root/tests/mutants/compactor_pair.sv
if [ "$module" = sce_merge ]; then
  sources="$sources $rtl/sce_merge.sv $rtl/sce_merge_word_buffer.sv $rtl/sce_merge_write_arbiter.sv"
  harness=$root/tests/mutants/merge_pair.sv
fi
yosys -q -w "Treating undriven bit" -l "$folder/yosys.log" -p "
  read_slang --ignore-assertions $sources $folder/changed.sv $harness --top $top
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
  if [ "$module" = sce_merge ]; then
    echo "$change: proved equal at every output but pout_data, and at the bank pins but in the cycle after a reset edge"
  else
    echo "$change: proved equivalent"
  fi
elif grep -q "asserted in frame\|^SATISFIABLE" "$folder/proof.log"; then
  echo "$change: differs ($(grep -m1 'asserted in frame\|^SATISFIABLE' "$folder/proof.log"))"
  exit 1
else
  echo "$change: undecided after $seconds s"
  exit 3
fi
