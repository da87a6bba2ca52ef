#!/usr/bin/env bash
# Unit tests of the register port, the soft-symbol store and the top, in Verilator.
set -u -o pipefail
cd "$(dirname "$0")/../../.."
out=build/top/unit
mkdir -p "$out"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models="-DFUNCTIONAL $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $cells/sg13g2_udp.v $cells/sg13g2_stdcell.v"
flags="--binary --timing -j 2 --assert -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique"
failed=0

build() {
    local name=$1
    shift
    verilator $flags -Mdir "$out/$name" -o sim "$@" > "$out/$name.build.log" 2>&1 || { echo "FAIL build $name"; tail -5 "$out/$name.build.log"; failed=1; }
}

check() {
    local name=$1
    shift
    if "$out/$name/sim" "$@" > "$out/$name.run.log" 2>&1 && [ "$(grep -v '^-' "$out/$name.run.log" | tail -1)" = "BENCH PASS" ]; then
        echo "pass $name $*"
    else
        echo "FAIL $name $*"
        grep -E 'ERROR|Error' "$out/$name.run.log" | head -5
        failed=1
    fi
}

regs="rtl/og2deq_sync.v rtl/og2deq_reset_sync.v rtl/og2deq_regs_cfg.v rtl/og2deq_settings_cross.v rtl/og2deq_command_cross.v rtl/og2deq_status_cross.v rtl/og2deq_regs.v"

# register port and crossings, at the planned clocks and at slower clk_rd periods
build regs --top-module og2deq_regs_tb tests/unit/top/og2deq_regs_tb.sv $regs
for seed in 1 2 3 4; do
    check regs +seed=$seed +verilator+rand+reset+2 +verilator+seed+$seed
done
check regs +seed=5 +rd_ns=33.3
check regs +seed=6 +rd_ns=61.7

# soft-symbol store, and its assertion on a port B collision
build soft --top-module og2deq_soft_store_tb tests/unit/top/og2deq_soft_store_tb.sv rtl/og2deq_soft_store.v rtl/og2deq_sram.v rtl/og2deq_clock_gate.v $models
check soft
if "$out/soft/sim" +collide > "$out/soft.collide.log" 2>&1; then
    echo "FAIL soft +collide: the port B collision was not caught"
    failed=1
else
    echo "pass soft +collide (assertion fired)"
fi

# top at both lane counts, and reads that end a drain
for lanes in 3 4; do
    build top$lanes -GLANES=$lanes --top-module og2deq_top_tb tests/unit/top/og2deq_top_tb.sv -f rtl/files.f $models
    check top$lanes
    build drain$lanes -GLANES=$lanes --top-module og2deq_drain_tb tests/unit/top/og2deq_drain_tb.sv -f rtl/files.f $models
    check drain$lanes
done

exit $failed
