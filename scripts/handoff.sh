#!/bin/bash
# Hand-off folder from both levels' final files: handoff.sh BUILD OUT
set -euo pipefail

build=${1:-build}
out=${2:-$build/handoff}
top=$build/stlb
bank=$build/stlb_bank

# Name in the folder, then the file it is copied from
files=(
  stlb.gds $top/6_final.gds
  stlb.lef $top/6_final.lef
  stlb_slow.lib $top/6_final_slow.lib
  stlb_typical.lib $top/6_final_typical.lib
  stlb_fast.lib $top/6_final_fast.lib
  stlb.v $top/6_final.v
  stlb_slow.spef $top/6_final_slow.spef
  stlb_fast.spef $top/6_final_fast.spef
  stlb.func.sdc $top/6_final.func.sdc
  stlb.shift.sdc $top/6_final.shift.sdc
  stlb_bank.gds $bank/6_final.gds
  stlb_bank.lef $bank/6_final.lef
  stlb_bank_slow.lib $bank/6_final_slow.lib
  stlb_bank_typical.lib $bank/6_final_typical.lib
  stlb_bank_fast.lib $bank/6_final_fast.lib
)

missing=0
for ((i = 1; i < ${#files[@]}; i += 2)); do
  if [[ ! -s ${files[i]} ]]; then
    echo "handoff: ${files[i]} is missing or empty" >&2
    missing=1
  fi
done
if ((missing)); then
  exit 1
fi

# Provenance
# A stamp holds the md5 of each input of its stage as last built. We compare the tracked sources among them
# with the commit, and each build file among them with the file now in place, which differs when a stage
# was run again after the stages that read its output.
commit=$(git rev-parse HEAD)
changed=$(git status --porcelain --untracked-files=no | wc -l)
if ((changed == 0)); then
  tree="clean"
else
  tree="not clean, $changed tracked files changed"
fi
shopt -s nullglob
stamps=($top/*.md5 $bank/*.md5)
if [[ ! -f $top/final.md5 || ! -f $bank/final.md5 ]]; then
  echo "handoff: no final stage stamp in $top or $bank, so the files' sources are unknown" >&2
  exit 1
fi
declare -A differ=()
stale=()
for stamp in "${stamps[@]}"; do
  stage=$(basename "$(dirname "$stamp")")/$(basename "$stamp" .md5)
  while read -r sum path; do
    if [[ $path == "$build"/* ]]; then
      if [[ ! -f $path ]]; then
        stale+=("$path, read by $stage, is gone")
      elif [[ $(md5sum < "$path" | cut -d' ' -f1) != "$sum" ]]; then
        stale+=("$path, read by $stage")
      fi
    elif ! git cat-file -e "HEAD:$path" 2> /dev/null \
      || [[ $(git show "HEAD:$path" | md5sum | cut -d' ' -f1) != "$sum" ]]; then
      differ[$path]+=" $stage"
    fi
  done < "$stamp"
done

rm -rf "$out.new"
mkdir -p "$out.new"
for ((i = 0; i < ${#files[@]}; i += 2)); do
  cp -p "${files[i + 1]}" "$out.new/${files[i]}"
done

{
  echo "# Jekabpils-STLB hand-off views, assembled by scripts/handoff.sh on $(date -u '+%Y-%m-%d %H:%M') UTC"
  echo "# commit $commit, working tree $tree"
  if ((${#differ[@]} == 0)); then
    echo "# every tracked source that the stage stamps list matches the commit"
  else
    echo "# stage stamps whose sources differ from the commit:"
    for path in $(printf '%s\n' "${!differ[@]}" | sort); do
      echo "#   $path, read by${differ[$path]}"
    done
  fi
  if ((${#stale[@]} == 0)); then
    echo "# every build file that a stamp lists is the one that stage read"
  else
    echo "# build files changed or gone since a later stage read them:"
    printf '#   %s\n' "${stale[@]}"
  fi
  printf '%s\t%s\t%s\t%s\n' file bytes sha256 from
  for ((i = 0; i < ${#files[@]}; i += 2)); do
    name=${files[i]}
    printf '%s\t%s\t%s\t%s\n' "$name" "$(stat -c %s "$out.new/$name")" \
      "$(sha256sum < "$out.new/$name" | cut -d' ' -f1)" "${files[i + 1]}"
  done
} > "$out.new/manifest.tsv"

rm -rf "$out"
mv "$out.new" "$out"
echo "HANDOFF $((${#files[@]} / 2)) files -> $out (commit ${commit:0:7}, tree $tree, ${#differ[@]} sources differ, ${#stale[@]} stale)"
