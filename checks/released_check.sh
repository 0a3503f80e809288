#!/usr/bin/env bash
# Signed-off levels' inputs against the commit that laid them out: checks/released_check.sh [TREE]
set -uo pipefail
manifest="$(cd "$(dirname "$0")" && pwd)/released_inputs.sha256"
tree="${1:-$(dirname "$0")/..}"
cd "$tree" || { echo "released inputs: FAIL, no tree at $tree"; exit 1; }

entries=$(grep -vc '^#' "$manifest")
if [ "$entries" -lt 50 ]; then
    echo "released inputs: FAIL, the manifest holds $entries files"
    exit 1
fi
if grep -v '^#' "$manifest" | sha256sum --check --strict --quiet - 2>&1; then
    echo "released inputs: PASS, $entries files as released"
else
    echo "released inputs: FAIL, the files above differ from their released content"
    exit 1
fi
