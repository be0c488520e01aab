#!/usr/bin/env bash
# Path invariance of the layout: the tree stage built from one stitch.odb,
# with the kit (PDK_ROOT), the flow scripts (FLOW_HOME), the interpreter
# (PYTHON_EXE) and the search path reached through paths of other lengths,
# must give the same cts.odb as with the values as installed.
#
#   scripts/check_path_invariance.sh [BUILD] [VARIANT...]
#
# BUILD (default build/flow) gives stitch.odb, and cts.odb as the reference
# when it was built from that stitch.odb. Each variant runs make's own tree
# stage in a scratch build folder seeded with that stitch.odb (make -o keeps
# it) at THREADS (default 8, the build's count):
#   installed  the values as they are (the reference when BUILD has none)
#   kit        PDK_ROOT through a longer link path
#   flow       FLOW_HOME through a longer link path
#   all        all four at once: kit, flow and interpreter through link
#              paths of other lengths, and a folder of links to the tools
#              put first on PATH
# Default variants: kit flow all. Passes only when every variant's cts.odb
# equals the reference byte for byte.
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd -P)
build=$(cd "${1:-$root/build/flow}" && pwd -P)
shift || true
variants=("$@")
[ ${#variants[@]} -gt 0 ] || variants=(kit flow all)
threads=${THREADS:-8}
: "${PDK_ROOT:?PDK_ROOT is not set}"
flow_home=${FLOW_HOME:-/opt/orfs/flow}
python_exe=$(command -v "${PYTHON_EXE:-python3}")

[ -s "$build/stitch.odb" ] || { echo "FAIL: no $build/stitch.odb"; exit 1; }
stitch_hash=$(sha256sum < "$build/stitch.odb" | cut -c1-64)

scratch=$(mktemp -d /var/tmp/paths.XXXXXX)
echo "scratch folder $scratch, stitch.odb ${stitch_hash:0:8}, $threads threads"

reference= reference_log=
if [ -s "$build/cts.odb" ] && grep -q "^$stitch_hash " "$build/cts.inputs" 2>/dev/null; then
    reference=$(sha256sum < "$build/cts.odb" | cut -c1-64)
    reference_log=$build/logs/cts.log
    echo "reference: $build/cts.odb ${reference:0:8}"
elif [[ " ${variants[*]} " != *" installed "* ]]; then
    variants=(installed "${variants[@]}")
fi

run_variant() {
    local variant=$1 dir=$scratch/$1 kit=$PDK_ROOT flow=$flow_home python=$python_exe search=$PATH
    mkdir -p "$dir/links"
    case $variant in
        installed) ;;
        kit)  ln -s "$PDK_ROOT" "$dir/links/kit-reached-through-a-longer-path"; kit=$dir/links/kit-reached-through-a-longer-path ;;
        flow) ln -s "$flow_home" "$dir/links/flow-scripts-in-a-home-folder-style"; flow=$dir/links/flow-scripts-in-a-home-folder-style ;;
        all)
            ln -s "$PDK_ROOT" "$dir/links/k"; kit=$dir/links/k
            ln -s "$flow_home" "$dir/links/flow-scripts-of-another-length-again"; flow=$dir/links/flow-scripts-of-another-length-again
            mkdir -p "$dir/links/interpreter-at-a-longer-place"
            ln -s "$python_exe" "$dir/links/interpreter-at-a-longer-place/python3"; python=$dir/links/interpreter-at-a-longer-place/python3
            mkdir -p "$dir/links/search-path-folder-of-another-length"
            for tool in setarch openroad klayout; do
                ln -s "$(command -v $tool)" "$dir/links/search-path-folder-of-another-length/$tool"
            done
            search=$dir/links/search-path-folder-of-another-length:$PATH ;;
        *) echo "FAIL: unknown variant $variant"; return 1 ;;
    esac
    cp "$build/stitch.odb" "$dir/stitch.odb"
    PATH=$search make --no-print-directory -C "$root" BUILD="$dir" THREADS="$threads" \
        PDK_ROOT="$kit" FLOW_HOME="$flow" PYTHON_EXE="$python" \
        -o "$dir/stitch.odb" "$dir/cts.odb" > "$dir/make.log" 2>&1 \
        || { echo "FAIL: $variant: make failed, see $dir/make.log"; tail -n 5 "$dir/make.log"; return 1; }
    sha256sum < "$dir/cts.odb" | cut -c1-64 > "$dir/cts.sha256"
}

# The variants run side by side; each is one OpenROAD session at $threads.
pids=()
for variant in "${variants[@]}"; do
    run_variant "$variant" & pids+=($!)
done
status=0
for pid in "${pids[@]}"; do wait "$pid" || status=1; done
[ $status = 0 ] || exit 1

if [ -z "$reference" ]; then
    reference=$(cat "$scratch/installed/cts.sha256")
    reference_log=$scratch/installed/logs/cts.log
fi
for variant in "${variants[@]}"; do
    got=$(cat "$scratch/$variant/cts.sha256")
    log=$scratch/$variant/logs/cts.log
    if [ "$got" = "$reference" ]; then
        echo "PASS $variant: cts.odb ${got:0:8} equals the reference"
    else
        echo "FAIL $variant: cts.odb ${got:0:8}, reference ${reference:0:8}"
        status=1
    fi
    # the tree builder's wire lengths show where two trees part
    differs=$(diff <(grep 'CTS-0101' "$reference_log") <(grep 'CTS-0101' "$log") | grep -m1 '^>' | tr -s ' ' || true)
    [ -z "$differs" ] || echo "     first CTS-0101 that differs:${differs#>}"
done
exit $status
