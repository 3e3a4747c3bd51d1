#!/bin/sh
# LD_COUNT elaboration check

set -u
cd "$(dirname "$0")/../.."

out=build/checks/cases/ld_count
mkdir -p "$out"
kit="${FLOW_HOME:?FLOW_HOME must name the OpenROAD-flow-scripts flow folder}/platforms/asap7/lib/NLDM"
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# Elaborate the top with one LD count. The kit's Liberty declares the clock
# gate and the AXI clock select cells, and the register file models stand in
# for the macros, as in synthesis.
elaborate() {
    yosys -p "read_liberty -lib $kit/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib; read_liberty -lib $kit/asap7sc7p5t_AO_LVT_TT_nldm_211120.lib.gz;
              read_verilog -lib macros/fakeregfile_128x64.v macros/fakeregfile_64x64.v;
              read_slang -G LD_COUNT=$1 --top sigatoka $files" > "$out/ld_count_$1.log" 2>&1
}

# Check the supported count
echo "ld_count: elaborating with LD_COUNT=4"
if ! elaborate 4; then
    tail -5 "$out/ld_count_4.log"
    echo "ld_count: FAIL LD_COUNT=4 did not elaborate"
    exit 1
fi

# Check that eight LDs are refused, for the stated reason
echo "ld_count: elaborating with LD_COUNT=8, which must stop"
if elaborate 8; then
    echo "ld_count: FAIL LD_COUNT=8 elaborated"
    exit 1
fi
if ! grep -q 'error encountered: sigatoka: LD_COUNT must be 4' "$out/ld_count_8.log"; then
    tail -5 "$out/ld_count_8.log"
    echo "ld_count: FAIL LD_COUNT=8 stopped without the LD_COUNT message"
    exit 1
fi
grep 'error encountered' "$out/ld_count_8.log"
echo "ld_count: PASS LD_COUNT=8 refused"
