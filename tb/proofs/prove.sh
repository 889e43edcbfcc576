#!/usr/bin/env bash
# Mutant proof of the tile with the open tools

set -euo pipefail

name=$1
patch_file=$2
invariant=$3
out=$4
relation=${5:-}
root=$(pwd)
here=$root/tb/proofs

test -f "$patch_file" || { echo "prove: $patch_file is missing"; exit 1; }
test -f "$invariant" || { echo "prove: $invariant is missing"; exit 1; }
patch_file=$(realpath "$patch_file")
invariant=$(realpath "$invariant")
if [ -n "$relation" ]; then
    test -f "$relation" || { echo "prove: $relation is missing"; exit 1; }
    relation=$(realpath "$relation")
fi
for tool in yosys sby yices-smt2; do
    command -v "$tool" > /dev/null || { echo "prove: $tool is not installed"; exit 1; }
done

# Copy the RTL and apply the patch
rm -rf "$out"
mkdir -p "$out"
cp -r "$root/rtl" "$out/rtl"
(cd "$out" && patch -s -p1 < "$patch_file")
files=$(python3 -c 'import json; print(" ".join(json.load(open("designs/lra_tile.json"))["files"]))')

# A harness puts the tile together with the logic that reads its ports. Its
# first file is the harness module of the same name, and NAME_top.sv beside
# it ties the test inputs low. The mutated side reads it with MUTANT defined.
top=lra_tile
wrapper_top=tile_top
wrapper=$here/tile_top.sv
harness_files=""
mutant_define=""
if [ -n "${PROOF_HARNESS:-}" ]; then
    harness_files=$PROOF_HARNESS
    top=$(basename "${harness_files%% *}" .sv)
    wrapper_top=${top}_top
    wrapper=$here/$wrapper_top.sv
    mutant_define=-DMUTANT
    for file in $harness_files "${wrapper#$root/}"; do
        test -f "$root/$file" || { echo "prove: $file is missing"; exit 1; }
    done
fi
echo "== $name: models of the unchanged and the mutated $top"

# Read both designs with the invariant bound in, so that their names match
read_model() {
    local side=$1 base=$2 extra=$3
    local sources=""
    for file in $files; do
        sources="$sources $base/$file"
    done
    for file in $harness_files; do
        case $file in
            rtl/*) sources="$sources $base/$file" ;;
            *) sources="$sources $root/$file" ;;
        esac
    done
    yosys -q -l "$out/$side.log" -p "
        read_slang $here/icg_box.v $sources $extra --top $top
        hierarchy -top $top
        proc
        chformal -remove t:\$check a:src=*rtl/* %i
        flatten
        memory_collect
        memory_map
        opt_clean
        write_json $out/${side}_gated.json"
    python3 "$here/ungate.py" "$out/${side}_gated.json" "$out/$side.json" $top
}
read_model gold "$root" "$invariant"
read_model gold_step "$root" "-DSTEP $invariant"
read_model gate "$out" "-DSTEP $mutant_define $invariant"

# Invariant of the unchanged tile
yosys -q -l "$out/invariant.log" -p "
    read_json $out/gold.json
    read_verilog -sv $wrapper
    hierarchy -top $wrapper_top
    proc
    flatten
    techmap
    opt -fast
    setundef -undriven -anyseq
    setundef -anyseq
    opt_clean
    write_rtlil $out/invariant.il"

# One step of both designs from one state of the unchanged one
yosys -q -l "$out/step.log" -p "
    read_json $out/gold_step.json
    rename $top gold
    chformal -assert2assume gold
    read_json $out/gate.json
    rename $top gate
    chformal -remove gate
    dffunmap
    expose -evert-dff gold/t:\$dff gate/t:\$dff
    opt_clean
    select -assert-none t:\$*ff* t:\$*latch*
    write_json $out/exposed.json"

# Let the registers of the relation differ
if [ -n "$relation" ]; then
    python3 "$here/relate.py" "$out/exposed.json" "$relation" "$out/related.json"
else
    cp "$out/exposed.json" "$out/related.json"
fi

# Pair the designs in a miter
yosys -q -l "$out/miter.log" -p "
    read_json $out/related.json
    miter -equiv -flatten -make_assert gold gate step
    hierarchy -top step
    delete -port step/in_scan_en step/in_test_mode
    cd step
    connect -set in_scan_en 1'b0
    connect -set in_test_mode 1'b0
    cd ..
    setundef -zero
    opt -fast
    write_rtlil $out/step.il"

write_sby() {
    local name=$1 top=$2 engine=$3 depth=$4 mode=$5
    cat > "$out/$name.sby" <<SBY
[options]
mode $mode
depth $depth

[engines]
$engine

[script]
read_rtlil $name.il
prep -top $top

[files]
$out/$name.il
SBY
}

write_sby invariant $wrapper_top "smtbmc yices" 4 prove
write_sby step step "smtbmc yices" 1 bmc

status=0
for proof in step invariant; do
    echo "== $name: $proof"
    start=$(date +%s)
    (cd "$out" && timeout "${PROOF_BUDGET_S:-900}" sby -f "$proof.sby" > "$proof.sby.log" 2>&1) || true
    grep -E 'DONE|summary|Assert failed|failed assertion|counterexample' "$out/$proof.sby.log" | tail -6 || true
    verdict=$(grep -oE 'DONE \((PASS|FAIL|UNKNOWN|ERROR|TIMEOUT)' "$out/$proof.sby.log" | tail -1 | cut -c7-)
    echo "== $name: $proof ${verdict:-no verdict} after $(( $(date +%s) - start )) s"
    test "$verdict" = PASS || status=1
done
exit $status
