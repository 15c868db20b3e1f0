#!/usr/bin/env bash
# Build and check the Murphi models; "run.sh mutants" checks that each broken variant is caught
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/model
threads=4
mkdir -p "$out"

command -v rumur >/dev/null || { echo "model: rumur not found (apt package rumur)"; exit 1; }
command -v gcc >/dev/null || { echo "model: gcc not found"; exit 1; }

# Build one model into $out/NAME and run it; prints the verifier's log path
check() {
  local name=$1 source=$2
  rumur --threads "$threads" --colour off --deadlock-detection stuck --output "$out/$name.c" "$source"
  gcc -std=gnu11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread
  set +e
  timeout 300 "$out/$name" > "$out/$name.log" 2>&1
  local status=$?
  set -e
  return $status
}

summary() {
  local log=$1
  grep -E '^[[:space:]]+[0-9]+ states, [0-9]+ rules fired in' "$log" | sed 's/^[[:space:]]*//'
}

# Copy a model with one rule broken; the edit must change the file
mutant() {
  local name=$1 model=$2 expression=$3
  sed -e "$expression" "$root/model/$model.m" > "$out/$name.m"
  if cmp -s "$root/model/$model.m" "$out/$name.m"; then
    echo "model: mutant $name does not apply"
    exit 1
  fi
}

if [[ ${1:-} != mutants ]]; then
  failed=0
  for model in stlb_walk_protocol stlb_bank_pipeline; do
    if check "$model" "$root/model/$model.m" \
       && grep -q 'No error found' "$out/$model.log" \
       && [[ -n $(summary "$out/$model.log") ]]; then
      echo "model $model: PASS, $(summary "$out/$model.log")"
    else
      echo "model $model: FAIL, see $out/$model.log"
      failed=1
    fi
  done
  exit $failed
fi

# Broken variants, each with the message that must stop it
declare -A edit message source

source[merge_any_access]=stlb_walk_protocol
edit[merge_any_access]='s/& queue\[e\].acc = acc then/then/'
message[merge_any_access]='answer from a walk of another access type'

source[poisoned_beat_answered]=stlb_walk_protocol
edit[poisoned_beat_answered]='s/^  if walk\[e\].poisoned then$/  if false then/'
message[poisoned_beat_answered]='removed translation answered after inv_done|lookup after the invalidation got the removed translation|combined entry left after inv_done'

source[done_before_answers]=stlb_walk_protocol
edit[done_before_answers]='s/^  inv_busy & !BankBusy() & !AnswersPending()$/  inv_busy/'
message[done_before_answers]='inv_done before every answer from an earlier final beat'

source[table_beats_of_poisoned_walk]=stlb_walk_protocol
edit[table_beats_of_poisoned_walk]='s/^    if !walk\[e\].poisoned then$/    if true then/'
message[table_beats_of_poisoned_walk]='entry left after inv_done'

source[no_new_probe]=stlb_walk_protocol
edit[no_new_probe]='/walk\[e\].stale_probe := true;/d'
message[no_new_probe]='removed translation answered after inv_done|lookup after the invalidation got the removed translation'

source[no_third_poison_hold]=stlb_walk_protocol
edit[no_third_poison_hold]='s/walk\[e\].count = POISON_LIMIT & !walk\[e\].poisoned/false/'
message[no_third_poison_hold]='walk poisoned more than three times'

source[hold_from_issue_only]=stlb_walk_protocol
edit[hold_from_issue_only]='s/^    & !(exists e: Entry do walk\[e\].state = WalkHeld & walk\[e\].delayed end)$/    \& true/'
message[hold_from_issue_only]='held walk delayed by a second invalidation'

source[reissue_before_slot]=stlb_walk_protocol
edit[reissue_before_slot]='/^    fill_count := fill_count + 1;$/a\    if walk[e].poisoned then queue[e].state := EntryOffered; end;'
message[reissue_before_slot]='walk request for an ID already in flight|walk table matches the miss queue'

source[short_bypass]=stlb_bank_pipeline
edit[short_bypass]='s/^  BYPASS: 3;/  BYPASS: 2;/'
message[short_bypass]='one walk per page|waiters only on busy entries'

source[bypass_newest_first]=stlb_bank_pipeline
edit[bypass_newest_first]='s/^        older := BYPASS + 1 - h;/        older := h;/'
message[bypass_newest_first]='one walk per page|waiters only on busy entries'

source[late_fill_write]=stlb_bank_pipeline
edit[late_fill_write]='s/^  elsif pipe\[2\].kind = FillSlot & !pipe\[2\].poisoned & pipe\[2\].size = Size4K then/  elsif false then/'
message[late_fill_write]='lookup after a fill.s slot missed the fill'

source[late_inv_clear]=stlb_bank_pipeline
edit[late_inv_clear]='s/^  elsif pipe\[3\].kind = InvAddrSlot then/  elsif pipe[4].kind = InvAddrSlot then/'
message[late_inv_clear]='lookup after an invalidation hit a removed entry'

source[commit_ignores_large_hit]=stlb_bank_pipeline
edit[commit_ignores_large_hit]='s/^    if !slot.hit & !slot.large_hit then/    if !slot.hit then/'
message[commit_ignores_large_hit]='response to a lookup that is not waiting|a lookup is held once'

source[lost_replay]=stlb_bank_pipeline
edit[lost_replay]='s/^  elsif (exists i: Id do retry\[i\].valid end) & EntryFree() then/  elsif false then/'
message[lost_replay]='a parked miss is offered again'

failed=0
for name in "${!edit[@]}"; do
  mutant "$name" "${source[$name]}" "${edit[$name]}"
  if check "$name" "$out/$name.m"; then
    echo "mutant $name: NOT CAUGHT"
    failed=1
  elif grep -Eq "${message[$name]}" "$out/$name.log"; then
    echo "mutant $name: caught ($(grep -Eo "${message[$name]}" "$out/$name.log" | head -1))"
  else
    echo "mutant $name: FAIL, stopped for another reason, see $out/$name.log"
    failed=1
  fi
done
exit $failed
