#!/bin/bash
# Compare two builds of one level stage by stage
#
# usage: compare_builds.sh FIRST_BUILD SECOND_BUILD STAGE...
# Prints each stage's cell count and whether the digests agree, and
# exits non-zero when any stage differs or can't be read.
set -uo pipefail
first=$1
second=$2
shift 2
here=$(cd "$(dirname "$0")/.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

status=0
first_difference=""
for stage in "$@"; do
    for side in first second; do
        build=${!side}
        if [ ! -f "$build/$stage.odb" ]; then
            echo "FAIL: $build/$stage.odb is missing"
            exit 1
        fi
        if ! DIGEST_DB="$build/$stage.odb" DIGEST_OUT="$work/$stage.$side" \
            openroad -exit -no_init -threads 1 "$here/flow/common/db_digest.tcl" > "$work/$stage.$side.log" 2>&1; then
            echo "FAIL: no digest of $build/$stage.odb"
            tail -5 "$work/$stage.$side.log"
            exit 1
        fi
    done
    counts=$(grep '^cells' "$work/$stage.first.log")
    if cmp -s "$work/$stage.first" "$work/$stage.second"; then
        printf '%-14s %-28s same\n' "$stage" "$counts"
    else
        lines=$(diff "$work/$stage.first" "$work/$stage.second" | grep -c '^[<>]')
        printf '%-14s %-28s DIFFERENT (%d lines)\n' "$stage" "$counts" "$lines"
        diff "$work/$stage.first" "$work/$stage.second" | grep '^[<>]' | head -4 | cut -c1-160
        [ -z "$first_difference" ] && first_difference=$stage
        status=1
    fi
done

if [ $status -ne 0 ]; then
    echo "FAIL: the builds first differ at $first_difference"
else
    echo "PASS: the builds agree at every stage"
fi
exit $status
