#!/bin/bash
# Writes release 1.1's sources: a copy of the release's RTL, model, bench and
# cases with the patches of eco/1.1 applied in name order. Files whose content
# is unchanged keep their dates, so that only what a patch changed is rebuilt.
set -euo pipefail

out=${1:-build/eco/src}
patches=${ECO_PATCHES:-eco/1.1}
stage=$(mktemp -d)
trap 'rm -rf "$stage"' EXIT

cp -r rtl model tb tests designs "$stage"/
for patch in $(ls "$patches"/*.patch 2>/dev/null | sort); do
    patch -s -p1 -d "$stage" --no-backup-if-mismatch < "$patch"
done

# cases from the patched model
if [ "${ECO_CASES:-1}" = 1 ]; then
    (cd "$stage" && ${PYTHON:-python3} -m model.cases > /dev/null)
fi

mkdir -p "$out"
rsync -rc --delete "$stage"/ "$out"/
