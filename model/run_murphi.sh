#!/usr/bin/env bash
# Murphi model checks

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
models="$root/model/murphi"
build="$root/build/model"
threads=${MURPHI_THREADS:-2}
limit=300

# install rumur when it is missing
if ! command -v rumur > /dev/null; then
  echo "run_murphi: installing rumur"
  if ! apt-get install -y rumur; then
    apt-get update
    apt-get install -y rumur
  fi
fi
mkdir -p "$build"

# check one model at one size: name, source, then sed expressions for the size
check() {
  local name=$1
  local source=$2
  shift 2

  # write the sized copy and confirm every substitution took
  cp "$source" "$build/$name.m"
  for expression in "$@"; do
    local before
    before=$(md5sum < "$build/$name.m")
    sed -i "$expression" "$build/$name.m"
    if [ "$before" = "$(md5sum < "$build/$name.m")" ]; then
      echo "run_murphi: $name: '$expression' changed nothing" >&2
      return 1
    fi
  done

  # generate and compile the verifier
  echo "run_murphi: $name: generating the verifier"
  rumur --threads "$threads" --pack-state off --output "$build/$name.c" "$build/$name.m"
  cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

  # run it against the time limit
  echo "run_murphi: $name: checking"
  local start=$SECONDS
  local status=0
  timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1 || status=$?
  local elapsed=$((SECONDS - start))
  if [ "$status" -eq 124 ]; then
    echo "run_murphi: $name: FAILED, over $limit s" >&2
    return 1
  fi
  if [ "$status" -ne 0 ] || ! grep -q "No error found" "$build/$name.log"; then
    grep -A2 "error trace for the error" "$build/$name.log" >&2 || tail -20 "$build/$name.log" >&2
    echo "run_murphi: $name: FAILED, trace in $build/$name.log" >&2
    return 1
  fi
  local explored
  explored=$(grep -o "[0-9]* states, [0-9]* rules fired" "$build/$name.log")
  echo "run_murphi: $name: passed, $explored, $elapsed s"
}

# lane: three tile indices, two subblocks of one quad
check lane "$models/lane.m"

# lane: two tile indices, two subblocks of two quads
check lane_2x2 "$models/lane.m" \
  "s/^  TILES: 3;/  TILES: 2;/" \
  "s/^  QUADS: 1;/  QUADS: 2;/"

# header cache: one set of four-place lines
check hdr_cache "$models/hdr_cache.m"

# header cache: two sets of two-place lines
check hdr_cache_2x2 "$models/hdr_cache.m" \
  "s/^  SETS: 1;/  SETS: 2;/" \
  "s/^  PLACES: 4;/  PLACES: 2;/"

echo "run_murphi: all models passed"
