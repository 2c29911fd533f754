#!/bin/sh
name=$1
variant=$2
build=$3
here=$(dirname "$0")
base=$build/$name-$variant

mkdir -p "$build"
sed "s/^  VARIANT: 0;/  VARIANT: $variant;/" "$here/$name.m" > "$base.m"
grep -q "^  VARIANT: $variant;" "$base.m" || exit 2

${RUMUR:-rumur} --quiet --threads "${MODEL_THREADS:-4}" --deadlock-detection off \
  --colour off --output "$base.c" "$base.m" || exit 2
${MODEL_CC:-cc} -O2 -mcx16 -o "$base" "$base.c" -lpthread || exit 2

start=$(date +%s)
"$base" > "$base.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

# The verifier exits non-zero on an error and on a cover never hit.
explored=$(grep -E 'states, .* rules fired' "$base.log" | sed 's/^[[:space:]]*//')
echo "$name variant $variant: $explored ($seconds s wall)"
[ $status -eq 0 ] && exit 0
exit 1
