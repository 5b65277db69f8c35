#!/bin/bash
# copy of rtl/ and tests/ with the ECO's patches applied: eco_tree.sh DEST [--tests-only]
set -eu
export LC_ALL=C
repo=$(cd "$(dirname "$0")/.." && pwd)

usage() {
    echo "usage: $0 DEST [--tests-only]" >&2
    exit 2
}

dest=
tests_only=0
for word in "$@"; do
    case "$word" in
        --tests-only) tests_only=1 ;;
        -*) usage ;;
        *) [ -z "$dest" ] || usage; dest=$word ;;
    esac
done
[ -n "$dest" ] || usage

# a folder is cleared only if it is empty or an earlier tree, which keeps a mark; the list of patches is written
# last, so a tree without it is incomplete
if [ -e "$dest" ] && [ -n "$(ls -A "$dest" 2> /dev/null)" ] && [ ! -f "$dest/.eco_tree" ]; then
    echo "eco_tree: $dest exists and is not a tree made by this script" >&2
    exit 1
fi
rm -rf "$dest"
mkdir -p "$dest"
dest=$(cd "$dest" && pwd)
touch "$dest/.eco_tree"
cp -R "$repo/rtl" "$repo/tests" "$dest/"

patches=()
if [ $tests_only -eq 0 ]; then
    patches+=("$repo"/eco/rtl-*.patch)
fi
patches+=("$repo"/eco/tests-*.patch)

# the patch tool where it is installed, otherwise git's, which must not take the tree for part of a repository
applied=()
for file in "${patches[@]}"; do
    [ -f "$file" ] || continue
    name=${file#$repo/}
    if command -v patch > /dev/null; then
        check=(patch -p1 --forward --no-backup-if-mismatch --fuzz=0 --batch --dry-run -d "$dest" -i "$file")
        run=(patch -p1 --forward --no-backup-if-mismatch --fuzz=0 --batch -d "$dest" -i "$file")
    else
        check=(env GIT_CEILING_DIRECTORIES="$(dirname "$dest")" git -C "$dest" apply --check -p1 "$file")
        run=(env GIT_CEILING_DIRECTORIES="$(dirname "$dest")" git -C "$dest" apply -p1 "$file")
    fi
    # a trial first, so that a patch that fails leaves no half-patched file
    if ! log=$("${check[@]}" 2>&1); then
        echo "$log" >&2
        echo "eco_tree: $name does not apply cleanly to $dest" >&2
        exit 1
    fi
    "${run[@]}" > /dev/null
    applied+=("$name")
    echo "eco_tree: applied $name"
done
for name in ${applied[@]+"${applied[@]}"}; do
    echo "$name"
done > "$dest/patches.txt"
echo "eco_tree: $dest with ${#applied[@]} patches"
