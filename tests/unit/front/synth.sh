#!/bin/sh
# generic synthesis of the framer, bin mapper and ramp at both block sizes, macros as black boxes
set -eu
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/front}
mkdir -p "$build"
cat > "$build/macros.v" <<'EOT'
(* blackbox *)
module fakeram_32x46 (output [45:0] rd_out, input [4:0] addr_in, input we_in, input [45:0] wd_in, input clk, input ce_in);
endmodule
(* blackbox *)
module fakeram7_64x28 (output [27:0] rd_out, input [5:0] addr_in, input we_in, input [27:0] wd_in, input clk, input ce_in);
endmodule
EOT
status=0
for points in 48 36; do
  out=$build/n$points
  mkdir -p "$out"
  sed "s/localparam int BLOCK_POINTS = [0-9]*;/localparam int BLOCK_POINTS = $points;/" "$root/rtl/rsmp_pkg.sv" > "$out/rsmp_pkg.sv"
  for top in rsmp_framer rsmp_bin_mapper rsmp_ramp; do
    case $top in
      rsmp_framer) sources="$root/rtl/rsmp_sram_32x46.sv $root/rtl/rsmp_framer.sv" ;;
      rsmp_bin_mapper) sources="$root/rtl/rsmp_sram_64x28.sv $root/rtl/rsmp_bin_mapper.sv" ;;
      rsmp_ramp) sources="$root/rtl/rsmp_ramp.sv" ;;
    esac
    log=$out/synth_$top.log
    if yosys -p "read_verilog -lib $build/macros.v; read_slang $out/rsmp_pkg.sv $root/rtl/rsmp_tables_pkg.sv $sources; synth -top $top; stat" > "$log" 2>&1; then
      cells=$(grep -E "^ +[0-9]+ +cells$" "$log" | tail -n 1 | awk '{print $1}')
      flops=$(awk '/Printing statistics/ {sum = 0} /\$_S?DFF/ {sum += $1} END {print sum}' "$log")
      echo "PASS synth $top N=$points: $cells cells, $flops flops"
    else
      echo "FAIL synth $top N=$points: see $log"
      status=1
    fi
  done
done
exit $status
