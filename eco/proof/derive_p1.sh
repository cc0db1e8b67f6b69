#!/bin/sh
# ------------------------------------------------------------------
# derive_p1.sh
# Classifier copies for the distance saturation proof
# ------------------------------------------------------------------

# Usage: derive_p1.sh PATCHED_CLASSIFIER OUTPUT_FOLDER

set -e
source_file=$1
output=$2
mkdir -p "$output/rtl"

saturated_load="distance  <= |start_distance\[11:6\] ? 7'd64 : {1'b0, start_distance\[5:0\]};"
truncated_load="distance  <= start_distance[6:0];"

# Clock gate as an enable, the same substitution as for the miter
sed -e 's/^\(    input  logic                      port_rst,\)$/\1\n    input  logic                      test_enable,/' \
    -e 's/always_ff @(posedge gated_clk) begin/always_ff @(posedge gated_clk) if (clock_enable || test_enable) begin/' \
    "$source_file" > "$output/rtl/tfm_classify.sv"

# Unsaturated copy, whose load keeps the low 7 bits of the distance
sed -e "s/$saturated_load/$truncated_load/" \
    "$output/rtl/tfm_classify.sv" > "$output/rtl/tfm_classify_unsaturated.sv"

# Each substitution must have matched
grep -q "input  logic                      test_enable," "$output/rtl/tfm_classify.sv"
grep -q "if (clock_enable || test_enable) begin" "$output/rtl/tfm_classify.sv"
if grep -q "always_ff @(posedge gated_clk) begin" "$output/rtl/tfm_classify.sv"; then
    echo "derive_p1: a register of the classifier is left without the clock enable"
    exit 1
fi
test "$(grep -c "$saturated_load" "$output/rtl/tfm_classify.sv")" -eq 1
grep -qF "$truncated_load" "$output/rtl/tfm_classify_unsaturated.sv"

# The proof names the states by their codes
states=$(sed -n '/typedef enum logic \[2:0\] {/,/} state_type;/p' "$source_file" | sed -n 's/^ *\([A-Z]*\),*$/\1/p' | tr '\n' ' ')
if [ "$states" != "IDLE READOUT FINISH DISTANCE STEP CHECK WRITE SEND " ]; then
    echo "derive_p1: the classifier's states are not in the order of the proof: $states"
    exit 1
fi

# The load is the only difference
test "$(diff "$output/rtl/tfm_classify.sv" "$output/rtl/tfm_classify_unsaturated.sv" | grep -c "^> ")" -eq 1
test "$(diff "$output/rtl/tfm_classify.sv" "$output/rtl/tfm_classify_unsaturated.sv" | grep -c "^< ")" -eq 1
