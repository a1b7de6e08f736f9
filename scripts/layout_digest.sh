#!/usr/bin/env bash
# Digests of every level's final DEF and netlists in a build folder
set -euo pipefail
build="${1:-build}"
cd "$build"
files=()
for level in base eco metal compact; do
    files+=("semeru_jtg/$level/final.def" "semeru_jtg/$level/6_final.def" "semeru_jtg/$level/views/semeru_jtg.v")
    [ "$level" = eco ] || files+=("semeru_jtg/$level/synth/semeru_jtg.v")
done
for file in "${files[@]}"; do
    [ -f "$file" ] || { echo "missing $file" >&2; exit 1; }
done
sha256sum "${files[@]}"
