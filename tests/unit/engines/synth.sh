#!/bin/sh
# Synthesizes both engines at both block sizes with the generic yosys flow and prints the cell counts.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/engines}
mkdir -p "$build/synth"
status=0

for points in 48 36; do
  sed "s/localparam int BLOCK_POINTS = [0-9]*;/localparam int BLOCK_POINTS = $points;/" \
    "$root/rtl/rsmp_pkg.sv" > "$build/rsmp_pkg_$points.sv"
  for top in rsmp_fft rsmp_ifft; do
    log="$build/synth/${top}_$points.log"
    if yosys -q -l "$log" -p "read_slang $build/rsmp_pkg_$points.sv $root/rtl/rsmp_tables_pkg.sv \
        $root/rtl/rsmp_complex_multiply.sv $root/rtl/rsmp_sdf_radix2.sv $root/rtl/rsmp_sdf_radix3.sv \
        $root/rtl/$top.sv; synth -top $top" > /dev/null 2>&1; then
      report=$(awk '/Printing statistics/ { text = "" } { text = text "\n" $0 } END { print text }' "$log")
      cells=$(echo "$report" | grep -E '^ +[0-9]+ cells$' | tail -1 | tr -s ' ' | cut -d' ' -f2)
      flops=$(echo "$report" | grep -E '[$]_S?DFF' | tr -s ' ' | cut -d' ' -f2 | paste -sd+ | bc)
      echo "N=$points $top cells $cells flops $flops"
    else
      echo "FAIL synthesis of $top N=$points, see $log"
      status=1
    fi
  done
done
exit $status
