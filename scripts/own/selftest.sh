#!/bin/bash
# Shows every own check failing on its bad inputs, for the expected reason, and passing on its good ones
set -u
cd "$(dirname "$0")/../.."
own=scripts/own
cases=tests/cases/own
scratch=${OWN_SCRATCH:-/var/cache/thornaby-dtwa/own}/selftest
rm -rf "$scratch"
mkdir -p "$scratch"
passed=0
failed=0

# expect pass|fail REASON NAME COMMAND...
expect() {
  local outcome=$1 reason=$2 name=$3
  shift 3
  local log=$scratch/$name.log
  "$@" > "$log" 2>&1
  local status=$?
  if [ "$outcome" = pass ] && [ $status -eq 0 ] && grep -q "^PASS" "$log"; then
    echo "ok    $name passes"
    passed=$((passed + 1))
  elif [ "$outcome" = fail ] && [ $status -ne 0 ] && grep -q -- "$reason" "$log"; then
    echo "ok    $name fails: $(grep -m1 -- "$reason" "$log")"
    passed=$((passed + 1))
  else
    echo "MISS  $name should $outcome (status $status), see $log"
    failed=$((failed + 1))
  fi
}

# Four-state reset
expect fail "unknown control or data values" four_state_unreset \
  python3 $own/four_state_reset.py $cases/four_state_reset --work "$scratch/four_state"

# Scan shift
for name in stitched broken stuck_enable; do
  case $name in
    stitched) outcome=pass reason=- ;;
    broken) outcome=fail reason="broken scan chains" ;;
    stuck_enable) outcome=fail reason="shifted bits came out wrong" ;;
  esac
  expect $outcome "$reason" scan_$name \
    python3 $own/scan_shift.py $cases/scan_shift/$name.v --work "$scratch/scan_$name"
done

# SRAM margin, on a top with one path into an SRAM and one out of it
sram=$cases/sram_margin
two_level=$cases/two_level
margin() {
  $own/run_tcl.sh sta $own/sram_margin.tcl -top "$1" -part $two_level/part.v -top_module "$2" -part_module tiny_part \
    -top_spef "$3" -part_spef $two_level/part.spef -sdc "$4" -mode func -corner ss_100C_1v60
}
expect pass - sram_margin margin $sram/top.v sram_top $sram/top.spef $sram/func.sdc
# The read wire of top_slow_read.spef passes with the SRAM's read delay at 1.10 and fails at 2.20.
expect fail "negative slack at an SRAM" sram_margin_slow_read margin $sram/top.v sram_top $sram/top_slow_read.spef $sram/func.sdc
# The SRAM clock wire of top_late_clock.spef leaves 0.037 ns of hold at the typical hold time, and none at zero.
expect fail "fails with the SRAM's hold time at zero" sram_margin_late_clock margin $sram/top.v sram_top $sram/top_late_clock.spef $sram/func.sdc
expect fail "no constrained setup or hold path at an SRAM" sram_margin_no_path margin $two_level/top.v tiny_top $two_level/top.spef $two_level/func.sdc
expect fail "cannot read" sram_margin_missing margin $sram/top.v sram_top $sram/missing.spef $sram/func.sdc

# Flat timing and clock report on the small two-level design
level=$cases/two_level
flat() {
  $own/run_tcl.sh sta "$1" -top $level/top.v -part $level/part.v -top_module tiny_top -part_module tiny_part \
    -top_spef "$2" -part_spef "$3" -sdc $level/func.sdc -mode func -corner "$4"
}
for corner in ss_100C_1v60 ff_n40C_1v95; do
  expect pass - flat_timing_$corner flat $own/flat_timing.tcl $level/top.spef $level/part.spef $corner
  expect pass - clock_report_$corner flat $own/clock_report.tcl $level/top.spef $level/part.spef $corner
done
expect fail "negative slack" flat_timing_slow_wire flat $own/flat_timing.tcl $level/top.spef $level/part_slow.spef ss_100C_1v60
expect fail "skew .* is over" clock_report_skewed flat $own/clock_report.tcl $level/top_skew.spef $level/part.spef ss_100C_1v60

# Hold buffers, on databases placed and hold-repaired here
for name in balanced skewed; do
  $own/run_tcl.sh openroad $cases/hold_buffers/place.tcl "$PWD/$cases/hold_buffers/$name.v" \
    "$PWD/$cases/hold_buffers/clock.sdc" "$scratch/$name.odb" > "$scratch/place_$name.log" 2>&1
done
expect pass - hold_buffers_balanced $own/run_tcl.sh openroad $own/hold_buffers.tcl "$scratch/balanced.odb"
expect fail "hold buffers take" hold_buffers_skewed $own/run_tcl.sh openroad $own/hold_buffers.tcl "$scratch/skewed.odb"

# Summed IR drop
expect pass - ir_sum_within python3 $own/ir_sum.py $cases/ir_sum/top.json $cases/ir_sum/part_within.json
expect fail "is over 3.0%" ir_sum_over python3 $own/ir_sum.py $cases/ir_sum/top.json $cases/ir_sum/part_over.json
expect fail "has no ir_drop_pct" ir_sum_missing python3 $own/ir_sum.py $cases/ir_sum/top.json $cases/ir_sum/part_missing.json

echo "selftest: $passed passed, $failed failed"
[ $failed -eq 0 ]
