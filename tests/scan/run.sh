#!/bin/sh
# Scan shift simulation of a stitched netlist: run.sh NETLIST [CHAIN_ORDER]
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=$(realpath "${1:?usage: run.sh NETLIST [CHAIN_ORDER]}")
order=$(realpath "${2:-$root/build/flow/results/asap7/dsd2pcm/base/scan_chains.txt}")
build=${BUILD_DIR:-$root/build/scan/sim}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
python=${PYTHON_EXE:-python3}
mkdir -p "$build"

# Cell models from the kit's Liberty, every Vt
if [ ! -s "$build/cells.v" ]; then
  reads=""
  for vt in LVT RVT SLVT; do
    for lib in "$platform"/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*; do
      case $lib in *FAKE*) continue ;; esac
      reads="$reads read_liberty -ignore_miss_func $lib;"
    done
  done
  yosys -q -l "$build/cells.log" -p "$reads write_verilog -noattr $build/cells.v.tmp"
  mv "$build/cells.v.tmp" "$build/cells.v"
fi

# Chain structure, against the stitched order
set +e
$python "$root/tests/scan/trace_chains.py" "$netlist" "$order" "$build/cells.v" \
  "$build/chains.svh" "$build/extra_cells.v"
traced=$?
set -e
[ -s "$build/chains.svh" ]

# The simulation itself takes a fraction of a second, so the model is built
# for compile time: no DFG pass, and the C++ unoptimized. Verilator ignores
# the specify blocks of the SRAM models.
verilator --binary --timing -j 4 -fno-dfg \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps --top-module scan_shift_tb -Mdir "$build/obj" -I"$build" \
  "$build/cells.v" "$build/extra_cells.v" \
  "$platform/verilog/fakeram7_256x256.v" "$platform/verilog/fakeram_256x128.v" \
  "$netlist" "$root/tests/scan/scan_shift_tb.sv" > "$build/compile.log" 2>&1 || {
  tail -20 "$build/compile.log"
  exit 1
}

status=0
"$build/obj/Vscan_shift_tb" > "$build/sim.log" 2>&1 || status=$?
grep -E '^(SCAN|chain )' "$build/sim.log" || true
if [ $status -ne 0 ] || ! grep -q '^SCAN PASS' "$build/sim.log"; then
  exit 1
fi
exit $traced
