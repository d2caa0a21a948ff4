#!/bin/sh
# ============================================================================
#  reset_x.sh          Four-state reset run of the RTL in Icarus
# ============================================================================
set -u

rtl_dir=${1:-rtl}
out=${RESET_X_DIR:-build/verify/reset_x}
layout=${RESET_X_LAYOUT:-wombat_ppe}
design=${RESET_X_DESIGN:-designs/$layout.json}

# The RTL is built with the defines of the layout's design file, as the
# sign-off builds it, so the derivative runs at its own thread count.
defines=$(${PYTHON:-python3} scripts/design_defines.py $design) || { echo "reset_x: FAIL, no defines from $design"; exit 1; }
echo "layout $layout, RTL $rtl_dir, design $design, defines" ${defines:-none}

for tool in iverilog vvp timeout; do
    command -v $tool > /dev/null || { echo "reset_x: $tool not found"; exit 1; }
done
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p $out

# ----------------------------------------------------------------------------
#  Build
# ----------------------------------------------------------------------------
# FUNCTIONAL selects the behavioural cores of the kit's memory models.
iverilog -g2012 -DFUNCTIONAL $(for define in $defines; do echo -D$define; done) -s reset_x_tb -o $out/reset_x.vvp \
    tb/reset_x_tb.sv \
    $rtl_dir/*.sv $rtl_dir/ihp/*.sv \
    tb/sg13g2_slgcp_1.sv tb/sg13g2_dfrbpq_1.sv \
    $sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
    $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
    $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
    $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    > $out/compile.log 2>&1 || {
    grep -i error $out/compile.log | head -20
    echo "reset_x: FAIL, $rtl_dir does not compile"
    exit 1
}

# ----------------------------------------------------------------------------
#  Run
# ----------------------------------------------------------------------------
start=$(date +%s)
timeout 300 vvp -n $out/reset_x.vvp > $out/reset_x.log 2>&1
status=$?
grep -v 'finish called' $out/reset_x.log
echo "run time $(( $(date +%s) - start )) s"

# ----------------------------------------------------------------------------
#  Verdict
# ----------------------------------------------------------------------------
# Any assertion from the memory wrappers counts against the run as well.
if [ $status -ne 0 ]; then
    echo "reset_x: FAIL, vvp ended with status $status"
    exit 1
fi
if grep -q -E 'FAIL|ERROR|Error|Assertion' $out/reset_x.log; then
    echo "reset_x: FAIL"
    exit 1
fi
if ! grep -q '^RESET-X PASS$' $out/reset_x.log; then
    echo "reset_x: FAIL, no verdict in $out/reset_x.log"
    exit 1
fi

# The bench reads the thread count from its register
threads=$(echo "$defines" | sed -n 's/^WOMBAT_THREADS=//p')
threads=${threads:-3}
if ! grep -q -E "read +6120 = 0*$threads +response 00" $out/reset_x.log; then
    echo "reset_x: FAIL, the THREADS register did not read $threads"
    exit 1
fi
echo "reset_x: PASS"
