#!/usr/bin/env bash
# ============================================================================
# compare_builds.sh : compares the results of two build folders
# ============================================================================
# Usage: compare_builds.sh BUILD_A BUILD_B
# Exits 1 if any result differs or is missing from either folder.
set -u

a=$1
b=$2
root=$(cd "$(dirname "$0")/.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failed=0

verdict() {
    printf "%-13s %s\n" "$1" "$2"
    case $1 in
        same*) ;;
        *) failed=1 ;;
    esac
}

# GDS records, with the dates of BGNLIB and BGNSTR left out
gds_digest() {
    python3 - "$1" <<'PY'
import hashlib, sys
data = open(sys.argv[1], 'rb').read()
digest = hashlib.sha256()
offset = 0
while offset < len(data):
    length = int.from_bytes(data[offset:offset + 2], 'big')
    if length < 4:
        break
    kind = data[offset + 2]
    digest.update(data[offset + 2:offset + 4] if kind in (0x01, 0x05) else data[offset:offset + length])
    offset += length
print(digest.hexdigest())
PY
}

# Stage database: equal bytes. Where the bytes differ, the DEF, guides and
# access points written from each tell whether the layout differs too.
compare_odb() {
    local name=$1
    if cmp -s "$a/flow/$name" "$b/flow/$name"; then
        verdict same "flow/$name"
        return
    fi
    for side in a b; do
        local folder=$a
        [ $side = b ] && folder=$b
        if ! COMPARE_DB="$folder/flow/$name" COMPARE_OUT="$work/$side" \
                openroad -no_splash -no_init -threads 1 -exit "$root/scripts/compare_builds.tcl" \
                > "$work/$side.log" 2>&1; then
            verdict ERROR "flow/$name: the dump of $folder failed ($(tail -1 "$work/$side.log"))"
            return
        fi
    done
    local differ=""
    for part in def guide access; do
        cmp -s "$work/a.$part" "$work/b.$part" || differ="$differ $part"
    done
    if [ -z "$differ" ]; then
        verdict DIFFER "flow/$name (bytes differ; DEF, guides and access points equal)"
    else
        verdict DIFFER "flow/$name ($differ )"
    fi
}

compare_file() {
    local name=$1
    local filter=${2:-cat}
    if [ ! -f "$a/$name" ] || [ ! -f "$b/$name" ]; then
        verdict ABSENT "$name"
    elif cmp -s <($filter "$a/$name") <($filter "$b/$name"); then
        verdict same "$name"
    else
        verdict DIFFER "$name"
    fi
}

without_date() {
    grep -v '^\*DATE' "$1"
}

for name in 2_1_scan.odb 2_floorplan.odb 3_1_global.odb 3_place.odb 4_1_cts.odb 4_2_shift.odb \
            4_cts.odb 5_1_grt.odb 5_2_route.odb 5_3_eco.odb 6_final.odb; do
    if [ -f "$a/flow/$name" ] && [ -f "$b/flow/$name" ]; then
        compare_odb $name
    else
        verdict ABSENT "flow/$name"
    fi
done

compare_file flow/1_synth.v
compare_file flow/6_final.v
compare_file flow/6_final.def
compare_file flow/6_final.spef without_date
compare_file flow/6_final.gds gds_digest

# Hand-off views
views=$(cd "$a/views" 2>/dev/null && ls aktau_rcd* 2>/dev/null)
[ -n "$views" ] || verdict ABSENT "views/ in $a"
for name in $views; do
    case $name in
        *.gds)  compare_file views/$name gds_digest ;;
        *.spef) compare_file views/$name without_date ;;
        *)      compare_file views/$name ;;
    esac
done

exit $failed
