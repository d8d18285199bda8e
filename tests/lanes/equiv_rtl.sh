#!/bin/bash
# Four-lane RTL against an earlier commit's
# usage: tests/lanes/equiv_rtl.sh COMMIT [OUT_DIR], from the project root
set -euo pipefail
commit=$1
out=${2:-build/equiv_rtl}
here=tests/lanes
export TMPDIR=/tmp
rm -rf "$out"
mkdir -p "$out/gold"

# Take the earlier RTL out of git
names=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
gold_files=""
gate_files=""
for name in $names; do
    git show "$commit:$name" > "$out/gold/$(basename "$name")"
    gold_files="$gold_files $out/gold/$(basename "$name")"
    gate_files="$gate_files $name"
done
echo "equiv_rtl: gold $commit, gate the working tree, LANES = 4"

# Keep macros and kit cells as boxes, and compare their inputs too
boxes="fakeregfile_128x64 fakeregfile_32x46 fakeram7_2048x39 fakeram_256x64 ICGx1_ASAP7_75t_R INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R AO21x1_ASAP7_75t_R AO22x1_ASAP7_75t_R AO222x2_ASAP7_75t_R AO322x2_ASAP7_75t_R"
box_args=""
box_cells=""
for box in $boxes; do
    box_args="$box_args --blackboxed-module $box"
    box_cells="$box_cells t:$box"
done

read_side() {
    echo "read_slang --top tiler -G LANES=4 --no-implicit-memories $box_args $here/kit_cells.sv rtl/macros/*.sv $2"
    echo "hierarchy -top tiler"
    echo "proc"
    echo "flatten"
    echo "memory -nomap"
    echo "memory_map"
    echo "opt_clean"
    echo "expose -evert tiler/${box_cells# }"
    echo "opt_clean"
    echo "tcl $here/rename_suffixes.tcl"
    echo "rename tiler $1"
    echo "design -stash $1"
}

# Split the points by name parity over two Yosys runs
for half in even odd; do
    digits=02468
    [ $half = odd ] && digits=13579
    {
        read_side gold "$gold_files"
        read_side gate "$gate_files"
        echo "design -copy-from gold -as gold gold"
        echo "design -copy-from gate -as gate gate"
        echo "equiv_make gold gate equiv"
        echo "hierarchy -top equiv"
        echo "select -set part equiv/t:\$equiv equiv/n:*[$digits] %i"
        echo "equiv_simple @part"
        echo "equiv_simple -seq 5 @part"
        echo "equiv_induct -seq 5 @part"
        echo "tee -o $out/$half.status.txt equiv_status @part"
        echo "equiv_status -assert @part"
    } > "$out/$half.ys"
done

start=$(date +%s)
timeout 3600 yosys -l "$out/even.log" -q -s "$out/even.ys" > /dev/null 2>&1 &
even=$!
timeout 3600 yosys -l "$out/odd.log" -q -s "$out/odd.ys" > /dev/null 2>&1 &
odd=$!
set +e
wait $even
even_status=$?
wait $odd
odd_status=$?
set -e
echo "equiv_rtl: Yosys exit $even_status (even) and $odd_status (odd) after $(( $(date +%s) - start )) s"
for half in even odd; do
    echo "equiv_rtl: $half: $(grep -h -E 'Found [0-9]+ \$equiv|Of those|successfully|unproven' "$out/$half.status.txt" 2>/dev/null | tr -s ' ' | tr '\n' ' ')"
done
if [ $even_status -ne 0 ] || [ $odd_status -ne 0 ]; then
    echo "equiv_rtl: FAIL"
    exit 1
fi
echo "equiv_rtl: PASS"
