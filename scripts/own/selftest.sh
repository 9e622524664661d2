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

# Lane exchange, on a small chain of four partitions and a strip link
exchange_case() {
  "${PYTHON_EXE:-python3}" $cases/exchange/make_case.py "$scratch/exchange_$1" "${@:2}" > "$scratch/exchange_case_$1.log" 2>&1
}
exchange() {
  local case=$scratch/exchange_$1
  $own/run_tcl.sh sta $own/exchange_margins.tcl -top $case/top.v -part $case/part.v -top_module chain_top -part_module chain_part \
    -top_spef $case/top.spef -part_spef $case/part.spef -sdc "$2" -mode func -corner "$3"
}
exchange_case good
exchange_case open --open-wire
# A 30 kohm clock wire to u_part1 puts its reference about 0.6 ns after
# u_part0's flops at ss, inside the hold slack, and a 60 kohm wire puts it
# about 0.77 ns after them at ff, beyond the hold slack.
exchange_case skewed --skew-ohms 30000
exchange_case late --skew-ohms 60000
exchange_case buffered --channel-buffer
{ cat $cases/exchange/func.sdc; echo "set_false_path -through [get_pins u_part2/bwd_in[*]]"; } > "$scratch/exchange_no_path.sdc"
# A latency set on a pin turns the check there to an ideal clock, which the script must refuse.
{ cat $cases/exchange/func.sdc; echo "set_clock_latency 0.6 [get_pins u_part1/clk]"; } > "$scratch/exchange_latency.sdc"
for corner in ss_100C_1v60 ff_n40C_1v95; do
  expect pass - exchange_margins_$corner exchange good $cases/exchange/func.sdc $corner
done
expect fail "ahead of the reference of u_part1, over the allowance" exchange_margins_skewed exchange skewed $cases/exchange/func.sdc ss_100C_1v60
expect fail "negative hold slack" exchange_margins_late exchange late $cases/exchange/func.sdc ff_n40C_1v95
expect fail "carries top cells" exchange_margins_buffered exchange buffered $cases/exchange/func.sdc ss_100C_1v60
expect fail "exchange wires are missing" exchange_margins_open exchange open $cases/exchange/func.sdc ss_100C_1v60
expect fail "finds no constrained setup or hold path" exchange_margins_no_path exchange good "$scratch/exchange_no_path.sdc" ss_100C_1v60
expect fail "not at the propagated" exchange_margins_ideal_latency exchange good "$scratch/exchange_latency.sdc" ss_100C_1v60

# Partition tree against the budget, on the small partition alone
tree=$cases/partition_tree
partition_tree() {
  local spef=$1
  shift
  $own/run_tcl.sh sta $own/partition_tree.tcl -part $level/part.v -part_spef "$spef" -module tiny_part \
    -sdc $level/func.sdc -corner ss_100C_1v60 "$@"
}
expect pass - partition_tree partition_tree $level/part.spef
expect fail "insertion .* is over the budget" partition_tree_low_budget partition_tree $level/part.spef -budget $tree/budget_low.rst
expect fail "leaf spread .* is over the budget" partition_tree_uneven partition_tree $tree/part_uneven.spef
expect fail "no table row" partition_tree_no_row partition_tree $level/part.spef -budget $tree/budget_no_insertion.rst

# Hold buffers, on databases placed and hold-repaired here
for name in balanced skewed; do
  $own/run_tcl.sh openroad $cases/hold_buffers/place.tcl "$PWD/$cases/hold_buffers/$name.v" \
    "$PWD/$cases/hold_buffers/clock.sdc" "$scratch/$name.odb" > "$scratch/place_$name.log" 2>&1
done
expect pass - hold_buffers_balanced $own/run_tcl.sh openroad $own/hold_buffers.tcl "$scratch/balanced.odb"
expect fail "hold buffers take" hold_buffers_skewed $own/run_tcl.sh openroad $own/hold_buffers.tcl "$scratch/skewed.odb"

# Clock routing rules, on the balanced database with a rule put on its clock
$own/run_tcl.sh openroad $cases/clock_rules/rules.tcl "$scratch/balanced.odb" "$scratch/rules_tree.odb" \
  "$scratch/rules_lost.odb" "$scratch/rules_removed.odb" "$scratch/rules_dropped.odb" > "$scratch/rules.log" 2>&1
expect pass - clock_rules_kept $own/run_tcl.sh openroad $own/clock_rules.tcl "$scratch/rules_tree.odb" "$scratch/rules_tree.odb"
expect fail "lost their tree rule" clock_rules_lost \
  $own/run_tcl.sh openroad $own/clock_rules.tcl "$scratch/rules_tree.odb" "$scratch/rules_lost.odb"
expect pass - clock_rules_stage_removed \
  $own/run_tcl.sh openroad $own/clock_rules.tcl "$scratch/rules_tree.odb" "$scratch/rules_removed.odb"
expect fail "lost their tree rule" clock_rules_stage_dropped \
  $own/run_tcl.sh openroad $own/clock_rules.tcl "$scratch/rules_tree.odb" "$scratch/rules_dropped.odb"

# Summed IR drop
expect pass - ir_sum_within python3 $own/ir_sum.py $cases/ir_sum/top.json $cases/ir_sum/part_within.json
expect fail "is over 3.0%" ir_sum_over python3 $own/ir_sum.py $cases/ir_sum/top.json $cases/ir_sum/part_over.json
expect fail "has no ir_drop_pct" ir_sum_missing python3 $own/ir_sum.py $cases/ir_sum/top.json $cases/ir_sum/part_missing.json

# Hand-off constraints
# The small block's report holds the worst slack of an openroad session that
# reads its database, parasitics and SDC as the sign-off does. The writer
# resolves the SDC at both corners, and the check must reproduce that slack
# from the written files alone, and refuse each spoiled copy.
block=$cases/handoff
handoff=$scratch/handoff
kit_lib=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib
mkdir -p $handoff/handoff_block $handoff/logs
$own/run_tcl.sh openroad $block/database.tcl "$PWD/$block/handoff_block.v" "$scratch/handoff_block.odb" > "$scratch/handoff_database.log" 2>&1
HANDOFF_ODB=$scratch/handoff_block.odb HANDOFF_NETLIST=$handoff/handoff_block/handoff_block \
  openroad -no_init -exit scripts/handoff.tcl > "$scratch/handoff_netlist.log" 2>&1
write_sdc() {
  HANDOFF_ODB=$scratch/handoff_block.odb HANDOFF_SPEF=$block/handoff_block.spef HANDOFF_LIBS=$kit_lib/sky130_fd_sc_hd__$2.lib \
    HANDOFF_SDC=$1 HANDOFF_MODE=func HANDOFF_CORNER=$2 HANDOFF_OUT=$3 HANDOFF_PORTS=$handoff/logs/ports_handoff_block_func_$2.tsv \
    openroad -no_init -threads 2 -exit scripts/handoff_sdc.tcl
}
for corner in ss_100C_1v60 ff_n40C_1v95; do
  cp $block/handoff_block.spef $handoff/handoff_block/handoff_block_$corner.spef
  write_sdc $block/func.sdc $corner $handoff/handoff_block/func_$corner.sdc > "$scratch/handoff_sdc_$corner.log" 2>&1
done
check_handoff() {
  python3 scripts/handoff.py timing "$1" --run handoff_block="$2" --modes func --corners ss_100C_1v60 ff_n40C_1v95 \
    --kit $PDK_ROOT/sky130A/libs.ref --kit-lib $kit_lib --sram-lib $PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib
}
# spoil NAME CORNER: a copy of the hand-off, and the path of its SDC at that corner
spoil() {
  rm -rf "$scratch/$1"
  cp -r $handoff "$scratch/$1"
  echo "$scratch/$1/handoff_block/func_$2.sdc"
}
shift_input() {
  awk '/^set_input_delay -clock clk -min / && !done { $5 = sprintf("%.4f", $5 + 0.1); done = 1 } { print }' "$1"
}
expect pass - handoff_timing check_handoff $handoff $block/signed_off
shifted=$(spoil handoff_shifted_worst ss_100C_1v60)
shift_input $handoff/handoff_block/func_ss_100C_1v60.sdc > "$shifted"
expect fail "ns at sign-off" handoff_timing_shifted_worst check_handoff "$scratch/handoff_shifted_worst" $block/signed_off
shifted=$(spoil handoff_shifted_port ff_n40C_1v95)
shift_input $handoff/handoff_block/func_ff_n40C_1v95.sdc > "$shifted"
expect fail "ports differ in slack" handoff_timing_shifted_port check_handoff "$scratch/handoff_shifted_port" $block/signed_off
unclocked=$(spoil handoff_unclocked ff_n40C_1v95)
grep -v "^create_clock" $handoff/handoff_block/func_ff_n40C_1v95.sdc > "$unclocked"
expect fail "defines no clock" handoff_timing_no_clock check_handoff "$scratch/handoff_unclocked" $block/signed_off
sourcing=$(spoil handoff_sourcing ff_n40C_1v95)
{ echo "source /opt/signoff/sdc.tcl"; cat $handoff/handoff_block/func_ff_n40C_1v95.sdc; } > "$sourcing"
expect fail "outside the hand-off" handoff_timing_sourcing check_handoff "$scratch/handoff_sourcing" $block/signed_off
spoil handoff_unannotated ss_100C_1v60 > /dev/null
awk '/^\*D_NET q_mid / { skip = 1 } !skip { print } /^\*END/ { skip = 0 }' $block/handoff_block.spef \
  > "$scratch/handoff_unannotated/handoff_block/handoff_block_ss_100C_1v60.spef"
expect fail "unannotated drivers with loads" handoff_timing_unannotated check_handoff "$scratch/handoff_unannotated" $block/signed_off
expect fail "the slack check has no" handoff_timing_no_figure check_handoff $handoff $block/no_figure
{ echo "source $PWD/$block/database.tcl"; cat $block/func.sdc; } > "$scratch/handoff_sourcing.sdc"
expect fail "which the hand-off cannot carry" handoff_sdc_sourcing write_sdc "$scratch/handoff_sourcing.sdc" ss_100C_1v60 "$scratch/handoff_sourcing_out.sdc"

# Timing view limits
# The small block's view is written as each level's views are. Without a
# transition budget for an input the writer stops. With one, every input pin
# carries a limit, and a copy that lost one pin's limit is refused.
views=$scratch/views
mkdir -p $views/results
cp "$scratch/handoff_block.odb" $views/results/6_final.odb
write_view() {
  local out=$1
  shift
  mkdir -p "$out"
  env "$@" VIEW_CORNER=fast VIEW_NAME=handoff_block VIEW_RESULTS=$views/results VIEW_OUT="$out" VIEW_SDC=$block/func.sdc \
    VIEW_SPEF=$block/handoff_block.spef VIEW_LIB=$kit_lib/sky130_fd_sc_hd__ff_n40C_1v95.lib \
    openroad -no_init -exit flow/common/write_views.tcl
}
expect fail "input d_in has no transition budget" views_no_input_budget write_view $views/no_input VIEW_CLOCK_TRANSITION=0.3
expect fail "input clk has no transition budget" views_no_clock_budget write_view $views/no_clock VIEW_INPUT_TRANSITION=0.5
write_view $views/budget VIEW_INPUT_TRANSITION=0.5 VIEW_CLOCK_TRANSITION=0.3 > "$scratch/views_budget.log" 2>&1
expect pass - views_limits python3 scripts/handoff.py views --arcs $views/budget/handoff_block_fast.lib
awk '/pin\("?d_in"?\)/ { pin = 1 } pin && /max_transition/ { pin = 0; next } { print }' \
  $views/budget/handoff_block_fast.lib > $views/lost_limit.lib
expect fail "1 input pins without a transition limit: d_in" views_lost_limit python3 scripts/handoff.py views $views/lost_limit.lib
expect fail "cannot read" views_missing python3 scripts/handoff.py views $views/missing.lib
# A clock pin whose late insertion lies below its early one, as
# write_timing_model left it where a block's clock pin is the latest sink
awk '/max_clock_tree_path/ { late = 2 } late && /values/ { sub(/values\("[-0-9.]+"\)/, "values(\"0.01000\")"); late-- } { print }' \
  $views/budget/handoff_block_fast.lib > $views/late_below_early.lib
expect fail "clock pin clk has a late insertion of 0.010 ns below its early insertion" views_late_below_early \
  python3 scripts/handoff.py views $views/late_below_early.lib
# A supply pin that the view lists as an input is left out only where the
# level's abstract marks it as power or ground.
awk '/pin\("?d_in"?\)/ && !added { print "    pin(\"VPWR\") {"; print "      direction : input;"; print "    }"; added = 1 } { print }' \
  $views/budget/handoff_block_fast.lib > $views/supply.lib
expect fail "1 input pins without a transition limit: VPWR" views_supply_unknown python3 scripts/handoff.py views $views/supply.lib
expect pass - views_supply_left_out python3 scripts/handoff.py views --lef $block/supply.lef $views/supply.lib

# Sensor keep-out in the abstract and the GDS
# The small block is written and cut as the top's views stage does it. The
# abstract as written obstructs the whole outline, as release 1.0's did.
sensor=$cases/sensor_corner
sensor_work=$scratch/sensor_corner
check_corner() { "${PYTHON_EXE:-python3}" $own/check_sensor_corner.py "$@"; }
cut_abstract() {
  VIEW_RESULTS="$1" VIEW_OUT="$1" VIEW_NAME=tiny_top $own/run_tcl.sh openroad flow/dtwa/abstract.tcl
}
same_file() { cmp "$1" "$2" && echo "PASS: $2 is $1"; }
for place in edge corner; do
  $own/run_tcl.sh openroad $sensor/block.tcl "$PWD/$sensor/block.v" "$sensor_work/$place" $place \
    > "$scratch/sensor_block_$place.log" 2>&1
done
cp "$sensor_work/edge/tiny_top.lef" "$sensor_work/bloated.lef"
cut_abstract "$sensor_work/edge" > "$scratch/sensor_cut.log" 2>&1
expect fail "shapes in the sensor keep-out" sensor_corner_bloated check_corner --lef "$sensor_work/bloated.lef"
expect pass - sensor_corner_cut check_corner --lef "$sensor_work/edge/tiny_top.lef"
expect fail "pin y has a shape in the sensor keep-out" sensor_corner_cut_pin cut_abstract "$sensor_work/corner"
mkdir -p "$sensor_work/hand"
cp "$sensor_work/edge/6_final.odb" "$sensor_work/hand/"
cp $sensor/outline.lef "$sensor_work/hand/tiny_top.lef"
cut_abstract "$sensor_work/hand" > "$scratch/sensor_cut_hand.log" 2>&1
expect pass - sensor_corner_cut_exact same_file $sensor/outline_cut.lef "$sensor_work/hand/tiny_top.lef"
expect pass - sensor_corner_edge check_corner --lef $sensor/edge_touch.lef
expect fail "PIN y RECT on met3" sensor_corner_pin check_corner --lef $sensor/pin_inside.lef
expect fail "OBS POLYGON on met2" sensor_corner_polygon check_corner --lef $sensor/polygon_inside.lef
expect fail "statement without its ';'" sensor_corner_truncated check_corner --lef $sensor/truncated.lef
expect fail "cannot read" sensor_corner_missing check_corner --lef $sensor/missing.lef

"${PYTHON_EXE:-python3}" $sensor/make_gds.py "$sensor_work/gds" > "$scratch/sensor_gds.log" 2>&1
expect pass - sensor_corner_gds_clear check_corner --lef $sensor/edge_touch.lef --gds "$sensor_work/gds/clear.gds"
expect fail "68/20 in tiny_top" sensor_corner_gds_top check_corner --gds "$sensor_work/gds/top_shape.gds"
expect fail "69/20 in tiny_macro" sensor_corner_gds_macro check_corner --gds "$sensor_work/gds/macro_shape.gds"
expect fail "68/20 in tiny_top (300 250 300 250)" sensor_corner_gds_label check_corner --gds "$sensor_work/gds/label.gds"
expect fail "cannot read" sensor_corner_gds_unreadable check_corner --gds "$sensor_work/gds/not_gds.gds"

echo "selftest: $passed passed, $failed failed"
[ $failed -eq 0 ]
