#!/bin/bash
set -euo pipefail

cd "$(dirname "$0")/.."

usage() {
  echo "usage: $0 nap_port|nap_top [--break-chain] [--icarus]" >&2
  exit 2
}
level=${1:-}
[ "$level" = nap_port ] || [ "$level" = nap_top ] || usage
shift
broken=0
simulator=verilator
while [ $# -gt 0 ]; do
  case "$1" in
    --break-chain) broken=1 ;;
    --icarus) simulator=icarus ;;
    *) usage ;;
  esac
  shift
done

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
KIT_MODELS=$FLOW_HOME/platforms/asap7/verilog/stdcell
PORT_NETLIST=${SCAN_PORT_NETLIST:-build/nap_port/6_final.v}
TOP_NETLIST=${SCAN_TOP_NETLIST:-build/nap_top/6_final.v}
PORT_CHAINS=${SCAN_PORT_CHAINS:-build/nap_port/scan_chains.txt}
TOP_CHAINS=${SCAN_TOP_CHAINS:-build/nap_top/scan_chains.txt}
TB=tb/nap_scan_tb.sv
VERILATOR_CELLS=tb/scan_cells.v
JOBS=${SCAN_SIM_JOBS:-2}
SEED=${SCAN_SIM_SEED:-1}
MACROS="tb/models/fakeregfile_128x64.v tb/models/fakeregfile_64x64.v"
KIT_COMBINATIONAL="asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v
  asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v"
KIT_SEQUENTIAL=asap7sc7p5t_SEQ_RVT_TT_220101.v

run=build/scan_sim/$level
[ $broken -eq 0 ] || run=${run}_broken
[ $simulator = verilator ] || run=${run}_$simulator

fail() {
  echo "scan_sim: FAIL, $*"
  exit 1
}

# INPUTS
tools="verilator make"
[ $simulator = verilator ] || tools="iverilog vvp"
for tool in $tools; do
  command -v $tool > /dev/null || fail "$tool not found"
done
inputs="$TB $PORT_NETLIST $PORT_CHAINS"
[ $level = nap_port ] || inputs="$inputs $TOP_NETLIST $TOP_CHAINS $MACROS"
if [ $simulator = verilator ]; then
  inputs="$inputs $VERILATOR_CELLS"
else
  inputs="$inputs $KIT_MODELS/$KIT_SEQUENTIAL"
fi
for file in $inputs $(for model in $KIT_COMBINATIONAL; do echo $KIT_MODELS/$model; done); do
  [ -s "$file" ] || fail "missing $file"
done

rm -rf $run
mkdir -p $run/kit

# CHAIN LENGTHS
# One hex length a scan port, in port order. At the top, port 16p+k is chain
# k of u_portP and the top's own chains follow from port 64.
report_lengths() {
  awk '$1 == "chain" && $4 == "flops" && match($3, /\[[0-9]+\]/) {
    print substr($3, RSTART + 1, RLENGTH - 2), $5
  }' "$1"
}
report_lengths $PORT_CHAINS | sort -n > $run/port_lengths.txt
port_ports=$(awk '{printf "%s ", $1}' $run/port_lengths.txt)
[ "$port_ports" = "$(seq -s ' ' 0 15) " ] || fail "$PORT_CHAINS does not give scan_in[0] to scan_in[15]"
if [ $level = nap_port ]; then
  awk '{printf "%x\n", $2}' $run/port_lengths.txt > $run/lengths.hex
else
  report_lengths $TOP_CHAINS | sort -n > $run/top_lengths.txt
  top_ports=$(awk '{printf "%s ", $1}' $run/top_lengths.txt)
  [ "$top_ports" = "$(seq -s ' ' 64 71) " ] || fail "$TOP_CHAINS does not give scan_in[64] to scan_in[71]"
  for partition in 0 1 2 3; do
    awk '{printf "%x\n", $2}' $run/port_lengths.txt
  done > $run/lengths.hex
  awk '{printf "%x\n", $2}' $run/top_lengths.txt >> $run/lengths.hex
fi

# CELL MODELS
# The netlists use LVT, RVT and SLVT cells and the kit models only RVT, so
# the models are copied here once per threshold voltage with renamed cells.
# Verilator takes the sequential cells from tb/scan_cells.v. Icarus takes the
# kit's own, with the gates that only feed timing checks left out for speed
# and 10 ps on every flop and latch output, because the clock tree buffers
# have no delay in the models and a flop could otherwise take the value its
# neighbour launched on the same edge.
if [ $simulator = verilator ]; then
  sequential=$VERILATOR_CELLS
else
  sequential=$KIT_MODELS/$KIT_SEQUENTIAL
fi
for vt in R L SL; do
  if [ $vt != R ]; then
    for model in $KIT_COMBINATIONAL; do
      sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" $KIT_MODELS/$model > $run/kit/${model%.v}_$vt.v
    done
  fi
  if [ $simulator = verilator ]; then
    [ $vt = R ] || sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" $sequential > $run/kit/sequential_$vt.v
    continue
  fi
  sed -E -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" \
    -e 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #(0.01) (\2, \3);/' \
    -e '/Additional timing gates/,/^\s*specify/{/^\s*specify/!d}' \
    $sequential > $run/kit/sequential_$vt.v
  delayed=$(grep -c 'buf #(0.01)' $run/kit/sequential_$vt.v || true)
  [ "$delayed" -gt 0 ] || fail "no flop output found in $sequential"
done
kit_files="$(for model in $KIT_COMBINATIONAL; do echo $KIT_MODELS/$model; done) $run/kit/*.v"
[ $simulator = icarus ] || kit_files="$kit_files $sequential"

# BROKEN CHAIN
# --break-chain ties the D pin of the first lockup latch of the level's first
# chain that has one, in a copy of the netlist, so that the flops behind it
# shift a constant.
port_netlist=$PORT_NETLIST
top_netlist=$TOP_NETLIST
if [ $broken -eq 1 ]; then
  if [ $level = nap_port ]; then
    chains=$PORT_CHAINS
    netlist=$PORT_NETLIST
    port_netlist=$run/nap_port_broken.v
    copy=$port_netlist
  else
    chains=$TOP_CHAINS
    netlist=$TOP_NETLIST
    top_netlist=$run/nap_top_broken.v
    copy=$top_netlist
  fi
  index=$(awk '$1 == "chain" && $7 == "latches" && $8 > 0 { match($3, /\[[0-9]+\]/); print substr($3, RSTART + 1, RLENGTH - 2); exit }' $chains)
  [ -n "$index" ] || fail "--break-chain found no chain with a lockup latch in $chains"
  latch=scan_lockup_${index}_0
  awk -v latch="$latch" '
    $2 == latch && $3 ~ /^\(/ { inside = 1 }
    inside && /\.D\(/ { sub(/\.D\([^)]*\)/, ".D(1'"'"'b0)"); inside = 0; cut++ }
    { print }
    END { exit cut != 1 }' $netlist > $copy || fail "--break-chain found no D pin of $latch in $netlist"
  echo "scan_sim: scan_in[$index] cut at $latch in $copy"
fi

# NAME CLASHES
# Verilog gives the instances and nets of a module one name space, and both
# simulators refuse an instance named like a net. Such instances get a
# suffix in a copy of the netlist.
for name in port top; do
  netlist_variable=${name}_netlist
  netlist=${!netlist_variable}
  [ $name = top ] && [ $level = nap_port ] && continue
  renamed=$run/nap_${name}_renamed.v
  awk -v report=$run/nap_${name}_renamed.txt '
    FNR == NR {
      if ($1 == "wire" || $1 == "input" || $1 == "output") {
        name = $NF
        sub(/;$/, "", name)
        net[name] = 1
      }
      next
    }
    $3 ~ /^\(/ && ($2 in net) {
      print $2 > report
      at = index($0, " " $2 " ") + length($2) + 1
      $0 = substr($0, 1, at - 1) "_cell" substr($0, at)
    }
    { print }
    END { printf "" >> report }' $netlist $netlist > $renamed
  count=$(wc -l < $run/nap_${name}_renamed.txt)
  if [ "$count" -gt 0 ]; then
    echo "scan_sim: note, $count instances in $netlist are named like a net, renamed"
  fi
  printf -v $netlist_variable %s $renamed
done

# BUILD AND RUN
# Verilator builds the partition once as its own block under the top. Its
# flops power up random, so a scan_out bit that depends on the power-up state
# rather than on scan_in fails the comparison, where Icarus would show an
# unknown. The generated code is large and runs for seconds, so it is
# compiled without optimization.
sources="$TB $port_netlist"
defines=""
if [ $level = nap_top ]; then
  sources="$sources $top_netlist $MACROS"
  defines="-DSCAN_TOP"
fi
if [ $level = nap_port ]; then
  echo "scan_sim: nap_port on $PORT_NETLIST with $simulator"
else
  echo "scan_sim: nap_top on $TOP_NETLIST and $PORT_NETLIST with $simulator"
fi
start=$SECONDS

if [ $simulator = verilator ]; then
  hierarchy=""
  if [ $level = nap_top ]; then
    printf '`verilator_config\nhier_block -module "nap_port"\n' > $run/hierarchy.vlt
    hierarchy="--hierarchical $run/hierarchy.vlt"
  fi
  verilator --binary --timing -j $JOBS -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --x-initial unique --x-assign unique $defines $hierarchy \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --top-module nap_scan_tb -Mdir $run/obj $sources $kit_files > $run/compile.log 2>&1 || {
    grep '^%Error' $run/compile.log | head -20
    fail "compile error, see $run/compile.log"
  }
  simulate="$run/obj/Vnap_scan_tb +verilator+rand+reset+2 +verilator+seed+$SEED"
else
  iverilog -g2012 $defines -o $run/sim.vvp -s nap_scan_tb $sources $kit_files > $run/compile.log 2>&1 || {
    grep -v -e 'sorry: ifnone' $run/compile.log | head -20
    fail "compile error, see $run/compile.log"
  }
  simulate="vvp -n $run/sim.vvp"
fi
echo "scan_sim: compiled in $((SECONDS - start)) s"

status=0
$simulate +lengths=$run/lengths.hex > $run/sim.log 2>&1 || status=$?
grep '^scan_sim:' $run/sim.log || true
echo "scan_sim: total $((SECONDS - start)) s, log $run/sim.log"

grep -q '^scan_sim: end of run' $run/sim.log || fail "the run did not reach its end"
[ $status -eq 0 ] || fail "simulator exit status $status"
grep -q '^scan_sim: PASS$' $run/sim.log || exit 1
