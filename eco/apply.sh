#!/bin/sh
set -u

fail() {
  echo "apply.sh: $*" >&2
  exit 1
}

[ $# -eq 1 ] || fail "usage: eco/apply.sh DEST"
dest=$1
eco=$(cd "$(dirname "$0")" && pwd) || fail "cannot find the eco folder"
root=$(dirname "$eco")

# A fresh folder only, so no frozen A0 file is ever patched in place.
if [ -e "$dest" ] && [ -n "$(ls -A "$dest" 2>/dev/null)" ]; then
  fail "$dest exists and is not empty"
fi
mkdir -p "$dest" || fail "cannot create $dest"

# A0 SOURCES
for folder in rtl tb doc model; do
  cp -R "$root/$folder" "$dest/" || fail "cannot copy $folder to $dest"
done

# A1 PATCHES
# A hunk that only applies with fuzz is taken as a failure, since A0 has then
# changed under the patch.
for name in a1_rtl a1_tb a1_doc; do
  log=$(patch -p1 -N -d "$dest" -i "$eco/$name.patch" 2>&1)
  status=$?
  echo "$log"
  [ $status -eq 0 ] || fail "$name.patch does not apply to the A0 copy in $dest"
  if echo "$log" | grep -q -i fuzz; then
    fail "$name.patch applies only with fuzz in $dest"
  fi
done

echo "apply.sh: revision A1 sources in $dest"
