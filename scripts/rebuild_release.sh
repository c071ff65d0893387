#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# rebuild_release.sh  Rebuild of a release and its final DEF checksum
# ------------------------------------------------------------------------------

# Arguments: name, commit, make target, final DEF relative to the checkout,
# its expected md5, and further make targets, which are made before the
# target (synth for a commit whose layout target does not synthesize).
#
# The release is built in a detached work tree at build/releases/NAME/tree.
# A tree that is already at the commit, with no tracked file changed, is
# kept with its build folder, so a rerun is only as long as make's own
# up-to-date rules allow. Any other tree is removed and laid anew, and
# --fresh as the first argument forces that.
#
# The exit status is 1 on a failed build, a missing DEF, a different md5 or
# a lock check that does not pass, and 2 on a missing argument or commit.
fresh=0
if [ "${1:-}" = "--fresh" ]; then
  fresh=1
  shift
fi
if [ $# -lt 5 ] || [ -z "$1" ] || [ -z "$2" ] || [ -z "$3" ] || [ -z "$4" ] || [ -z "$5" ]; then
  echo "usage: rebuild_release.sh [--fresh] NAME COMMIT TARGET DEF EXPECTED_MD5 [TARGET...]" >&2
  exit 2
fi
name=$1
commit=$2
target=$3
def=$4
expected=$5
shift 5
extra_targets=("$@")

root=$(cd "$(dirname "$0")/.." && pwd)
release_dir=$root/build/releases/$name
tree=$release_dir/tree
lock_dir=$release_dir/shared/lock
log=$release_dir/build.log

full_commit=$(git -C "$root" rev-parse --verify --quiet "$commit^{commit}")
if [ -z "$full_commit" ]; then
  echo "release $name: commit $commit does not exist" >&2
  exit 2
fi

# Work tree
mkdir -p "$release_dir"
if [ -e "$tree" ] && [ $fresh -eq 0 ] && \
   [ "$(git -C "$tree" rev-parse --verify --quiet HEAD 2>/dev/null)" = "$full_commit" ] && \
   [ -z "$(git -C "$tree" status --porcelain --untracked-files=no 2>/dev/null)" ]; then
  echo "release $name: work tree at $commit kept with its build folder"
else
  if [ -e "$tree" ]; then
    git -C "$root" worktree remove --force "$tree" 2>/dev/null || rm -rf "$tree"
  fi
  git -C "$root" worktree prune
  git -C "$root" worktree add --quiet --detach "$tree" "$full_commit" || exit 1
  echo "release $name: new work tree at $commit"
fi

# Locked files of the commit
# The lock check reads the lock folder that stands beside the tree's parent,
# so that folder holds the locked files as they were at the commit, not the
# current ones.
rm -rf "$lock_dir"
mkdir -p "$lock_dir"
locked=$(git -C "$root" ls-tree -r --name-only "$full_commit" -- signoff tb |
  grep -E '^signoff/[^/]+\.limits\.toml$|^tb/thrift_bf_tb\.sv$|^tb/pending$')
if ! grep -q '^signoff/' <<< "$locked" || ! grep -q '^tb/thrift_bf_tb\.sv$' <<< "$locked"; then
  echo "release $name: commit $commit lacks its limits or its testbench" >&2
  exit 1
fi
for file in $locked; do
  mkdir -p "$lock_dir/$(dirname "$file")"
  git -C "$root" show "$full_commit:$file" > "$lock_dir/$file" || exit 1
done

# Build
start=$(date +%s)
(cd "$tree" && env -u MAKEFLAGS -u MAKELEVEL make "${extra_targets[@]}" "$target") > "$log" 2>&1
make_status=$?
elapsed=$(( $(date +%s) - start ))
goals="${extra_targets[*]} $target"
echo "release $name: make ${goals# } took $((elapsed / 60)) min $((elapsed % 60)) s, exit status $make_status"

failed=0
if [ $make_status -ne 0 ]; then
  tail -20 "$log" | sed 's/^/  log: /'
  echo "release $name $commit: make $target FAILED (log $log)"
  failed=1
elif [ ! -s "$tree/$def" ]; then
  echo "release $name $commit: $def is missing"
  failed=1
else
  md5=$(md5sum "$tree/$def" | cut -d' ' -f1)
  if [ "$md5" = "$expected" ]; then
    verdict=MATCH
  else
    verdict=DIFFERS
    failed=1
  fi
  echo "release $name $commit: $def md5 $md5 (expected $expected) $verdict"
fi

# Lock check
# A missing verdict line counts as a failure, as does any verdict but PASS.
(cd "$tree" && signoff lock) > "$release_dir/lock.log" 2>&1
lock_verdict=$(grep -E '^LOCK ' "$release_dir/lock.log" | tail -1)
echo "release $name $commit: signoff lock: ${lock_verdict:-no verdict (see $release_dir/lock.log)}"
if [ "$lock_verdict" != "LOCK PASS" ]; then
  grep -v '^pass ' "$release_dir/lock.log" | sed 's/^/  lock: /'
  failed=1
fi

exit $failed
