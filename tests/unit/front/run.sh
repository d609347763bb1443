#!/bin/sh
# framer, bin mapper and ramp unit tests at both block sizes, and their chain with the forward engine
set -eu
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/front}
status=0
for points in 48 36; do
  out=$build/n$points
  mkdir -p "$out"
  sed "s/localparam int BLOCK_POINTS = [0-9]*;/localparam int BLOCK_POINTS = $points;/" "$root/rtl/rsmp_pkg.sv" > "$out/rsmp_pkg.sv"
  python3 "$root/tests/unit/front/gen_unit_vectors.py" --points "$points" --out "$out"
  for unit in framer mapper ramp chain; do
    case $unit in
      framer) sources="$root/sim/fakeram_32x46.v $root/rtl/rsmp_sram_32x46.sv $root/rtl/rsmp_framer.sv" ;;
      mapper) sources="$root/sim/fakeram7_64x28.v $root/rtl/rsmp_sram_64x28.sv $root/rtl/rsmp_bin_mapper.sv" ;;
      ramp) sources="$root/rtl/rsmp_ramp.sv" ;;
      chain) sources="$root/sim/fakeram_32x46.v $root/sim/fakeram7_64x28.v $root/rtl/rsmp_sram_32x46.sv $root/rtl/rsmp_sram_64x28.sv
        $root/rtl/rsmp_framer.sv $root/rtl/rsmp_complex_multiply.sv $root/rtl/rsmp_sdf_radix2.sv $root/rtl/rsmp_sdf_radix3.sv
        $root/rtl/rsmp_fft.sv $root/rtl/rsmp_bin_mapper.sv $root/rtl/rsmp_ramp.sv" ;;
    esac
    if ! verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
        --top-module "${unit}_tb" --Mdir "$out/obj_$unit" -o "${unit}_tb" \
        "$out/rsmp_pkg.sv" "$root/rtl/rsmp_tables_pkg.sv" $sources "$root/tests/unit/front/${unit}_tb.sv" \
        > "$out/build_$unit.log" 2>&1; then
      echo "FAIL $unit N=$points: build, see $out/build_$unit.log"
      status=1
      continue
    fi
    if (cd "$out" && timeout 120 "./obj_$unit/${unit}_tb" > "run_$unit.log" 2>&1) && grep "BENCH" "$out/run_$unit.log" | tail -n 1 | grep -q "BENCH PASS"; then
      echo "PASS $unit N=$points: $(grep -E "^$unit N=" "$out/run_$unit.log")"
    else
      echo "FAIL $unit N=$points: see $out/run_$unit.log"
      grep -m 5 "BENCH FAIL" "$out/run_$unit.log" || tail -n 5 "$out/run_$unit.log"
      status=1
    fi
  done
done
exit $status
