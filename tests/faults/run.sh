#!/bin/sh
# Applies one fault to a copy of the checkout and passes only if the top's bench fails on it.
set -eu

patch_file=$(realpath "$1")
out=$(realpath -m "$2")
root=$(git rev-parse --show-toplevel)

# COPY
# The tracked files as they stand in the work tree, so that a bench being edited is the one tested.
rm -rf "$out"
mkdir -p "$out/src"
(cd "$root" && git ls-files -z | xargs -0 cp --parents -t "$out/src")
patch -d "$out/src" -p1 --batch --no-backup-if-mismatch < "$patch_file"

# BENCH
cd "$out/src"
status=0
signoff run signoff/sce_top.toml --only design,bench --out "$out/signoff" > "$out/signoff.log" 2>&1 || status=$?

# VERDICT
# The design check must pass, so that the fault is seen by the bench and not by a broken build.
name=$(basename "$patch_file" .patch)
if ! grep -q '^PASS  design' "$out/signoff.log"; then
  tail -5 "$out/signoff.log"
  echo "fault $name: the design check did not pass, so the bench did not judge the fault" >&2
  exit 1
fi
if [ "$status" -eq 0 ]; then
  echo "fault $name: not caught, every bench run passed ($out/signoff.log)" >&2
  exit 1
fi
if [ "$status" -ne 1 ] || ! grep -q '^FAIL  bench' "$out/signoff.log"; then
  tail -5 "$out/signoff.log"
  echo "fault $name: the bench run ended with status $status and no bench failure" >&2
  exit 1
fi
failed=$(grep -c '^        fail run/' "$out/signoff.log" || true)
echo "fault $name: caught, $failed bench runs failed"
