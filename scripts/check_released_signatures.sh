#!/bin/bash
set -euo pipefail
released=${1:?name the released commit}
commit=${2:-HEAD}
repo=$(git rev-parse --show-toplevel)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

recipes() {
  local tree=$1 grade
  for grade in "" 1g; do
    local build=build/flow${grade:+_$grade}
    if ! (cd "$tree" && env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(env | sed -n 's/^\(FLOW_[A-Za-z0-9_]*\)=.*/-u \1/p') \
        make -n -B GRADE=$grade ECO_PATCH=eco/eco1${grade:+_$grade}.eco $build/final/inputs.sha256 \
        $build/views/malaita_eq.lef $build/final/malaita_eq.gds $build/metal_eco/eco1/inputs.sha256) > "$work/make.log" 2>&1; then
      echo "check_released_signatures: FAIL, make cannot expand the stages at $(git -C "$tree" rev-parse --short HEAD)" >&2
      grep -v '^make\[' "$work/make.log" | tail -3 >&2
      return 1
    fi
    awk '/sha256sum / { on = 1 } on { print } /inputs\.sha256\.new/ { on = 0 }' "$work/make.log"
  done
}

for side in released commit; do
  git clone -q "$repo" "$work/$side"
  git -C "$work/$side" checkout -q "${!side}"
  recipes "$work/$side" > "$work/$side.txt"
done

stages=$(grep -c 'sha256sum ' "$work/commit.txt" || true)
if [ "$stages" -lt 34 ]; then
  echo "check_released_signatures: FAIL, only $stages signature recipes found at $commit"
  exit 1
fi
status=0
if ! diff "$work/released.txt" "$work/commit.txt" > "$work/recipes.diff"; then
  echo "check_released_signatures: FAIL, signature recipes differ"
  head -20 "$work/recipes.diff"
  status=1
fi
files=$(grep -o 'sha256sum [^;]*' "$work/commit.txt" | tr ' ' '\n' | grep -v -E '^(sha256sum|build/.*|)$' | sort -u)
count=0
for file in $files; do
  count=$((count + 1))
  if ! git -C "$repo" diff --quiet "$released" "$commit" -- "$file"; then
    echo "check_released_signatures: FAIL, $file differs"
    status=1
  fi
done
echo "check_released_signatures: $stages signature recipes, $count input files outside build/, $commit against $released"
[ $status -eq 0 ] && echo "check_released_signatures: PASS"
exit $status
