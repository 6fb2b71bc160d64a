#!/bin/sh
# clean_run.sh [--continue RUN] TARGET...: make TARGET... in a fresh clone of HEAD with a new empty build
# folder, or again in the clone and build folder of an earlier such run at the same commit.
set -eu
root=${SCE_RUN_ROOT:-/var/cache/sce-runs}
commit=$(git rev-parse --short=7 HEAD)

if [ "${1:-}" = --continue ]; then
  run=$2
  shift 2
  if [ "$(git -C "$run/source" rev-parse --short=7 HEAD)" != "$commit" ]; then
    echo "clean run: $run is not at $commit"
    exit 1
  fi
else
  if [ -n "$(git status --porcelain --untracked-files=no)" ]; then
    echo "clean run: this checkout has uncommitted changes; commit them first"
    exit 1
  fi
  mkdir -p "$root"
  run=$(mktemp -d "$root/$commit.XXXXXX")
  git clone -q --no-hardlinks "$(git rev-parse --show-toplevel)" "$run/source"
  git -C "$run/source" checkout -q "$commit"
  mkdir "$run/build"
  ln -s "$run/build" "$run/source/build"
fi

log="$run/make-$(date +%Y%m%d-%H%M%S).log"
echo "clean run: make $* at $commit in $run, log $log"
start=$(date +%s)
status=0
(cd "$run/source" && make "$@") > "$log" 2>&1 || status=$?
grep -E '^make (layout|signoff|signoff-b0|handoff)[a-z0-9-]*:|^memory:|^SIGNOFF ' "$log" || true
echo "clean run: make $* ended with status $status after $(( ($(date +%s) - start) / 60 )) min"
exit $status
