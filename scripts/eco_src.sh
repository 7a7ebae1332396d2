#!/bin/bash
# Writes a release's sources: a copy of the release's RTL, model, bench and
# cases with the patches of ECO_PATCHES applied in the order given, a folder
# standing for its patches in name order (release 1.1: eco/1.1; release 1.2:
# eco/1.1 eco/1.2). Files whose content is unchanged keep their dates, so
# that only what a patch changed is rebuilt.
set -euo pipefail

out=${1:-build/eco/src}
patches=${ECO_PATCHES:-eco/1.1}
stage=$(mktemp -d)
trap 'rm -rf "$stage"' EXIT

cp -r rtl model tb tests designs "$stage"/
for entry in $patches; do
    if [ -d "$entry" ]; then
        ls "$entry"/*.patch > /dev/null
        list=$(ls "$entry"/*.patch | sort)
    else
        test -f "$entry"
        list=$entry
    fi
    for patch in $list; do
        patch -s -p1 -d "$stage" --no-backup-if-mismatch < "$patch"
    done
done

# cases from the patched model
if [ "${ECO_CASES:-1}" = 1 ]; then
    (cd "$stage" && ${PYTHON:-python3} -m model.cases > /dev/null)
fi

mkdir -p "$out"
rsync -rc --delete "$stage"/ "$out"/
