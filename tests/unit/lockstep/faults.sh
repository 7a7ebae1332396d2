#!/bin/sh
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl_1p2=${RTL_1P2:-$root/build/eco12p/src/rtl}
build=${BUILD_DIR:-$root/build/unit_lockstep_faults}
faults=${FAULTS:-$here/faults/*.patch}
missed=0

if [ ! -d "$rtl_1p2" ]; then
  echo "FAIL: no $rtl_1p2 (make eco12p-src writes the patched sources)"
  exit 1
fi
mkdir -p "$build"

# PLANTED FAULTS IN THE POWER PATCHES
# Each patch goes into a scratch copy of release 1.1's RTL with release 1.2's
# power patches 01 to 03, and the lock-step bench must stop on a mismatch or
# an assertion. A failed build or a coverage shortfall does not count as
# caught.
#
# One candidate fault is left out because it is equivalent at every
# port: the lag bank's sample_valid taken from s1_valid instead of run_sample.
# An idle slot's rotated sample is forced to zero and its pass has no first
# sample, so the sums add zero in that pass whichever signal loads them.
#
# Two faults change no port in two-state simulation and are caught only by
# the power patches' own assertions: copies-keep-last-sample by a_copy_zero and
# drain-lag-not-reset by a_drain_empty. The second fires only in a run whose
# random start value of drain_lag lies above LAGS + 1, so it rests on the
# seeds.
for fault in $faults; do
  name=$(basename "$fault" .patch)
  rm -rf "$build/$name"
  mkdir -p "$build/$name"
  cp -r "$rtl_1p2" "$build/$name/rtl"
  if ! patch -s -p1 -d "$build/$name" --no-backup-if-mismatch < "$fault"; then
    echo "FAIL: $name does not apply"
    missed=1
    continue
  fi
  if RTL_1P2="$build/$name/rtl" BUILD_DIR="$build/$name/bench" sh "$here/run.sh" > "$build/$name.log" 2>&1; then
    echo "FAIL: planted fault $name not caught"
    missed=1
  elif grep -q -e 'MISMATCH' -e 'Assertion failed' "$build/$name.log"; then
    echo "caught $name: $(grep -m1 -e 'MISMATCH' -e 'Assertion failed' "$build/$name.log")"
  else
    echo "FAIL: $name stopped the bench without a mismatch or an assertion, see $build/$name.log"
    grep -m3 FAIL "$build/$name.log"
    missed=1
  fi
done

if [ "$missed" -ne 0 ]; then
  exit 1
fi
echo "PASS: every planted fault caught"
