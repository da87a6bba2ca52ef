#!/bin/sh
set -eu

: "${SIMULATE:?set SIMULATE to the simulator command, with @FILES@ and @SEED@}"
rtl_list=${RTL_LIST:-rtl/files.f}
out=${OUT:-build/tb/xcheck}
kit=${PDK_ROOT:?}/ihp-sg13g2/libs.ref
mkdir -p "$out"

# file list
rtl_dir=$(dirname "$rtl_list")
{
    echo "+define+FUNCTIONAL"
    sed -e 's://.*$::' -e 's:#.*$::' "$rtl_list" | while read -r file; do
        [ -n "$file" ] || continue
        if [ -f "$file" ]; then echo "$file"; else echo "$rtl_dir/$file"; fi
    done
    echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
    echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    echo "tb/og2deq_tb.sv"
} > "$out/files.f"

status=0
for run in "idle" "weight" "reset_both +seed=7"; do
    name=$(echo "$run" | cut -d' ' -f1)
    command=$(echo "$SIMULATE" | sed -e "s:@FILES@:$out/files.f:" -e "s:@SEED@:1:")
    # shellcheck disable=SC2086
    if $command +test=$run +xstrict +period_ns=7.407 > "$out/$name.log" 2>&1 \
        && [ "$(grep -E '^BENCH (PASS|FAIL)' "$out/$name.log" | tail -1)" = "BENCH PASS" ]; then
        echo "four-state $name: pass"
    else
        echo "four-state $name: FAIL, see $out/$name.log"
        grep -E 'ERROR|BENCH FAIL' "$out/$name.log" | head -5
        status=1
    fi
done
exit $status
