#!/usr/bin/env bash
set -u

cd "$(dirname "$0")/.."
rtl_dir=${1:-rtl}
work_dir=${2:-build/four_state}

fail() {
  echo "FOUR-STATE FAIL $*"
  exit 1
}

# TOOLS AND KIT MODELS
for tool in iverilog vvp python3; do
  command -v "$tool" > /dev/null || fail "missing tool $tool"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
library=$PDK_ROOT/ihp-sg13g2/libs.ref
models=(
  "$library/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$library/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$library/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$library/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$library/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
  "$library/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
)
for model in "${models[@]}"; do
  [ -f "$model" ] || fail "missing kit model $model"
done

# DESIGN FILES
sources=$(python3 -c '
import json, sys
for path in json.load(open("design.json"))["files"]:
    print(sys.argv[1] + path[len("rtl"):] if path.startswith("rtl/") else path)
' "$rtl_dir") || fail "cannot read design.json"
for source in $sources; do
  [ -f "$source" ] || fail "missing design file $source"
done

# COMPILE
# The kit's SRAM models need FUNCTIONAL. Concurrent assertions are left out,
# because Icarus cannot elaborate them and this check does not need them.
mkdir -p "$work_dir"
iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -s four_state_tb -o "$work_dir/four_state.vvp" \
  tests/four_state_tb.sv $sources "${models[@]}" > "$work_dir/compile.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  grep -E "error|not supported yet|assert" "$work_dir/compile.log" | head -20
  fail "compile error $status, see $work_dir/compile.log"
fi

# SIMULATE
timeout 600 vvp -n "$work_dir/four_state.vvp" > "$work_dir/simulation.log" 2>&1
status=$?
grep "^four_state_tb" "$work_dir/simulation.log"
[ $status -eq 0 ] || fail "simulation exit status $status, see $work_dir/simulation.log"
grep -qx "four_state_tb PASS" "$work_dir/simulation.log" || fail "no PASS line in $work_dir/simulation.log"
echo "FOUR-STATE PASS no unknown control output after reset or during traffic"
