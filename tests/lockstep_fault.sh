#!/usr/bin/env bash
# Usage: lockstep_fault.sh RTL WORK SEED_TEMPLATE LOCKSTEP_COMMAND...
# The command comes without reference and work folder, which each case adds.
# The template gives the simulator's options for a random start.
set -u
rtl=$1
work=$2
seed_template=$3
shift 3
lockstep=("$@")
rm -rf "$work"
mkdir -p "$work"

copy_reference() {
  mkdir -p "$work/$1"
  cp "$rtl"/*.sv "$work/$1/"
}

# $1 case, $2 file, $3 line to change, $4 its replacement
change_reference() {
  local name=$1 file=$2 before=$3 after=$4
  copy_reference "$name"
  if [ "$(grep -cF -- "$before" "$work/$name/$file")" != 1 ]; then
    echo "LOCKSTEP TEST FAIL the line to change is not found once in $file: $before"
    exit 1
  fi
  python3 -c 'import sys; path, before, after = sys.argv[1:]; text = open(path).read(); open(path, "w").write(text.replace(before, after))' \
    "$work/$name/$file" "$before" "$after"
}

# $1 case, then options for the check
run_case() {
  local name=$1
  shift
  "${lockstep[@]}" --reference "$work/$name" --work "$work/$name.run" --only workload "$@" > "$work/$name.log" 2>&1
}

# SAME RTL
# The workload against an unchanged copy must pass, so that each case below
# fails for its change alone.
copy_reference same
if ! run_case same --start-seeds 3 11 --seed-template "$seed_template" --only workload_start_3 --only workload_start_11; then
  tail -20 "$work/same.log"
  echo "LOCKSTEP TEST FAIL the RTL against its own copy fails"
  exit 1
fi
grep -h "^pass \|^LOCKSTEP" "$work/same.log"

# $1 case, $2 what the log must name, then options for the check
expect_failure() {
  local name=$1 named=$2
  shift 2
  if run_case "$name" "$@"; then
    tail -5 "$work/$name.log"
    echo "LOCKSTEP TEST FAIL the $name case passes"
    exit 1
  fi
  if ! grep -q -- "$named" "$work/$name.log" || ! grep -q "^LOCKSTEP FAIL" "$work/$name.log"; then
    tail -20 "$work/$name.log"
    echo "LOCKSTEP TEST FAIL the $name case failed without naming $named"
    exit 1
  fi
  grep -h "^FAIL \|^lockstep mismatch\|^  .* new .* reference \|^LOCKSTEP" "$work/$name.log" | head -5
}

# RING REPLY
# The reference's ID register reads 4750_5259. The bench, which checks only
# the project RTL, still passes, and the ring group must differ on the ID
# read that every run makes after its first reset.
change_reference ring_id gfprx_regs.sv "ID = 32'h4750_5258;" "ID = 32'h4750_5259;"
expect_failure ring_id "  ring_out_data new 58 reference 59"

# BURST FLAGS
# The reference marks the last word of every packet as damaged, so the core
# group must differ on out_error.
change_reference eop_error gfprx_scheduler.sv "assign out_error = of_flags[of_rptr][1];" \
  "assign out_error = of_flags[of_rptr][1] | of_flags[of_rptr][2];"
expect_failure eop_error "  out_error new 0 reference 1"

# NO VERDICT
# A reference that does not compile leaves no verdict and must fail too.
change_reference broken gfprx_sync.sv "endmodule" ""
expect_failure broken "lockstep none"
grep -h -m 1 ": error: " "$work/broken.run/runs/workload/sim.log"

# NO CYCLE COMPARED
# With scan_en, which the bench never raises, standing in for the reset, no
# group is armed. The unchanged copy must then fail on its zero count.
copy_reference unarmed
expect_failure unarmed "core_clk 0/0/0, ring_clk 0/0/0" --reset scan_en

# NAMED DIFFERENCE THAT DOES NOT SHOW
# A run named as one where the revisions must differ fails against an
# unchanged copy.
copy_reference no_difference
expect_failure no_difference "workload: the revisions were to differ here" --differ workload

# ASSERTION AFTER A RANDOM START
# The reference's write order assertion fails in every cycle. Assertions are
# held off only until the first reset ends, so the random start must still
# fail on it.
change_reference start_assert gfprx_assembler.sv "    !wr1.en || wr0.en);" "    1'b0);"
expect_failure start_assert "FAIL workload_start_3: exit 1" --start-seeds 3 --seed-template "$seed_template" \
  --only workload_start_3
grep -h -m 1 "concurrent assertion failed" "$work/start_assert.run/runs/workload_start_3/sim.log"

echo "LOCKSTEP TEST PASS"
