#!/usr/bin/env bash
# ============================================================================
# timed_views.sh : SDF and timed simulation netlist of one corner
# ============================================================================
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1

# "sdf" writes the corner's SDF alone, for a case that edits it
step=${1:-all}
corner=${CORNER:-SS}
netlist=$NETLIST
odb=$ODB
spef=${SPEF:-}
sdf_dir=$SDF_DIR
view_dir=$VIEW_DIR
threads=${THREADS:-1}
here=tests/grade_switch

fail() {
    echo "FAIL timed views: $1"
    exit 1
}

# Slow corner with the late values of its SDF, fast corner with the early ones
case $corner in
    SS) values=late ;;
    FF) values=early ;;
    *)  fail "corner $corner is neither SS nor FF" ;;
esac

for file in "$netlist" "$odb"; do
    [ -f "$file" ] || fail "missing $file"
done
if [ -n "$spef" ] && [ ! -f "$spef" ]; then
    spef=""
fi
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
mkdir -p "$sdf_dir" "$view_dir"

# ============================================================================
# SDF
# ============================================================================

# Both timed tests read the same SDF, so one writer at a time
exec 9> "$sdf_dir/lock"
flock 9

sdf=$sdf_dir/delays.sdf
sdf_stamp=$( { echo "$corner"; ls -l --time-style=+%s "$odb" ${spef:+"$spef"}; sha256sum "$here/write_views.tcl"; } \
             | sha256sum | cut -d' ' -f1)
if [ "$(cat "$sdf_dir/stamp" 2>/dev/null)" != "$sdf_stamp" ] || [ ! -s "$sdf" ]; then
    rm -f "$sdf_dir/stamp" "$sdf"
    echo "== SDF of corner $corner from $odb"
    TOP=aktau_rcd NUM_CORES=$threads VT_LIST="LVT RVT SLVT" SDC_FILE=constraints/flow.sdc FLOW_DIR="$sdf_dir" \
        VIEW_ODB="$odb" VIEW_SPEF="$spef" VIEW_CORNER="$corner" VIEW_SDF="$sdf" \
        openroad -no_splash -no_init -threads "$threads" -exit "$here/write_views.tcl" \
        > "$sdf_dir/views.log" 2>&1 || { tail -20 "$sdf_dir/views.log"; fail "SDF of corner $corner not written"; }
    grep -q "^sdf: " "$sdf_dir/views.log" && [ -s "$sdf" ] || fail "SDF of corner $corner missing"
    echo "$sdf_stamp" > "$sdf_dir/stamp"
fi
flock -u 9
[ "$step" = sdf ] && exit 0

# ============================================================================
# Simulation netlist
# ============================================================================

# SDF_FILE replaces the corner's SDF with an edited copy
if [ -n "${SDF_FILE:-}" ]; then
    sdf=$SDF_FILE
    sdf_stamp=$(sha256sum "$sdf" | cut -d' ' -f1)
fi
view_stamp=$( { echo "$sdf_stamp $values"; sha256sum "$netlist" "$here/cell_models.py" "$here/sim_views.py"; } \
              | sha256sum | cut -d' ' -f1)
if [ "$(cat "$view_dir/stamp" 2>/dev/null)" != "$view_stamp" ]; then
    rm -f "$view_dir/stamp" "$view_dir/annotation.txt"
    echo "== timed netlist of $netlist, corner $corner"
    python3 "$here/cell_models.py" "$netlist" "$view_dir/cells.v" --corner "$corner" > "$view_dir/models.log" 2>&1 \
        || { cat "$view_dir/models.log"; fail "cell models not written"; }
    python3 "$here/sim_views.py" "$netlist" "$view_dir/cells.v" "$view_dir" --sdf "$sdf" --values "$values" \
        > "$view_dir/sim_views.log" 2>&1 || { tail -30 "$view_dir/sim_views.log"; fail "timed netlist not written"; }

    # Corner, libraries and parasitics ahead of the counts
    libraries=$(grep "^libraries:" "$sdf_dir/views.log" | sed 's/libraries: //')
    corner_libraries=$(echo "$libraries" | tr ' ' '\n' | grep -c "_${corner}_")
    parasitics=$(grep "^parasitics:" "$sdf_dir/views.log" | sed 's/parasitics: //')
    {
        echo "sdf          $sdf, written by OpenSTA in a session that loads corner $corner alone"
        echo "liberty      $corner_libraries standard-cell libraries of corner $corner, the macros' typical views"
        echo "parasitics   $parasitics"
        cat "$view_dir/annotation.txt"
    } > "$view_dir/annotation.new"
    mv "$view_dir/annotation.new" "$view_dir/annotation.txt"
    echo "$view_stamp" > "$view_dir/stamp"
fi
