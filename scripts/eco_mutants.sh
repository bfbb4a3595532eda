#!/bin/sh
# -----------------------------------------------------------------------------
# eco_mutants.sh : hand mutants of the sync polarity ECO
# -----------------------------------------------------------------------------
# scripts/eco_mutants.sh [WORK_DIR], from the project's root after make eco-src

set -u
source_dir=build/kasane_rpu_sync/src
design=eco/design.json
mutant_dir=tests/mutants/eco
work=${1:-build/kasane_rpu_sync/eco_mutants}
jobs=4
kit=${PDK_ROOT:-}/ihp-sg13g2/libs.ref

for tool in verilator python3 patch timeout; do
    command -v $tool >/dev/null 2>&1 || { echo "eco mutants: $tool is not installed"; exit 2; }
done
test -f $source_dir/applied || { echo "eco mutants: $source_dir is not patched, run make eco-src first"; exit 2; }
test -d "$kit" || { echo "eco mutants: PDK_ROOT does not hold the ihp-sg13g2 kit"; exit 2; }

# =============================================================================
# Runs that each mutant must fail, by test name
# =============================================================================

runs_of() {
    case $1 in
        none)                        echo "timing pix_reset sns_reset" ;;
        hsync_xor_removed)           echo "timing pix_reset sns_reset" ;;
        vsync_xor_removed)           echo "timing pix_reset sns_reset" ;;
        hsync_low_gated_by_enable)   echo "timing pix_reset" ;;
        vsync_low_stuck_1)           echo "timing pix_reset sns_reset" ;;
        hsync_low_stuck_0)           echo "timing pix_reset sns_reset" ;;
        vsync_low_not_copied)        echo "timing pix_reset sns_reset" ;;
        staged_hsync_low_from_bit_3) echo "timing pix_reset" ;;
        staged_vsync_low_from_bit_2) echo "timing pix_reset" ;;
        hsync_low_reset_lost)        echo "pix_reset" ;;
        vsync_low_reset_lost)        echo "pix_reset" ;;
        staged_hsync_low_reset_lost) echo "pix_reset" ;;
        staged_vsync_low_reset_lost) echo "pix_reset" ;;
        hsync_low_drives_vsync)      echo "timing pix_reset" ;;
        *)                           echo "" ;;
    esac
}

# =============================================================================
# Sources, run arguments and clock period from the ECO's design file
# =============================================================================

# design_list KEY: the ECO's files of KEY, relative to the patched copy
design_list() {
    python3 - "$design" "$source_dir" "$1" <<'EOF'
import json, sys
design = json.load(open(sys.argv[1]))
prefix = sys.argv[2] + "/"
node = design
for key in sys.argv[3].split("."):
    node = node[key]
print(" ".join(name[len(prefix):] if name.startswith(prefix) else name for name in node))
EOF
}

rtl_files=$(design_list files)
bench_files=$(design_list bench.files)
bench_top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' $design)
period_ns=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $design)
macro_models="$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
              $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
              $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"

# plusargs_of TEST: the run arguments of that test in the design file
plusargs_of() {
    python3 - "$design" "$1" <<'EOF'
import json, sys
for entry in json.load(open(sys.argv[1]))["bench"]["plusargs"]:
    if "+test=" + sys.argv[2] in entry.split():
        print(entry)
        break
EOF
}

# =============================================================================
# Build and runs of one mutant
# =============================================================================

# check_mutant NAME PATCH: prints the runs that failed, or nothing
check_mutant() {
    name=$1
    copy=$work/$name
    rm -rf "$copy"
    mkdir -p "$copy"
    cp -r $source_dir/rtl $source_dir/model $source_dir/tb "$copy/"
    if [ "$2" != "-" ]; then
        patch -p1 --quiet --fuzz=0 --no-backup-if-mismatch -d "$copy" < "$2" \
            || { echo "eco mutants: $name does not apply to the patched sources" >&2; return 2; }
    fi

    # Built as the sign-off builds the testbench, with the kit's SRAM
    # models and the project's clock gate model.
    sources=""
    for file in $rtl_files $bench_files; do sources="$sources $copy/$file"; done
    verilator --binary --timing -j $jobs --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
        --output-groups 4 --output-split-cfuncs 1000 --Mdir "$copy/obj" --top-module $bench_top -o bench \
        $macro_models $copy/tb/models/sg13g2_slgcp_1.sv $sources > "$copy/build.log" 2>&1 \
        || { echo "eco mutants: $name does not build, see $copy/build.log" >&2; return 2; }

    # A run that ends without BENCH PASS, or hangs, catches the mutant
    failed=""
    for test_name in $(runs_of $name); do
        arguments=$(plusargs_of $test_name)
        test -n "$arguments" || { echo "eco mutants: no run +test=$test_name in $design" >&2; return 2; }
        log=$copy/run.$test_name.log
        timeout 300 "$copy/obj/bench" +verilator+seed+1 $arguments +period_ns=$period_ns > "$log" 2>&1
        if [ "$(tail -n 40 "$log" | grep -E '^BENCH (PASS|FAIL)$' | tail -n 1)" != "BENCH PASS" ] || \
           grep -qE '^BENCH FAIL|%Error|Assertion failed' "$log"; then
            failed="$failed $test_name"
        fi
    done
    rm -rf "$copy/obj"
    echo $failed
}

# =============================================================================
# Patched sources first, then every mutant
# =============================================================================

mkdir -p "$work"
work=$(cd "$work" && pwd)

baseline=$(check_mutant none -) || exit 2
if [ -n "$baseline" ]; then
    echo "eco mutants: the patched sources fail $baseline, see $work/none"
    exit 1
fi
echo "eco mutants: the patched sources pass $(runs_of none)"

total=0
caught=0
status=0
for patch_file in $mutant_dir/*.patch; do
    name=$(basename "$patch_file" .patch)
    total=$((total + 1))
    if [ -z "$(runs_of $name)" ]; then
        echo "eco mutant $name: no runs are listed for it"
        status=1
        continue
    fi
    failed=$(check_mutant $name "$patch_file") || { status=1; continue; }
    if [ -n "$failed" ]; then
        caught=$((caught + 1))
        echo "eco mutant $name: caught by$(echo " $failed" | sed 's/ /, /g; s/^,//')"
    else
        echo "eco mutant $name: survived $(runs_of $name)"
        status=1
    fi
done
test $total -gt 0 || { echo "eco mutants: no patch in $mutant_dir"; exit 2; }
echo "eco mutants: $caught of $total caught"
exit $status
