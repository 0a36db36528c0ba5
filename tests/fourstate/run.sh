#!/bin/sh
# Four-state simulation of dsd2pcm with Icarus Verilog; exits non-zero on failure.
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/fourstate}
rams=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog
mkdir -p "$build"
cd "$root"

# Icarus rejects the edge on a simple path in the kit's specify blocks, so we
# drop those blocks in a copy under build/ at run time.
for ram in fakeram7_256x256 fakeram_256x128; do
  sed '/^ *specify/,/^ *endspecify/d' "$rams/$ram.v" > "$build/$ram.v"
done

rtl=${FOURSTATE_RTL:-rtl}
sources="$rtl/d2p_filter_pkg.sv $(ls $rtl/*.sv | grep -v d2p_filter_pkg.sv)"
if ! iverilog -g2012 -gsupported-assertions -o "$build/fourstate.vvp" -s d2p_fourstate_tb \
  $sources "$build/fakeram7_256x256.v" "$build/fakeram_256x128.v" \
  tb/models/ICGx1_ASAP7_75t_L.v tests/fourstate/d2p_fourstate_tb.sv > "$build/compile.log" 2>&1; then
  grep -v 'sorry: constant selects' "$build/compile.log"
  exit 1
fi

vvp -n "$build/fourstate.vvp" > "$build/fourstate.log" 2>&1
grep '^FOURSTATE' "$build/fourstate.log"
grep -q '^FOURSTATE PASS' "$build/fourstate.log"
