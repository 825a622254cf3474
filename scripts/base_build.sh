#!/bin/bash
# Release 1.2 rebuilt from its own commit, then its hand-off files held to the README's SHA-256
# The release's tree is unpacked from git into build/base/tree, with its build folder at
# build/base/build. Its stages are keyed on their inputs, so a second run reuses what is built.
set -uo pipefail
cd "$(dirname "$0")/.."

commit=2c435614d6de6617f54310a8e4f9bb715f2faf63
base=build/base
tree=$base/tree
full=$(git rev-parse --verify --quiet "$commit^{commit}") || {
  echo "base_build: FAIL commit $commit is not in this checkout's history (a shallow clone lacks it)"
  exit 1
}

if [ "$(cat "$tree/.commit" 2>/dev/null)" != "$full" ]; then
  rm -rf "$tree"
  mkdir -p "$tree" "$base/build"
  git archive "$full" | tar -x -C "$tree" || {
    echo "base_build: FAIL could not unpack $full"
    exit 1
  }
  echo "$full" > "$tree/.commit"
fi
ln -sfn ../build "$tree/build"

# Release 1.2 was built at 4 threads, and the router's results depend on the thread count.
export NUM_CORES=4
(
  cd "$tree" &&
    make -C flow tda_chain-route &&
    make -C flow tarn_tda-route &&
    make views
) || {
  echo "base_build: FAIL release 1.2 did not rebuild"
  exit 1
}
python3 scripts/base_check.py "$base/build/handoff"
