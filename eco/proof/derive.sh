#!/bin/sh
# ------------------------------------------------------------------
# derive.sh
# Original and mutant classifier copies for the miter
# ------------------------------------------------------------------

# Usage: derive.sh PATCHED_CLASSIFIER OUTPUT_FOLDER

set -e
source_file=$1
output=$2
mkdir -p "$output/rtl"

# The unit clock gate becomes a clock enable on every register of the
# copy, taken from clock_enable of the same clock as the ICG latch does.
# test_enable stands for the SE pin of the gate.
derive() {
    sed -e "s/^module tfm_classify #(/module $1 #(/" \
        -e 's/^\(    input  logic                      port_rst,\)$/\1\n    input  logic                      test_enable,/' \
        -e 's/always_ff @(posedge gated_clk) begin/always_ff @(posedge gated_clk) if (clock_enable || test_enable) begin/' \
        "$source_file"
}

derive tfm_classify_original > "$output/rtl/tfm_classify_original.sv"

# Mutant
derive tfm_classify_mutant \
    | sed -e "s/engine_part <= '0;/engine_part <= '0 | 1;/" \
    > "$output/rtl/tfm_classify_mutant.sv"

# Each substitution must have matched
grep -q "input  logic                      test_enable," "$output/rtl/tfm_classify_original.sv"
grep -q "if (clock_enable || test_enable) begin" "$output/rtl/tfm_classify_original.sv"
if grep -q "always_ff @(posedge gated_clk) begin" "$output/rtl/tfm_classify_original.sv"; then
    echo "derive: a register of the classifier is left without the clock enable"
    exit 1
fi
# The module name and the reset value differ, and nothing else
test "$(diff "$output/rtl/tfm_classify_original.sv" "$output/rtl/tfm_classify_mutant.sv" | grep -c "^> ")" -eq 2
