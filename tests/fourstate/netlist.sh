#!/bin/sh
# Four-state simulation of a final dsd2pcm netlist: netlist.sh NETLIST
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/fourstate/netlist}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
mkdir -p "$build"
build=$(cd "$build" && pwd)
rm -f "$build"/netlist_*

fail() {
  echo "FOURSTATE FAIL $*"
  exit 1
}

netlist=${1:?usage: netlist.sh NETLIST}
[ -s "$netlist" ] || fail "netlist $netlist is missing or empty"
netlist=$(realpath "$netlist")
cd "$root"

# Cell models for every Vt
# The kit ships RVT models only, so the LVT and SLVT ones are renamed copies.
# Flip-flops and latches get 10 ps from clock to output, because the clock
# tree has no delay here and a flop late in the tree would otherwise capture
# data that an earlier flop launched on the same edge. The clock gate comes
# from the project's own model, as in the RTL run.
kit_models=$(ls "$platform"/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v 2> /dev/null) ||
  fail "no cell models in $platform/verilog/stdcell"
for vt in R L SL; do
  for model in $kit_models; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" \
      -e 's/^\(\s*\)buf (\(QN\?\), \(int_fwire_IQN\?\));/\1buf #(0.01) (\2, \3);/' "$model"
  done
done | sed '/^module ICGx1_ASAP7_75t_L /,/^endmodule/d' > "$build/netlist_models.v"
grep -q 'buf #(0.01) (QN, int_fwire_IQN)' "$build/netlist_models.v" ||
  fail "flip-flop output not found in the cell models"

# Icarus rejects the edge on a simple path in the SRAM models' specify
# blocks, so we drop those blocks in a copy.
for ram in fakeram7_256x256 fakeram_256x128; do
  [ -s "$platform/verilog/$ram.v" ] || fail "no model of $ram"
  sed '/^ *specify/,/^ *endspecify/d' "$platform/verilog/$ram.v" > "$build/$ram.v"
done
models="$build/netlist_models.v tb/models/ICGx1_ASAP7_75t_L.v $build/fakeram7_256x256.v $build/fakeram_256x128.v"

# Models that Icarus cannot read
# Icarus compiles a cell whose specify block it does not support and only
# says sorry, so every model is elaborated alone and each message is traced
# to its module.
iverilog -g2012 -o /dev/null $models > "$build/netlist_models.log" 2>&1 ||
  fail "cell models do not compile, see $build/netlist_models.log"
awk -v cells="$build/netlist_models.v" '
  /^[^:]+:[0-9]+: (sorry|error): / {
    split($0, field, ":")
    if (field[1] != cells) { print "?", $0; next }
    line = field[2] + 0
    module = "?"
    number = 0
    while (number < line && (getline text < cells) > 0) {
      number++
      if (text ~ /^module /) { split(text, word, /[ (]+/); module = word[2] }
    }
    close(cells)
    reason = $0
    sub(/^[^:]+:[0-9]+: /, "", reason)
    print module, reason
    next
  }
  { print "?", $0 }
' "$build/netlist_models.log" | sort -u > "$build/netlist_unreadable.txt"

# Cells of the netlist
awk '/^ [A-Za-z_][A-Za-z0-9_]* +[\\A-Za-z_]/ && $1 != "wire" && $1 != "input" && $1 != "output" && $1 != "assign" { print $1 }' \
  "$netlist" | sort | uniq -c > "$build/netlist_cells.txt"
[ -s "$build/netlist_cells.txt" ] || fail "no cell instance found in $netlist"
status=0
while read -r count cell; do
  if ! grep -q "^module $cell\b" $models; then
    echo "FOURSTATE no model of $cell (instances: $count)"
    status=1
  fi
  if grep -q "^$cell " "$build/netlist_unreadable.txt"; then
    echo "FOURSTATE Icarus cannot read $cell (instances: $count): $(grep -m1 "^$cell " "$build/netlist_unreadable.txt" | cut -d' ' -f2-)"
    status=1
  fi
done < "$build/netlist_cells.txt"
if grep -q '^? ' "$build/netlist_unreadable.txt"; then
  grep '^? ' "$build/netlist_unreadable.txt" | cut -c3- | sed 's/^/FOURSTATE unexpected model message: /'
  status=1
fi
[ $status -eq 0 ] || fail "cell models"

# Unreadable models of cells that the netlist does not use are left out.
for cell in $(cut -d' ' -f1 "$build/netlist_unreadable.txt" | sort -u); do
  echo "FOURSTATE Icarus cannot read $cell, which is not in the netlist"
  sed -i "/^module $cell /,/^endmodule/d" "$build/netlist_models.v"
done
echo "FOURSTATE $(awk '{ total += $1 } END { print total }' "$build/netlist_cells.txt") instances of $(wc -l < "$build/netlist_cells.txt") cell types, every one modelled"

# Compile and run
iverilog -g2012 -o "$build/netlist_sim.vvp" -s d2p_fourstate_netlist_tb $models "$netlist" \
  tests/fourstate/d2p_fourstate_netlist_tb.sv > "$build/netlist_compile.log" 2>&1 || {
  tail -20 "$build/netlist_compile.log"
  fail "netlist does not compile, see $build/netlist_compile.log"
}
if grep -E ': (sorry|error):' "$build/netlist_compile.log"; then
  fail "netlist compiled with errors, see $build/netlist_compile.log"
fi

status=0
timeout 900 vvp -n "$build/netlist_sim.vvp" > "$build/netlist_sim.log" 2>&1 || status=$?
grep '^FOURSTATE' "$build/netlist_sim.log" || true
[ $status -ne 124 ] || fail "simulation did not finish within 15 minutes"
[ $status -eq 0 ] || fail "simulation stopped with status $status, see $build/netlist_sim.log"
grep -q '^FOURSTATE PASS' "$build/netlist_sim.log" || fail "netlist $netlist"
