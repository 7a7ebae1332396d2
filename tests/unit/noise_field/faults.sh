#!/bin/sh
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl_dir=${RTL_DIR:-$root/build/eco12/src/rtl}
build=${BUILD_DIR:-$root/build/unit_noise_field_faults}
missed=0
mkdir -p "$build"

# PLANTED FAULTS IN THE EXPONENT LOGIC
# Each patch goes into a scratch copy of the RTL, and the test must fail on
# a translated noise field that differs from the model.
for fault in "$here"/faults/*.patch; do
  name=$(basename "$fault" .patch)
  rm -rf "$build/$name"
  mkdir -p "$build/$name"
  cp -r "$rtl_dir" "$build/$name/rtl"
  patch -s -p1 -d "$build/$name/rtl" --no-backup-if-mismatch < "$fault" || { echo "FAIL: $name does not apply"; exit 1; }
  if RTL_DIR="$build/$name/rtl" BUILD_DIR="$build/$name" sh "$here/run.sh" > "$build/$name.log" 2>&1; then
    echo "FAIL: planted fault $name not caught"
    missed=1
  elif grep -q 'translated noise field .* expected' "$build/$name.log"; then
    echo "caught $name: $(grep -c 'translated noise field .* expected' "$build/$name.log") field mismatches"
    grep 'translated noise field .* expected' "$build/$name.log" | head -3
  else
    echo "FAIL: $name stopped the test without a field mismatch, see $build/$name.log"
    missed=1
  fi
done

# VECTORS WITHOUT EXPONENT 3
if RTL_DIR="$rtl_dir" BUILD_DIR="$build/no_exponent_3" VECTOR_OPTIONS="--without-exponent 3" \
    sh "$here/run.sh" > "$build/no_exponent_3.log" 2>&1; then
  echo "FAIL: vectors without exponent 3 passed"
  missed=1
elif grep -q 'no case with exponent 3' "$build/no_exponent_3.log"; then
  echo "caught vectors without exponent 3:"
  grep '^FAIL' "$build/no_exponent_3.log"
else
  echo "FAIL: vectors without exponent 3 stopped the test without the coverage message, see $build/no_exponent_3.log"
  missed=1
fi

if [ "$missed" -ne 0 ]; then
  exit 1
fi
echo "PASS: every planted fault caught"
