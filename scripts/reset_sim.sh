#!/bin/bash
set -euo pipefail

cd "$(dirname "$0")/.."

mode=normal
check_cycles=400
while [ $# -gt 0 ]; do
  case "$1" in
    --short-reset) mode=short ;;
    --skew-reset) mode=skew ;;
    --check-cycles) check_cycles="$2"; shift ;;
    *) echo "usage: $0 [--short-reset | --skew-reset] [--check-cycles N]" >&2; exit 2 ;;
  esac
  shift
done

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
KIT_MODELS=$FLOW_HOME/platforms/asap7/verilog/stdcell
BUILD=build/reset_sim
TOP_NETLIST=build/nap_top/1_synth.v
PORT_NETLIST=build/nap_port/1_synth.v
TB=tb/nap_reset_x_tb.sv
MACROS="tb/models/fakeregfile_128x64.v tb/models/fakeregfile_64x64.v"
KIT_COMBINATIONAL="asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v
  asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v"
KIT_SEQUENTIAL=asap7sc7p5t_SEQ_RVT_TT_220101.v

# INPUTS
for tool in iverilog vvp; do
  command -v $tool > /dev/null || { echo "reset_sim: FAIL, $tool not found" >&2; exit 1; }
done
for file in $TB $TOP_NETLIST $PORT_NETLIST $MACROS \
    $(for model in $KIT_COMBINATIONAL $KIT_SEQUENTIAL; do echo $KIT_MODELS/$model; done); do
  [ -s "$file" ] || { echo "reset_sim: FAIL, missing $file" >&2; exit 1; }
done
# Stale netlists are reported, not rebuilt.
top_only='nap_top|nap_buf_slice|nap_buf_ram|nap_tbl_ram|nap_regport|nap_rst_ctl'
top_units="$top_only|nap_clkdiv|nap_clk_gate|nap_clk_mux|nap_sync"
newer=$(find rtl -name '*.sv' -newer $TOP_NETLIST | grep -E "/($top_units)\.sv$" | head -1 || true)
[ -z "$newer" ] || echo "reset_sim: note, $newer is newer than $TOP_NETLIST"
newer=$(find rtl -name '*.sv' -newer $PORT_NETLIST | grep -Ev "/($top_only)\.sv$" | head -1 || true)
[ -z "$newer" ] || echo "reset_sim: note, $newer is newer than $PORT_NETLIST"

rm -rf $BUILD/$mode
mkdir -p $BUILD/$mode/kit

# KIT MODELS
# The netlists use LVT, RVT and SLVT cells and the kit models only RVT, so
# the models are copied here once per threshold voltage with renamed cells.
# A flip-flop gets a 10 ps clock-to-output delay in its copy. The divided
# clocks come out of clock gates in zero time, and without that delay a
# clk_div2 register could take data launched on the same noc_clk edge.
for vt in R L SL; do
  if [ $vt != R ]; then
    for model in $KIT_COMBINATIONAL; do
      sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" $KIT_MODELS/$model > $BUILD/$mode/kit/${model%.v}_$vt.v
    done
  fi
  sed -E -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" \
    -e 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #(0.01) (\2, \3);/' \
    $KIT_MODELS/$KIT_SEQUENTIAL > $BUILD/$mode/kit/seq_$vt.v
  delayed=$(grep -c 'buf #(0.01)' $BUILD/$mode/kit/seq_$vt.v || true)
  [ "$delayed" -gt 0 ] || { echo "reset_sim: FAIL, no flip-flop output found in $KIT_SEQUENTIAL" >&2; exit 1; }
done

# NETLISTS
# Icarus cannot elaborate the RTL (variable indices into packed arrays in
# nap_rst_ctl, nap_link_rx and nap_top), so the synthesized netlists are run.
# --skew-reset feeds u_port2 from the second register of its reset chain, so
# that its divider leaves reset one cycle before the others.
top_netlist=$TOP_NETLIST
plusargs="+check_cycles=$check_cycles"
case $mode in
  short)
    plusargs="$plusargs +noc_reset_ns=0.4"
    ;;
  skew)
    top_netlist=$BUILD/$mode/nap_top_skew.v
    grep -q 'wire \\u_rst_ctl.port_chain\[7\] ;' $TOP_NETLIST || {
      echo "reset_sim: FAIL, --skew-reset found no reset chain net" >&2; exit 1; }
    sed 's/\.rst_in(\\port_rst\[2\] )/.rst_in(\\u_rst_ctl.port_chain[7] )/' $TOP_NETLIST > $top_netlist
    cmp -s $TOP_NETLIST $top_netlist && { echo "reset_sim: FAIL, --skew-reset found no u_port2 rst_in" >&2; exit 1; }
    ;;
esac

# BUILD AND RUN
echo "reset_sim: $mode run on $top_netlist and $PORT_NETLIST"
kit_files="$(for model in $KIT_COMBINATIONAL; do echo $KIT_MODELS/$model; done) $BUILD/$mode/kit/*.v"
start=$SECONDS

iverilog -g2012 -o $BUILD/$mode/sim.vvp -s nap_reset_x_tb \
  $TB $top_netlist $PORT_NETLIST $MACROS $kit_files > $BUILD/$mode/compile.log 2>&1 || {
  grep -v -e 'sorry: ifnone' $BUILD/$mode/compile.log | head -20
  echo "reset_sim: FAIL, compile error, see $BUILD/$mode/compile.log"
  exit 1
}
echo "reset_sim: compiled in $((SECONDS - start)) s"

status=0
vvp -n $BUILD/$mode/sim.vvp $plusargs > $BUILD/$mode/sim.log 2>&1 || status=$?
grep '^reset_sim:' $BUILD/$mode/sim.log || true
echo "reset_sim: total $((SECONDS - start)) s, log $BUILD/$mode/sim.log"

grep -q '^reset_sim: end of run' $BUILD/$mode/sim.log || { echo "reset_sim: FAIL, the run did not reach its end"; exit 1; }
[ $status -eq 0 ] || { echo "reset_sim: FAIL, vvp exit status $status"; exit 1; }
grep -q '^reset_sim: PASS$' $BUILD/$mode/sim.log || exit 1
