#!/bin/bash
# Rebase a late change's patch onto the current sources.
# usage: eco/rebase_patch.sh PATCH [EARLIER_PATCH...]
# The earlier patches are applied first, exactly; PATCH may land at an offset
# but with no fuzz. PATCH is then written again from the result, so that it
# applies with no offset.
set -euo pipefail
patch_file=$1
shift
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
sources="rtl tb doc model design.json"

cp -R $sources "$work"/
cd "$work"
git init -q .
git add -A
for earlier in "$@"; do
  patch -p1 -F0 -N --batch --no-backup-if-mismatch -r - < "$OLDPWD/$earlier" > /dev/null
done
git add -A
git -c user.name=rebase -c user.email=rebase@localhost commit -q -m start
patch -p1 -F0 -N --batch --no-backup-if-mismatch -r - < "$OLDPWD/$patch_file"
git add -A
git diff --cached > "$OLDPWD/$patch_file"
cd "$OLDPWD"
echo "rebased $patch_file"
