#!/bin/sh
# Builds and runs the engine testbenches at both block sizes.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/engines}
seeds=${SEEDS:-1 2}
mkdir -p "$build"
status=0

for points in 48 36; do
  sed "s/localparam int BLOCK_POINTS = [0-9]*;/localparam int BLOCK_POINTS = $points;/" \
    "$root/rtl/rsmp_pkg.sv" > "$build/rsmp_pkg_$points.sv"
  for engine in fft ifft; do
    work="$build/${engine}_$points"
    rm -rf "$work"
    mkdir -p "$work"
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
      --top-module "tb_$engine" -Mdir "$work/obj" -o "tb_$engine" \
      "$build/rsmp_pkg_$points.sv" "$root/rtl/rsmp_tables_pkg.sv" \
      "$root/rtl/rsmp_complex_multiply.sv" "$root/rtl/rsmp_sdf_radix2.sv" "$root/rtl/rsmp_sdf_radix3.sv" \
      "$root/rtl/rsmp_$engine.sv" "$root/tests/unit/engines/tb_$engine.sv" > "$work/build.log" 2>&1 \
      || { echo "FAIL build of tb_$engine N=$points, see $work/build.log"; status=1; continue; }
    for seed in $seeds; do
      python3 "$root/tests/unit/engines/engine_cases.py" "$engine" "$work/vectors_$seed" --points "$points" --seed "$seed"
      "$work/obj/tb_$engine" +folder="$work/vectors_$seed" > "$work/run_$seed.log" 2>&1
      grep -E "^(PASS|FAIL|mismatch|latency|words)" "$work/run_$seed.log"
      grep -q "^PASS" "$work/run_$seed.log" || status=1
    done
  done
done

if [ $status -eq 0 ]; then
  echo "engine tests passed"
else
  echo "engine tests FAILED"
fi
exit $status
