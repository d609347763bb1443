#!/bin/bash
# Unit tests of the output reorder, gearbox and phase return, on Verilator (three seeds) and on Icarus
# (four-state, one run). Builds go to build/back/unit. SRAM_MODELS may name other sources for
# rsmp_sram_32x46 and fakeram_32x46.

set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
build=build/back/unit
mkdir -p "$build"
seeds=${SEEDS:-"1 2 3"}
sram_models=${SRAM_MODELS:-"rtl/rsmp_sram_32x46.sv sim/fakeram_32x46.v"}
flags="--binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --x-assign unique --x-initial unique -j 4"
failures=0

for file in $sram_models; do
  if [ ! -f "$file" ]; then
    echo "FAIL missing $file"
    exit 1
  fi
done

# block size 36 uses a copy of the package with BLOCK_POINTS changed
mkdir -p "$build/pkg36"
sed 's/localparam int BLOCK_POINTS = 48;/localparam int BLOCK_POINTS = 36;/' rtl/rsmp_pkg.sv > "$build/pkg36/rsmp_pkg.sv"
if ! grep -q "BLOCK_POINTS = 36;" "$build/pkg36/rsmp_pkg.sv"; then
  echo "FAIL package copy for BLOCK_POINTS 36"
  exit 1
fi

build_bench() {
  local name=$1
  local top=$2
  shift 2
  if ! verilator $flags --Mdir "$build/$name" --top-module "$top" -o "$top" "$@" > "$build/$name.build.log" 2>&1; then
    echo "FAIL $name: build, see $build/$name.build.log"
    failures=$((failures + 1))
    return 1
  fi
}

run_bench() {
  local name=$1
  local top=$2
  local seed
  local log
  for seed in $seeds; do
    log="$build/$name.seed$seed.log"
    timeout 120 "$build/$name/$top" +verilator+seed+$seed +verilator+rand+reset+2 > "$log" 2>&1
    if tail -n 20 "$log" | grep -q "^PASS"; then
      echo "PASS $name seed $seed: $(grep -E '^(kept|samples|qtr)' "$log" | tr '\n' ' ')"
    else
      echo "FAIL $name seed $seed, see $log"
      grep -E "ERROR|FAIL" "$log" | head -5
      failures=$((failures + 1))
    fi
  done
}

for points in 48 36; do
  package=rtl/rsmp_pkg.sv
  if [ "$points" = 36 ]; then
    package="$build/pkg36/rsmp_pkg.sv"
  fi
  if build_bench "out_reorder_$points" out_reorder_tb "$package" rtl/rsmp_out_reorder.sv rtl/rsmp_gearbox.sv \
      $sram_models tests/unit/back/out_reorder_tb.sv; then
    run_bench "out_reorder_$points" out_reorder_tb
  fi
done

if build_bench gearbox gearbox_tb rtl/rsmp_gearbox.sv tests/unit/back/gearbox_tb.sv; then
  run_bench gearbox gearbox_tb
fi

if build_bench phase_return phase_return_tb rtl/rsmp_phase_return.sv tests/unit/back/phase_return_tb.sv; then
  run_bench phase_return phase_return_tb
fi

# four-state runs, where read data of an idle macro is unknown
run_icarus() {
  local name=$1
  shift
  local log="$build/$name.icarus.log"
  if ! iverilog -g2012 -o "$build/$name.vvp" "$@" > "$build/$name.icarus.build.log" 2>&1; then
    echo "FAIL $name icarus: build, see $build/$name.icarus.build.log"
    failures=$((failures + 1))
    return
  fi
  timeout 300 vvp -n "$build/$name.vvp" > "$log" 2>&1
  if tail -n 20 "$log" | grep -q "^PASS"; then
    echo "PASS $name icarus"
  else
    echo "FAIL $name icarus, see $log"
    grep -E "ERROR|FAIL" "$log" | head -5
    failures=$((failures + 1))
  fi
}

run_icarus out_reorder_48 rtl/rsmp_pkg.sv rtl/rsmp_out_reorder.sv rtl/rsmp_gearbox.sv $sram_models \
  tests/unit/back/out_reorder_tb.sv
run_icarus out_reorder_36 "$build/pkg36/rsmp_pkg.sv" rtl/rsmp_out_reorder.sv rtl/rsmp_gearbox.sv $sram_models \
  tests/unit/back/out_reorder_tb.sv
run_icarus gearbox rtl/rsmp_gearbox.sv tests/unit/back/gearbox_tb.sv
run_icarus phase_return rtl/rsmp_phase_return.sv tests/unit/back/phase_return_tb.sv

if [ "$failures" -ne 0 ]; then
  echo "FAIL $failures unit runs"
  exit 1
fi
echo "PASS all unit runs"
