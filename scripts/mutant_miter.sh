#!/bin/sh
# -----------------------------------------------------------------------------
# mutant_miter.sh : proof of one RTL mutant by a miter with open formal tools
# -----------------------------------------------------------------------------
# scripts/mutant_miter.sh DIR PATCH MITER TOP MODE DEPTH -- RTL_FILES...
#
# With PATCH '-' no mutant is made, and MITER is a harness of the frozen RTL
# alone whose assertions are proved the same way. MITER_SLANG_ARGS adds
# options to the reading of the miter, such as -G NAME=VALUE. Otherwise the
# patch is applied to a copy of the RTL files, and every module of a
# file that it changes is renamed NAME_mutant. Yosys reads the frozen RTL,
# the mutant modules, the miter (whose top TOP holds both copies and the
# assertions) and tests/mutants/formal/cell_stubs.sv as black boxes, and
# flattens them. scripts/ungate_rtlil.py turns the clock gates into clock
# enables, the SRAM macro cells are removed so that their read data is free
# (the miter assumes it equal in both copies), and SymbiYosys runs:
#
#   MODE prove: k-induction of depth DEPTH with Yices. Exit 0 when every
#               assertion is proved, 1 when the base case fails (a trace),
#               2 for anything else (induction failed, an error).
#   MODE bmc:   bounded check of DEPTH cycles from reset. Exit 1 when an
#               assertion fails (the expected end of a planted fault), 0
#               when none fails within DEPTH, 2 for anything else.
set -u
dir=$1 patch=$2 miter=$3 top=$4 mode=$5 depth=$6
shift 6
test "${1:-}" = "--" || { echo "mutant miter: no -- before the RTL files"; exit 2; }
shift
test $# -gt 0 || { echo "mutant miter: no RTL files"; exit 2; }
case "$dir" in
    /*) ;;
    *) echo "mutant miter: $dir is not an absolute path"; exit 2 ;;
esac
case "$mode" in
    prove|bmc) ;;
    *) echo "mutant miter: mode $mode is neither prove nor bmc"; exit 2 ;;
esac
project=$(pwd)
name=$(basename "$patch" .patch)
test "$patch" = "-" && name=$(basename "$miter" .sv)
for tool in yosys sby yosys-smtbmc yices-smt2 python3 patch; do
    command -v $tool >/dev/null 2>&1 || { echo "$name: $tool is not installed"; exit 2; }
done

# =============================================================================
# Mutant copy: changed files, modules renamed
# =============================================================================

rm -rf "$dir"
mkdir -p "$dir/mutant"
changed=""
if [ "$patch" != "-" ]; then
for file in "$@"; do
    mkdir -p "$dir/mutant/$(dirname "$file")"
    cp "$file" "$dir/mutant/$file"
done
patch -p1 --quiet --fuzz=0 --no-backup-if-mismatch -d "$dir/mutant" < "$patch" \
    || { echo "$name: the patch does not apply to the frozen RTL"; exit 2; }
for file in "$@"; do
    if ! cmp -s "$file" "$dir/mutant/$file"; then
        sed -i -E 's/^(module[[:space:]]+)([A-Za-z_][A-Za-z0-9_]*)/\1\2_mutant/' "$dir/mutant/$file"
        changed="$changed $dir/mutant/$file"
    fi
done
test -n "$changed" || { echo "$name: the patch changes no RTL file"; exit 2; }
fi

# =============================================================================
# Flattened miter with clock enables in place of the clock gates
# =============================================================================

yosys -q -l "$dir/read.log" -p "read_verilog -sv -lib $project/tests/mutants/formal/cell_stubs.sv; \
    read_slang --top $top ${MITER_SLANG_ARGS:-} $* $changed $project/$miter; \
    hierarchy -top $top; proc; flatten; opt_clean; write_rtlil $dir/flat.il" \
    > "$dir/read.out" 2>&1 || { tail -20 "$dir/read.log"; echo "$name: yosys could not read the miter"; exit 2; }
python3 "$project/scripts/ungate_rtlil.py" "$dir/flat.il" "$dir/miter.il" "$top" sg13g2_slgcp_1 \
    > "$dir/ungate.log" 2>&1 || { cat "$dir/ungate.log"; exit 2; }

{
    echo "[options]"
    echo "mode $mode"
    echo "depth $depth"
    echo
    echo "[engines]"
    echo "smtbmc yices"
    echo
    echo "[script]"
    echo "read_rtlil miter.il"
    echo "delete t:RM_IHPSG13_1P_*"
    echo "setundef -undriven -anyseq"
    echo "hierarchy -top $top"
    echo
    echo "[files]"
    echo "$dir/miter.il"
} > "$dir/miter.sby"

# =============================================================================
# Proof
# =============================================================================

start=$(date +%s)
(cd "$dir" && sby -f miter.sby) > "$dir/sby.log" 2>&1
code=$?
status=$(grep -h 'DONE (' "$dir/sby.log" | tail -1 | sed 's/.*DONE (\([A-Z]*\).*/\1/')
seconds=$(( $(date +%s) - start ))
echo "$name $mode: $(sed 's/.*: //' "$dir/ungate.log"); sby exit $code after $seconds s: ${status:-no status line}"
grep -h 'summary: .*\(returned\|failed assertion\|successful\)' "$dir/sby.log" | sed 's/^SBY [0-9:]* \[[^]]*\] summary: /  /'
case "$mode:$code:$status" in
    prove:0:PASS) exit 0 ;;
    prove:*:FAIL) exit 1 ;;
    prove:*:UNKNOWN) echo "$name: the assertions are not inductive at depth $depth"; exit 2 ;;
    bmc:0:PASS) exit 0 ;;
    bmc:*:FAIL) exit 1 ;;
    *) exit 2 ;;
esac
