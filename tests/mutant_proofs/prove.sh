#!/bin/sh
# Mutant equivalence proof
#
# prove.sh LABEL SBY_TEMPLATE RTL_FILE PATCH BUILD_DIR TIME_LIMIT
# Prints one line and exits 0 only when sby proves the miter. A PATCH of -
# makes no mutated copy, for a model that states the mutation itself.

label=$1
template=$2
source=$3
patch_file=$4
build=$5
limit=$6
root=$(pwd)

rm -rf "$build"
mkdir -p "$build"

# Resolve the folder, because patch refuses to write through a symbolic link
build=$(cd "$build" && pwd -P)

# Copy the unit, apply the mutation and rename its module
if [ "$patch_file" != - ]; then
  module=$(sed -n 's/^module \([a-z0-9_]*\).*/\1/p' "$source" | head -n 1)
  copy="$build/${module}_mutant.sv"
  if [ -z "$module" ] || ! patch -s -o "$copy" "$source" < "$patch_file" > "$build/patch.log" 2>&1; then
    echo "mutant-proofs: $label FAIL, $patch_file does not apply to $source"
    exit 1
  fi
  sed -i "s/^module $module\([ (#]\)/module ${module}_mutant\1/" "$copy"
  if ! grep -q "^module ${module}_mutant" "$copy"; then
    echo "mutant-proofs: $label FAIL, no module $module in the mutated copy"
    exit 1
  fi
fi

# Run the proof
sed -e "s#@ROOT@#$root#g" -e "s#@BUILD@#$build#g" "$template" > "$build/proof.sby"
start=$(date +%s)
timeout --kill-after=10 "$limit" sby -f -j 1 -d "$build/proof" "$build/proof.sby" > "$build/proof.log" 2>&1
code=$?
seconds=$(( $(date +%s) - start ))
status=$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' "$build/proof.log" | tail -n 1)

# Report the verdict
method=$(sed -n 's/.*summary: successful proof by \(.*\)\.$/\1/p' "$build/proof.log" | head -n 1)
if [ "$code" = 0 ] && [ "$status" = PASS ] && [ -n "$method" ]; then
  echo "mutant-proofs: $label proved equivalent by $method in $seconds s"
  exit 0
fi
if [ "$status" = FAIL ]; then
  trace=$(sed -n 's/.*counterexample trace[^:]*: //p' "$build/proof.log" | head -n 1)
  echo "mutant-proofs: $label FAIL, counterexample after $seconds s, ${trace:-no trace}"
  sed -n 's/.*summary: *failed assertion .* at /mutant-proofs:   failed assertion at /p' "$build/proof.log" | head -n 3
elif [ "$code" = 124 ]; then
  echo "mutant-proofs: $label FAIL, undecided after the $limit s limit, see $build/proof.log"
else
  echo "mutant-proofs: $label FAIL, undecided (${status:-no verdict}, exit $code), see $build/proof.log"
fi
exit 1
