#!/bin/bash
# Writes a release's sources: a copy of the release's RTL, model, bench and
# cases with the patches of each folder in ECO_PATCHES applied, the folders in
# the order given and each folder's patches in name order (release 1.1: eco/1.1;
# release 1.2: eco/1.1 eco/1.2). Files whose content is unchanged keep their
# dates, so that only what a patch changed is rebuilt.
set -euo pipefail

out=${1:-build/eco/src}
patches=${ECO_PATCHES:-eco/1.1}
stage=$(mktemp -d)
trap 'rm -rf "$stage"' EXIT

cp -r rtl model tb tests designs "$stage"/
for folder in $patches; do
    ls "$folder"/*.patch > /dev/null
    for patch in $(ls "$folder"/*.patch | sort); do
        patch -s -p1 -d "$stage" --no-backup-if-mismatch < "$patch"
    done
done

# cases from the patched model
if [ "${ECO_CASES:-1}" = 1 ]; then
    (cd "$stage" && ${PYTHON:-python3} -m model.cases > /dev/null)
fi

mkdir -p "$out"
rsync -rc --delete "$stage"/ "$out"/
