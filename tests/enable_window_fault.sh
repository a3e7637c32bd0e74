#!/usr/bin/env bash
set -euo pipefail

# Usage: enable_window_fault.sh WORK [JOBS]
# Each case builds the testbench on a copy of rtl/ or tb/ with one change
# and runs enable_traffic, which must fail by naming a packet against its
# write window.
work=$1
jobs=${2:-4}
rm -rf "$work"
mkdir -p "$work"
design_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

build_and_run() {
  local name=$1 rtl=$2 tb=$3
  local folder=$work/$name
  mkdir -p "$folder"
  # shellcheck disable=SC2086
  verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --cc --main --exe --prefix Vbench -o bench --top-module gfprx_tb \
    --x-initial unique --x-assign unique --output-groups "$jobs" --output-split-cfuncs 1000 --Mdir "$folder/obj" \
    -I"$tb" -Imacros -Imodel -I"$rtl" ${design_files//rtl\//$rtl/} macros/ICGx1_ASAP7_75t_R.sv \
    macros/fakeram_256x128.sv macros/fakeregfile_128x64.sv macros/fakeregfile_64x64.sv model/gfprx_model_pkg.sv \
    "$tb/gfprx_tb_pkg.sv" "$tb/gfprx_tb.sv" >"$folder/build.log" 2>&1
  # Unoptimized C++ builds in about a minute, against several at -O1, and
  # the single run is still short.
  make -s -C "$folder/obj" -f Vbench.mk -j "$jobs" OPT_FAST=-O0 OPT_GLOBAL=-O0 >>"$folder/build.log" 2>&1
  "$folder/obj/bench" +verilator+seed+1 +test=enable_traffic +period_ns=0.94118 >"$folder/run.log" 2>&1 || true
}

expect_failure() {
  local name=$1 pattern=$2
  local log=$work/$name/run.log
  if ! grep -q '^BENCH FAIL' "$log"; then
    tail -20 "$log"
    echo "enable_traffic passes with the $name fault" >&2
    exit 1
  fi
  if ! grep -q "$pattern" "$log"; then
    grep -m 10 '^ERROR' "$log" || tail -20 "$log"
    echo "enable_traffic failed the $name fault without naming a packet against its window" >&2
    exit 1
  fi
  echo "$name:"
  grep -m 3 "$pattern" "$log"
  grep -c '^ERROR' "$log" | sed 's/^/  errors: /'
}

# RIGHT DESIGN
build_and_run right rtl tb
if ! grep -q '^BENCH PASS' "$work/right/run.log"; then
  grep -m 10 '^ERROR' "$work/right/run.log" || tail -20 "$work/right/run.log"
  echo "enable_traffic fails the design as it is, so the fault cases prove nothing" >&2
  exit 1
fi

# WRITE TAKES EFFECT 3 CORE CYCLES LATE
# The enable write strobe passes three more flops in the assembler.
cp -r rtl "$work/rtl_late"
perl -0pi -e 's/(  logic enable_sel;\n)/$1  logic [2:0] enable_write_late;\n\n  always_ff \@(posedge clk) begin\n    enable_write_late <= {enable_write_late[1:0], enable_write && !rst};\n  end\n/; s/end else if \(enable_write\) begin/end else if (enable_write_late[2]) begin/' \
  "$work/rtl_late/gfprx_assembler.sv"
grep -q 'enable_write_late\[2\]' "$work/rtl_late/gfprx_assembler.sv"
build_and_run late "$work/rtl_late" tb
expect_failure late 'disabled, and was delivered\|enabled, and was not delivered'

# WRITE TAKES EFFECT 3 CORE CYCLES EARLY
# The register file loads the enable at the first core_clk edge after the
# ring node's request toggle, ahead of its synchronizer and ACCESS.
cp -r rtl "$work/rtl_early"
perl -0pi -e 's/  assign enable_write = .*?;\n  assign enable_data = .*?;\n/  logic req_toggle_q;\n\n  always_ff \@(posedge clk) begin\n    req_toggle_q <= req_toggle;\n  end\n\n  assign enable_write = ring_ready_sync && req_toggle != req_toggle_q && req_write && req_addr == 16'"'"'h0021;\n  assign enable_data = req_wdata[N_TRIB-1:0];\n/s' \
  "$work/rtl_early/gfprx_regs.sv"
grep -q 'req_toggle_q' "$work/rtl_early/gfprx_regs.sv"
build_and_run early "$work/rtl_early" tb
expect_failure early 'disabled, and was delivered\|enabled, and was not delivered'

# PACKETS TIMED BY THE WORD OF THEIR FIRST BYTE
# Channel 4's packets with a later reference word are judged too early.
cp -r tb "$work/tb_first_byte"
sed -i 's/reference_at = references\[channel\]\.at\[id\];/reference_at = starts[channel].at[id];/' \
  "$work/tb_first_byte/gfprx_tb_enable.svh"
grep -q 'reference_at = starts\[channel\]' "$work/tb_first_byte/gfprx_tb_enable.svh"
build_and_run first_byte rtl "$work/tb_first_byte"
expect_failure first_byte 'channel 4: packet [0-9]* entered the lanes'

echo "ENABLE WINDOW TEST PASS: enable_traffic fails writes 3 core cycles late or early, and packets timed by their first byte"
