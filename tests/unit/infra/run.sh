#!/bin/sh
# builds and runs the unit tests of the clocks, resets and registers; run from the project's root
set -e
out=build/infra
cells=tests/unit/infra/asap7_cells.v
options="--binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4"
status=0

verilator $options --top-module clocks_tb -Mdir $out/clocks \
  rtl/rsmp_clock_gate.sv rtl/rsmp_clock_mux.sv rtl/rsmp_reset_sync.sv rtl/rsmp_clocks.sv \
  $cells tests/unit/infra/clocks_tb.sv > $out/clocks.build.log 2>&1
$out/clocks/Vclocks_tb > $out/clocks.log 2>&1 || true
grep "^UNIT" $out/clocks.log
grep -q "^UNIT PASS" $out/clocks.log || status=1

verilator $options --top-module regs_tb -Mdir $out/regs \
    rtl/rsmp_pkg.sv rtl/rsmp_clock_gate.sv rtl/rsmp_clock_mux.sv rtl/rsmp_reset_sync.sv rtl/rsmp_clocks.sv rtl/rsmp_regs.sv \
  $cells tests/unit/infra/regs_tb.sv > $out/regs.build.log 2>&1
$out/regs/Vregs_tb > $out/regs.log 2>&1 || true
grep "^UNIT" $out/regs.log
grep -q "^UNIT PASS" $out/regs.log || status=1

# the same tests in a four-state simulator
mkdir -p $out/icarus
iverilog -g2012 -o $out/icarus/clocks tests/unit/infra/clocks_tb.sv \
  rtl/rsmp_clock_gate.sv rtl/rsmp_clock_mux.sv rtl/rsmp_reset_sync.sv rtl/rsmp_clocks.sv $cells
vvp -n $out/icarus/clocks > $out/clocks.icarus.log 2>&1 || true
grep "^UNIT" $out/clocks.icarus.log
grep -q "^UNIT PASS" $out/clocks.icarus.log || status=1

iverilog -g2012 -o $out/icarus/regs rtl/rsmp_pkg.sv tests/unit/infra/regs_tb.sv \
  rtl/rsmp_clock_gate.sv rtl/rsmp_clock_mux.sv rtl/rsmp_reset_sync.sv rtl/rsmp_clocks.sv rtl/rsmp_regs.sv $cells 2> $out/regs.icarus.build.log
vvp -n $out/icarus/regs > $out/regs.icarus.log 2>&1 || true
grep "^UNIT" $out/regs.icarus.log
grep -q "^UNIT PASS" $out/regs.icarus.log || status=1

exit $status
