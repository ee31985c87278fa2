#!/bin/bash
# Runs one flow stage again from the input database of the build and compares the DEF of both outputs
set -euo pipefail
stage=$1
input=$2
script=$3
build=$FLOW_BUILD
scratch=$FLOW_BUILD/repeat/$stage
top=$FLOW_TOP

rm -rf "$scratch"
mkdir -p "$scratch/$stage"
[ "$input" = - ] || mkdir -p "$scratch/$input"
for file in "$top.odb" "$top.v" "$top.spef"; do
  if [ -f "$build/$input/$file" ]; then
    ln -s "$(realpath "$build/$input/$file")" "$scratch/$input/$file"
  fi
done

# The ECO's last attempt read the list of nets that an earlier attempt found without pin access
if [ -f "$build/$stage/access_nets.txt" ]; then
  cp "$build/$stage/access_nets.txt" "$scratch/$stage/"
fi

log=$scratch/$stage.log
if [ "$stage" = synth ]; then
  env FLOW_STAGE_DIR="$scratch/synth" FLOW_LIB_DIR="$FLOW_PLATFORM_DIR/lib/NLDM" yosys -c "$FLOW_HOME/$script" > "$log" 2>&1
else
  env FLOW_BUILD="$scratch" FLOW_FINAL_INPUT="$scratch/$input/$top.odb" openroad -no_init -no_splash -exit "$FLOW_HOME/$script" \
    > "$log" 2>&1
fi

# DIGESTS
digest() {
  if [ "$stage" = synth ]; then
    sha256sum < "$1/synth/$top.v" | cut -d' ' -f1
  else
    env DIGEST_DB="$1/$stage/$top.odb" DIGEST_DEF="$scratch/$2.def" openroad -no_init -no_splash -exit scripts/def_digest.tcl \
      > "$scratch/digest_$2.log" 2>&1
    sha256sum < "$scratch/$2.def" | cut -d' ' -f1
  fi
}
first=$(digest "$build" first)
second=$(digest "$scratch" second)
if [ "$first" != "$second" ]; then
  echo "repeat_stage: $stage FAIL, the second run differs ($first against $second)"
  exit 1
fi
echo "repeat_stage: $stage same output, sha256 $first"
