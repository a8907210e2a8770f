#!/bin/bash
# Usage: tests/run_bench.sh [-j JOBS] [PLUSARGS ...]
# Without PLUSARGS every run listed in design.json is made. BENCH_OUT sets the output folder (build/tb/rtl)
# and DESIGN_FILES replaces the design's file list; BENCH_DEFINES (-DNAME=VALUE ...) replaces the bench's defines.
set -euo pipefail
cd "$(dirname "$0")/.."

jobs=4
if [ "${1:-}" = "-j" ]; then
  jobs=$2
  shift 2
fi

# BUILD
out=${BENCH_OUT:-build/tb/rtl}
mkdir -p "$out"
kit=$PDK_ROOT/sky130A/libs.ref
read_design() {
  python3 -c "import json, sys; d = json.load(open('design.json')); print('\n'.join(eval(sys.argv[1])))" "$1"
}
mapfile -t design_files < <(if [ -n "${DESIGN_FILES:-}" ]; then printf '%s\n' $DESIGN_FILES; else read_design 'd["files"]'; fi)
mapfile -t bench_files < <(read_design 'd["bench"]["files"]')
mapfile -t runs < <(read_design 'd["bench"]["plusargs"]')
period=$(read_design '[str(d["clocks"][0]["period_ns"])]')
# The bench's defines (the release's settings, such as ACQ_REVISION), as the sign-off command passes them.
# BENCH_DEFINES replaces them, to see the bench fail on a wrong or missing setting.
mapfile -t defines < <(if [ -n "${BENCH_DEFINES+set}" ]; then printf '%s\n' $BENCH_DEFINES; \
  else read_design '["-D%s=%s" % item for item in d["bench"].get("defines", {}).items()]'; fi | sed '/^$/d')

# Run-time copy of the kit's SRAM model, with its print of every access turned off
sram=$out/sky130_sram_1kbyte_1rw1r_32x256_8.v
sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' "$kit/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v" > "$sram"

verilator --binary --timing --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique ${defines[@]+"${defines[@]}"} \
  -Itb -Irtl --top-module acq_decimator_tb --Mdir "$out/obj" -o bench -j "$jobs" \
  "$kit/sky130_fd_sc_hd/verilog/primitives.v" "$kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v" \
  "$sram" \
  "${design_files[@]}" "${bench_files[@]}" > "$out/build.log" 2>&1 || {
    grep -m5 '%Error' "$out/build.log"
    echo "BUILD FAILED, see $out/build.log"
    exit 1
  }

# RUNS
if [ $# -gt 0 ]; then
  runs=("$@")
fi
run_one() {
  local args=$1
  local name
  name=$(echo "$args" | tr -d '+' | tr ' ' ',')
  local log="$out/run.$name.log"
  # shellcheck disable=SC2086
  prlimit --core=0 "$out/obj/bench" +verilator+seed+1 $args +period_ns="$period" > "$log" 2>&1 || true
  local verdict cpu
  verdict=$(grep -v '^- \|^FIGURE \|^SIGNOFF \|^SRAM_PROBE \|^$' "$log" | tail -1)
  cpu=$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' "$log")
  # The SRAM model only prints its warning for a read and a write of one word in one cycle.
  if grep -q 'simultaneously' "$log"; then
    verdict="BENCH FAIL (SRAM read and write of one word in one cycle)"
  fi
  if grep -q '%Error\|\$error\|BENCH FAIL' "$log" && [ "$verdict" = "BENCH PASS" ]; then
    verdict="BENCH FAIL (error printed)"
  fi
  printf '%-34s %8s s  %s\n' "$name" "${cpu:-?}" "$verdict"
}
export -f run_one
export out period
printf '%s\n' "${runs[@]}" | xargs -P "$jobs" -I{} bash -c 'run_one "$@"' _ {} | sort > "$out/summary.txt"
cat "$out/summary.txt"
awk '{ total += $2 } END { printf "total cpu %.1f s\n", total }' "$out/summary.txt"
! grep -qv 'BENCH PASS$' "$out/summary.txt"
