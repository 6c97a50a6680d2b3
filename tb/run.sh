#!/bin/sh
# ===========================================================================
# run.sh  Build and run the top-level testbench in Verilator
# ===========================================================================
# From the repository root: tb/run.sh [run ...], runs taken from RUNS below,
# lanes8, lanes9 for the bench at other lane counts, phases6, phases8 for
# the fixed latency at each replica port phase, and handshake6 for digest
# writes around a message's last word. REUSE=yes runs the benches already
# built in BUILD, for instance at another PERIOD_NS.

set -eu

BUILD=${BUILD:-build/bench}
PERIOD_NS=${PERIOD_NS:-9.775}
RUNS="workload errors fail_then_pass capture registers resets high_x reset_access"
SELECTED=${*:-$RUNS lanes8 lanes9}

SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# ---------------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------------
build() {
  top=$1
  folder=$2
  shift 2
  rm -rf "$folder"
  mkdir -p "$folder"
  verilator --binary --timing -j 4 --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -Wno-TIMESCALEMOD \
    --x-initial unique --x-assign unique \
    -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
    --top-module "$top" -Itb -Irtl -I. "$@" rtl/*.sv \
    "$SRAM"/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
    "$SRAM"/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
    "$SRAM"/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
    "$SRAM"/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    -v "$CELLS"/sg13g2_udp.v -v "$CELLS"/sg13g2_stdcell.v \
    --Mdir "$folder" -o bench > "$folder/build.log" 2>&1 || {
      grep -m 5 "%Error" "$folder/build.log"
      exit 1
    }
}

needs_main=no
needs_lanes=no
reduced=
for run in $SELECTED; do
  case $run in
    lanes*)              needs_lanes=yes ;;
    phases*|handshake*)  reduced="$reduced $run" ;;
    *)                   needs_main=yes ;;
  esac
done

if [ "${REUSE:-no}" != yes ]; then
  if [ $needs_main = yes ]; then
    echo "building kirkwall_auth_tb"
    build kirkwall_auth_tb "$BUILD/main" tb/kirkwall_auth_tb.sv
  fi
  if [ $needs_lanes = yes ]; then
    for lanes in 8 9; do
      echo "building kirkwall_lanes_tb with LANES = $lanes"
      build kirkwall_lanes_tb "$BUILD/lanes$lanes" -GLANES=$lanes tests/lanes/kirkwall_lanes_tb.sv
    done
  fi
  for run in $reduced; do
    bench=${run%%[0-9]*}
    lanes=${run#$bench}
    echo "building kirkwall_${bench}_tb with LANES = $lanes"
    build kirkwall_${bench}_tb "$BUILD/$run" -GLANES=$lanes tests/lanes/kirkwall_${bench}_tb.sv
  done
fi

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------
failed=0
printf '%-16s %-8s %s\n' run seconds verdict
for run in $SELECTED; do
  case $run in
    lanes*|phases*|handshake*) program=$BUILD/$run/bench; arguments="" ;;
    *)                         program=$BUILD/main/bench; arguments="+test=$run" ;;
  esac
  log=$BUILD/$run-$PERIOD_NS.log
  start=$(date +%s.%N)
  "$program" +verilator+seed+1 $arguments +period_ns=$PERIOD_NS > "$log" 2>&1 || true
  end=$(date +%s.%N)
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -n 1 || true)
  case $verdict in
    "BENCH PASS") ;;
    *) failed=1; verdict="${verdict:-no verdict}, see $log" ;;
  esac
  printf '%-16s %-8.1f %s\n' "$run" "$(awk "BEGIN { print $end - $start }")" "$verdict"
  grep "^FIGURE" "$log" | sed 's/^/    /' || true
done
exit $failed
