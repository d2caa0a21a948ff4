#!/bin/sh
# ============================================================================
#  trace_compare.sh    Descriptor traces of a netlist and its reference
# ============================================================================
set -u

out=${TRACE_DIR:-build/verify/trace}
mkdir -p $out

# The workload offers 400 frames and classify answers each with one descriptor
min_descriptors=400

# ----------------------------------------------------------------------------
#  Comparison
# ----------------------------------------------------------------------------
compare() {
    for trace in "$1" "$2"; do
        if [ ! -s "$trace" ]; then
            echo "trace_compare: FAIL, $trace is missing or empty"
            return 1
        fi
        unparsed=$(grep -c -v -E '^[0-9]+ [0-9a-f]{16}$' "$trace")
        if [ "$unparsed" -ne 0 ]; then
            echo "trace_compare: FAIL, $trace has $unparsed lines that are not a cycle and a descriptor"
            return 1
        fi
        count=$(wc -l < "$trace")
        if [ "$count" -lt $min_descriptors ]; then
            echo "trace_compare: FAIL, $trace holds $count descriptors, fewer than $min_descriptors"
            return 1
        fi
    done

    if ! diff "$1" "$2" > $out/trace.diff; then
        echo "first differences (cycle descriptor), < $1, > $2:"
        head -8 $out/trace.diff
        echo "trace_compare: FAIL, descriptors that differ: $(grep -c '^<' $out/trace.diff) in $1, $(grep -c '^>' $out/trace.diff) in $2"
        return 1
    fi
    echo "traces match: $(wc -l < "$1") descriptors, cycles $(head -1 "$1" | cut -d' ' -f1) to $(tail -1 "$1" | cut -d' ' -f1)"
    echo "trace_compare: PASS"
}

# Two traces given on the command line are only compared
if [ "${1:-}" = "--compare" ]; then
    echo "layout ${TRACE_LAYOUT:-wombat_ppe}, traces $2 and $3"
    compare "$2" "$3"
    exit $?
fi

# ----------------------------------------------------------------------------
#  Inputs
# ----------------------------------------------------------------------------
# The tile's IHP netlist is held to its sky130 reference. A layout of
# another thread count is held to its own RTL, built with the defines of its
# design file, since the sky130 reference has three threads.
layout=${TRACE_LAYOUT:-wombat_ppe}
reference=${TRACE_REFERENCE:-sky130}
design=${TRACE_DESIGN:-designs/$layout.json}
sky130_netlist=${SKY130_NETLIST:-build/synth/sky130/wombat_ppe.v}
if [ -f build/pnr/final.v ]; then
    ihp_netlist=${IHP_NETLIST:-build/pnr/final.v}
else
    ihp_netlist=${IHP_NETLIST:-build/synth/ihp/wombat_ppe.v}
fi
firmware=${TRACE_FIRMWARE:-build/fw/classify.hex}

case $reference in
    sky130) reference_files=$sky130_netlist
            defines= ;;
    rtl)    reference_files=$(ls rtl/*.sv rtl/ihp/*.sv)
            defines=$(${PYTHON:-python3} scripts/design_defines.py $design) || {
                echo "trace_compare: FAIL, no defines from $design"; exit 1; } ;;
    *)      echo "trace_compare: FAIL, reference '$reference' is neither sky130 nor rtl"; exit 1 ;;
esac
if [ $reference = rtl ]; then
    echo "layout $layout, IHP netlist $ihp_netlist, reference RTL rtl with defines" ${defines:-none} "of $design, firmware $firmware"
else
    echo "layout $layout, IHP netlist $ihp_netlist, reference sky130 netlist $sky130_netlist, firmware $firmware"
fi

for tool in yosys verilator timeout; do
    command -v $tool > /dev/null || { echo "trace_compare: FAIL, $tool not found"; exit 1; }
done
: ${PDK_ROOT:?PDK_ROOT is not set}

for file in $reference_files $ihp_netlist $firmware; do
    [ -s $file ] || { echo "trace_compare: FAIL, $file is missing"; exit 1; }
done

# Both sides must run at the layout's thread count, which the bench reads
# from the THREADS register
threads=$(echo "$defines" | sed -n 's/^WOMBAT_THREADS=//p')
threads=${TRACE_THREADS:-${threads:-3}}

sky130_sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
ihp_sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

sky130_models="$sky130_sram/sky130_sram_2kbyte_1rw1r_32x512_8.v tb/sky130_fd_sc_hd__sdlclkp_1.sv"
ihp_models="$ihp_sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v
            $ihp_sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v
            $ihp_sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v
            $ihp_sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
            $ihp_sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
            tb/sg13g2_slgcp_1.sv"

sky130_liberty=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
ihp_liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# ----------------------------------------------------------------------------
#  Build and run one netlist
# ----------------------------------------------------------------------------
# Standard cells come from the functions in the kit's Liberty. The clock
# gates carry a state table there, which read_liberty skips, so they come
# from the stand-ins in tb/. The sky130 memory model drives its data a delay
# after the falling edge, hence --timing. Each kit runs at its own clock
# period, and the harness counts cycles.
run_kit() {
    kit=$1
    netlist=$2
    liberty=$3
    models=$4
    period_ns=$5
    options=${6:-}
    mkdir -p $out/$kit
    rm -f $out/trace_$kit.txt

    yosys -q -l $out/$kit/cells.log \
        -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $out/$kit/cells.v" || {
        echo "$kit: yosys could not read $liberty"
        return 1
    }

    start=$(date +%s)
    verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
        -DFUNCTIONAL $options --timescale 1ns/1ps --x-assign 0 --x-initial 0 \
        --top-module trace_tb --Mdir $out/$kit/obj -o trace_tb \
        tb/ppe_model.sv tb/ppe_stimulus.sv tb/trace_tb.sv \
        $netlist $out/$kit/cells.v $models \
        > $out/$kit/build.log 2>&1 || {
        grep '%Error' $out/$kit/build.log | head -10
        echo "$kit: Verilator build failed, see $out/$kit/build.log"
        return 1
    }
    built=$(date +%s)

    timeout 900 $out/$kit/obj/trace_tb +period_ns=$period_ns +firmware=$firmware \
        > $out/$kit/run.log 2>&1
    status=$?
    echo "$kit: build $(( built - start )) s, run $(( $(date +%s) - built )) s"
    grep -E '^TRACE' $out/$kit/run.log
    if [ $status -ne 0 ] || grep -q '^TRACE FAIL' $out/$kit/run.log || ! grep -q '^TRACE end' $out/$kit/run.log; then
        echo "$kit: the run did not finish, status $status, see $out/$kit/run.log"
        return 1
    fi
    if ! grep -q "^TRACE setup done at cycle [0-9]*, $threads threads," $out/$kit/run.log; then
        echo "$kit: the bench did not read $threads threads, see $out/$kit/run.log"
        return 1
    fi
    sed -n 's/^DESC //p' $out/$kit/run.log > $out/trace_$kit.txt
}

# ----------------------------------------------------------------------------
#  Reference and IHP netlist side by side, two build threads each
# ----------------------------------------------------------------------------
if [ $reference = rtl ]; then
    run_kit rtl "$reference_files" $ihp_liberty "$ihp_models" 8.695 \
        "$(for define in $defines; do echo +define+$define; done)" > $out/rtl.log 2>&1 &
else
    run_kit sky130 $sky130_netlist $sky130_liberty "$sky130_models" 11.765 > $out/sky130.log 2>&1 &
fi
reference_pid=$!
run_kit ihp $ihp_netlist $ihp_liberty "$ihp_models" 8.695 > $out/ihp.log 2>&1 &
ihp_pid=$!

wait $reference_pid
reference_status=$?
wait $ihp_pid
ihp_status=$?
cat $out/$reference.log $out/ihp.log
if [ $reference_status -ne 0 ] || [ $ihp_status -ne 0 ]; then
    echo "trace_compare: FAIL, a netlist did not run"
    exit 1
fi

compare $out/trace_$reference.txt $out/trace_ihp.txt
