#!/bin/sh
# -----------------------------------------------------------------------------
# eqcheck_mutant.sh : eqcheck proof of one RTL mutant
# -----------------------------------------------------------------------------
# tools/eqcheck_mutant.sh DIR TOP PATCH THREADS WALL_S LIBERTY... -- FILES...
#
# Exit 0 when the mutant is proved equivalent to the frozen RTL, 1 when
# eqcheck shows a difference, 2 for anything else (no answer, a failed step).
set -u
dir=$1 top=$2 patch=$3 threads=$4 wall=$5
shift 5
libraries=""
library_flags=""
library_words=""
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    test -r "$1" || { echo "mutant proof: cannot read $1"; exit 2; }
    libraries="$libraries${libraries:+, }'$1'"
    library_flags="$library_flags --lib $1"
    library_words="$library_words${library_words:+ }$1"
    shift
done
test $# -gt 1 || { echo "mutant proof: no RTL files after --"; exit 2; }
shift
name=$(basename "$patch" .patch)
project=$(pwd)
clocks=${MUTANT_CLOCKS:-clk}
resets=${MUTANT_RESETS:-rst_n}
clock_list=$(printf "'%s', " $clocks)
reset_list=$(printf "%s: 0, " $resets)
control_rule=on
test $(echo $clocks | wc -w) -eq 1 || control_rule=off

# Hints and extra job keys of this mutant
hint_file=$project/tools/mutants/$name.lec
key_file=$project/tools/mutants/$name.keys

# =============================================================================
# Mutant copy of the RTL
# =============================================================================

case "$dir" in
    /*) ;;
    *) echo "mutant proof: $dir is not an absolute path"; exit 2 ;;
esac
rm -rf "$dir"
mkdir -p "$dir/mutant" "$dir/in"
for file in "$@"; do
    mkdir -p "$dir/mutant/$(dirname "$file")"
    cp "$file" "$dir/mutant/$file"
done
patch -p1 --quiet --fuzz=0 --no-backup-if-mismatch -d "$dir/mutant" < "$patch" \
    || { echo "$name: the patch does not apply to the frozen RTL"; exit 2; }
changed=0
for file in "$@"; do
    cmp -s "$file" "$dir/mutant/$file" || changed=$((changed + 1))
done
test $changed -gt 0 || { echo "$name: the patch changes no file of the proof"; exit 2; }

# =============================================================================
# References and the mutant netlist
# =============================================================================

gatesyn ref --top "$top" $library_flags --findings "$dir/in/frozen.v.findings" -o "$dir/in/frozen.v" "$@" \
    > "$dir/ref_frozen.log" 2>&1 || { tail -20 "$dir/ref_frozen.log"; exit 2; }
(cd "$dir/mutant" && gatesyn ref --top "$top" $library_flags --findings ../in/mutant_ref.v.findings \
    -o ../in/mutant_ref.v "$@") > "$dir/ref_mutant.log" 2>&1 || { tail -20 "$dir/ref_mutant.log"; exit 2; }
(cd "$dir/mutant" && gatesyn "$project/tools/synth_mutant.tcl" "$top" ../in/synth "$threads" "$resets" \
    "$library_words" "$@") > "$dir/synth_mutant.log" 2>&1 || { tail -20 "$dir/synth_mutant.log"; exit 2; }
mv "$dir/in/synth/stages" "$dir/in/stages"
mv "$dir/in/synth/$top.v" "$dir/in/mutant.v"
rmdir "$dir/in/synth"
hint_list="'in/stages'"
if [ -f "$hint_file" ]; then
    cp "$hint_file" "$dir/in/mutant.lec"
    hint_list="$hint_list, 'in/mutant.lec'"
fi

# =============================================================================
# Job files
# =============================================================================

# job GOLDEN NAME HINTS [KEYS]: the mutant netlist against one reference
job() {
    golden_x=free
    if grep -Eq '^(x|undriven|full_case|parallel_case)[[:space:]]' "$dir/in/$1.findings"; then
        golden_x=dont_care
    fi
    {
        echo "input_paths:"
        echo "  - ['in/$1', 'in/$1.boxes']"
        echo "  - ['in/mutant.v', 'in/$1.boxes']"
        echo "verilog_design1_top: '$top'"
        echo "verilog_design2_top: '$top'"
        echo "liberty_files: [$libraries]"
        echo "mode: reset"
        echo "golden_x: $golden_x"
        echo "coarse_cells: true"
        echo "clock: [${clock_list%, }]"
        echo "constants: {scan_en: 0}"
        echo "reset: {${reset_list%, }}"
        echo "reset_cycles: 4"
        echo "control_rule: $control_rule"
        echo "hints: [$3]"
        echo "threads: $threads"
        echo "budget_wall_s: $wall"
        echo "report_json: $2.json"
        echo "log_file: $2.log"
        if [ $# -gt 3 ] && [ -f "$4" ]; then
            cat "$4"
        fi
    } > "$dir/$2.yaml"
}

# The mutant netlist is proved against the mutant's own RTL first, so that
# the second proof speaks of the mutant RTL and not only of its netlist.
job mutant_ref.v synthesis "'in/stages'"
job frozen.v mutant "$hint_list" "$key_file"

# =============================================================================
# Proofs
# =============================================================================

for proof in synthesis mutant; do
    start=$(date +%s)
    code=0
    (cd "$dir" && eqcheck --config $proof.yaml) > "$dir/$proof.out" 2>&1 || code=$?
    verdict=$(grep -h 'Verdict:' "$dir/$proof.log" 2>/dev/null | tail -1 | sed 's/.*\] Verdict: /Verdict: /')
    echo "$name $proof: exit $code after $(( $(date +%s) - start )) s: ${verdict:-no verdict line}"
    case "$code:$verdict" in
        "0:Verdict: EQUIVALENT"*) ;;
        "1:Verdict: NOT-EQUIVALENT"*)
            grep -h 'Found difference\|diagnosis:' "$dir/$proof.log" | head -4 | sed 's/^\(\[[^]]*\] \)*/  /'
            test $proof = mutant && exit 1
            exit 2 ;;
        *)
            grep -h 'diagnosis:' "$dir/$proof.log" 2>/dev/null | head -4 | sed 's/^\(\[[^]]*\] \)*/  /'
            exit 2 ;;
    esac
done
exit 0
